include = ["signoff/gemv_fast.limits.toml", "signoff/gemv_common.toml", "signoff/gemv_outline.toml"]
design = "design_fast.json"

[files]
synth = "build/fast/syn/gemv.v"
def = "build/fast/pnr/final.def"
gds = "build/fast/pnr/final.gds"

# MODES
# The functional constraints take the grade's period from CLOCK_PERIOD, in ps.
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]
