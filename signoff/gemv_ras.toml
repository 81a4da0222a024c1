# Parity-protected derivative of the low-power revision: its RTL with the
# parity patch and 256x34 weight banks, laid out afresh in its outline, pins
# and grid (make signoff GRADE=gemv_ras).
include = ["signoff/gemv_ras.limits.toml", "signoff/gemv_ras_faults.toml"]
design = "design_ras.json"

# The final netlist is compared with the synthesis of the RTL with ECO 1's,
# ECO 2's, the power and the parity patches (equiv) and with that RTL (rtl);
# both are built under build/ras/.
[files]
synth = "build/ras/syn/gemv.v"
def = "build/ras/pnr/final.def"
gds = "build/ras/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemv_ras_func.sdc"]
vars = { CLOCK_PERIOD = "893" }

[[mode]]
name = "shift"
sdc = ["constraints/gemv_ras_shift.sdc"]

# MACROS
# The models take the fault requests of the bench's injection tests, in the
# RTL and in both netlists alike. The kit's fakeram model ORs a write into the
# old word.
[[macro]]
name = "fakeram7_256x34"
model = ["macros/ras/gemv_fault.sv", "macros/ras/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/ras/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL leaves scan_in unread and ties scan_out low"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# DROP-IN
# A top that took the low-power revision takes this derivative unchanged: the
# outline, every pin's place and layer, and the ports stay the low-power
# revision's. The start is its routed DEF with the bank macros' master renamed
# to this level's (make build/ras/frozen_start.def), since this configuration
# reads no 256x32 abstract.
[frozen]
start = "build/ras/frozen_start.def"
keep = ["outline", "pins", "ports"]
