source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 5_cts {SS FF}

# LAYERS
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the supply mesh.
# Capacity is held back on the lower layers, where cell pins and the M1/M2
# rails crowd the tracks, so the detailed router finds room near the pins.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
run_hook global_route
global_route -congestion_report_file $pnr_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set before [stage_slack_lines routes]

# REPAIR ON THE ROUTES
# Slew and load first, then setup and hold; the repaired nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $pnr_dir/6_grt_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF holds no antenna rules, so the check is expected to find none.
set antenna_count [check_antennas -report_file $pnr_dir/6_grt_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas "" -jumper_only
  set antenna_count [check_antennas -report_file $pnr_dir/6_grt_antenna.rpt]
}

save_stage 6_grt

# REPORTS
# The route stops on any gcell edge without a free track, so what the
# congestion report lists are edges over the adjusted capacity only.
set file [open $pnr_dir/6_grt_congestion.rpt]
set crowded [regexp -all -line {^violation type} [read $file]]
close $file
write_stage_reports 6_grt [concat $before [list "gcell edges over the adjusted capacity $crowded, overflow 0" \
  "antenna violations $antenna_count"]]
report_clock_balance $pnr_dir/6_grt_clock.rpt
