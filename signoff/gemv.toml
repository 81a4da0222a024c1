include = ["signoff/gemv.limits.toml", "signoff/gemv_common.toml", "signoff/gemv_outline.toml"]
design = "design.json"

[files]
synth = "build/syn/gemv.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
# The functional constraints take the grade's period from CLOCK_PERIOD, in ps.
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]
