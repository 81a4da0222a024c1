# Revision B of gemv: the released 1.12 GHz macro's specification, with ECO 1's
# function built afresh into the released outline and pins, and spare cells.
include = ["signoff/gemv_b.limits.toml", "signoff/gemv_common.toml", "signoff/gemv_outline.toml"]
design = "design_b.json"

# The final netlist is compared with the patched RTL's synthesis (equiv) and
# with the patched RTL (rtl); both are built under build/revb/.
[files]
synth = "build/revb/syn/gemv.v"
def = "build/revb/pnr/final.def"
gds = "build/revb/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]

# DROP-IN
# A fresh implementation, so cells and wires differ from the released layout;
# the abstract that the top level sees does not.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
