# Low-power revision of the compact derivative: the compact derivative's RTL
# with the power patch, laid out afresh in the compact derivative's outline,
# pins and grid (make signoff GRADE=gemv_compact_lp).
include = ["signoff/gemv_compact_lp.limits.toml", "signoff/gemv_common.toml"]
design = "design_compact_lp.json"

# The final netlist is compared with the synthesis of the RTL with ECO 1's,
# ECO 2's and the power patches (equiv) and with that RTL (rtl); both are
# built under build/compact_lp/.
[files]
synth = "build/compact_lp/syn/gemv.v"
def = "build/compact_lp/pnr/final.def"
gds = "build/compact_lp/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]

# DROP-IN
# A top that took the compact derivative takes this revision unchanged: the
# outline, every pin's place and layer, and the ports stay the compact
# derivative's.
[frozen]
start = "build/compact/pnr/final.def"
keep = ["outline", "pins", "ports"]
