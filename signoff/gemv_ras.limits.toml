# Parity-protected derivative of the low-power revision: its specification, die and pins, with 256x34 weight banks, the sustained workload's rate kept and its power within the low-power revision's ceiling
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["w_valid", "w_ready", "w_type*", "w_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["r_valid", "r_ready", "r_data*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x34 = 1.2, fakeregfile_64x64 = 0.8 }

[[goal]]
figure = "bench_max_cycles_per_row"
max = 12.0

# Rate of the sustained workload: the low-power revision's, so that parity costs no throughput
[[goal]]
figure = "bench_cycles_per_row"
max = 9.94

# Outline: the low-power revision's die (153.846 x 119.340 um), so the derivative drops into its place
[[goal]]
figure = "die_area_um2"
min = 18359
max = 18361

# Power of the sustained workload at the typical corner: the low-power revision's ceiling
[[goal]]
figure = "power_mw"
max = 51.0
