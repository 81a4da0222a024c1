# ECO 1 of gemv: even parity on r_data[46], made on the released 1.12 GHz layout.
include = ["signoff/gemv_eco1.limits.toml", "signoff/gemv_common.toml", "signoff/gemv_outline.toml"]
design = "design_eco1.json"

# The ECO's netlist is compared with the patched RTL's synthesis (equiv) and
# with the patched RTL (rtl); both are built under build/eco1/.
[files]
synth = "build/eco1/syn/gemv.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_shift.sdc"]

# FROZEN
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
# placement prints the three cells that held bit 46 at 0 as removed: the skid
# entry's tie cell and the output register's inverter and AO32, whose places
# the patch's mux now takes. No other released cell moves or goes.
except = ["u_rob._1244_", "u_rob._1245_", "u_rob.skid_data[46]$_DFFE_PP__5048"]
reason = "the cells that held r_data[46] and skid_data[46] at 0 are replaced by the parity cone of ECO 1"

# ECO SIZE
# From the patched synthesis: 45 gates in the cone of bit 46 and one inverter
# that the netlist update adds for a polarity, with no repair cell (the cone's
# gates take LVT). Three cells go. The router works again on the 124 nets whose
# pins change and on neighbours in the same windows.
[[goal]]
figure = "cells_added"
min = 45
max = 50

[[goal]]
figure = "cells_removed"
min = 1
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 124
max = 400
