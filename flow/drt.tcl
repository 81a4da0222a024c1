source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 6_grt {SS FF}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# DETAILED ROUTE
run_hook detailed_route
detailed_route -output_drc $pnr_dir/7_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# FILL
# Filler cells close every row after routing. They hold only the rails, so they
# meet no signal wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DRC COUNT
drt::check_drc -output_file $pnr_dir/7_route_check.rpt
set file [open $pnr_dir/7_route_check.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set wiring_faults [check_wiring]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 7_route

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# values; each corner still gets its own file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {SS FF} {
  write_spef $pnr_dir/7_route_$scene.spef
}
copy_stage 7_route final
read_parasitics 7_route {SS FF}

# REPORTS
write_stage_reports 7_route [list "router violations $drc_count, wiring faults $wiring_faults"]
report_clock_balance $pnr_dir/7_route_clock.rpt
