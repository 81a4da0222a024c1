# ECO 2 on revision B of gemv: bit 47 of r_data becomes the result's sequence
# bit, made in metal alone on revision B's routed layout with its spare cells
# (make signoff GRADE=gemv_b_eco2). The same specification as the released
# 1.12 GHz grade; the frozen table holds the base layers to revision B's.
include = ["signoff/gemv_b_eco2.limits.toml", "signoff/gemv_common.toml", "signoff/gemv_outline.toml"]
design = "design_b_eco2.json"

# The final netlist is compared with the synthesis of the RTL with ECO 1's and
# ECO 2's patches (equiv) and with that RTL (rtl); both are built under
# build/eco2/.
[files]
synth = "build/eco2/syn/gemv.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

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
# clock tree, pins and ports stay as in revision B. No exception is listed.
[frozen]
start = "build/revb/pnr/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

# The change reconnects cells that stand in revision B: none is added,
# removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
