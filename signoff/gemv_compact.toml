# Compact derivative of gemv: the product's function (ECO 1 and ECO 2 built
# in) with revision B's spare modules, laid out afresh in an outline of at most
# 80% of the released die (make signoff GRADE=gemv_compact).
include = ["signoff/gemv_compact.limits.toml", "signoff/gemv_common.toml"]
design = "design_compact.json"

# The final netlist is compared with the synthesis of the RTL with ECO 1's and
# ECO 2's patches (equiv) and with that RTL (rtl); both are built under
# build/compact/.
[files]
synth = "build/compact/syn/gemv.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]

# PINS
# A new outline, so pin shapes move; each edge keeps the released pins and
# their order, and the ports stay the released ones.
[frozen]
start = "build/pnr/final.def"
keep = ["pin_order", "ports"]

# OUTLINE
# Fixed by the plan from the die-area bound: core 149.526 x 115.020 um, die
# 153.846 x 119.340 um.
[[goal]]
figure = "core_area_um2"
min = 17198
max = 17199
