# TREE STATE
# The flow reads this file again after clock tree synthesis with clock_tree_built set to 1, and the port budgets
# then count from the registers' mean clock arrival instead of the ideal edge.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# CLOCK
# Each speed grade sets its period in ps as CLOCK_PERIOD: make exports it to the flow, and the sign-off
# configuration of the grade gives it as a mode variable.
set clock_period $::env(CLOCK_PERIOD)
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test enable low. The scan paths and the test enables of the clock gates are timed
# in the shift mode, which leaves scan_en free.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAM macros have a typical view only, so they take 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# weight stream, west
set weight_inputs [get_ports {w_valid w_type* w_data*}]
set_input_delay {*}$outside -max 400 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 400 [get_ports w_ready]
set_output_delay {*}$outside -min 0 [get_ports w_ready]

# result stream, east
set_input_delay {*}$outside -max 445 [get_ports r_ready]
set_input_delay {*}$outside -min 0 [get_ports r_ready]
set result_outputs [get_ports {r_valid r_data*}]
set_output_delay {*}$outside -max 445 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# reset and scan data, south
set south_budget [expr {0.5 * $clock_period}]
set south_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
