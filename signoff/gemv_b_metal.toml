# Metal-only rehearsal on revision B: two spare cells rewired on its routed
# layout, keeping the function (make metal-rehearsal GRADE=gemv_b). The same
# specification as revision B; the frozen table holds the base layers.
include = ["signoff/gemv_b.limits.toml", "signoff/gemv_common.toml"]
design = "design_b.json"

# The function is revision B's: the final netlist is compared with the patched
# RTL's synthesis (equiv) and with the patched RTL (rtl).
[files]
synth = "build/revb/syn/gemv.v"
def = "build/revb/metal/final.def"
gds = "build/revb/metal/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]

# METAL ONLY
# Every cell, fill included, keeps its master and place (base_layers); the
# clock tree, pins and ports stay as in revision B.
[frozen]
start = "build/revb/pnr/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
