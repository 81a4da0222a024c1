source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

read_libraries
read_db $pnr_dir/2_pdn.odb
set faults [check_constraint_matches $::env(SDC_FUNC)]
set_wire_values

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped to scan flops"
set gates [connect_gate_test_enables scan_en]
puts "scan: $gates clock gate test enables moved to scan_en"

# GLOBAL PLACEMENT
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
run_hook global_placement
global_placement -timing_driven -routability_driven -density $place_density

# The unit regions have done their work; repair and legalization run free.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
set chains [stitch_scan_chains $scan_chains $::env(SYN_DIR)/reset_registers.txt]
set chain_file [open $pnr_dir/3_gpl_chains.rpt w]
foreach chain $chains {
  lassign $chain index length last
  puts $chain_file [format "chain %d: %5d flops, ends on %s" $index $length $last]
}
close $chain_file

# CHECKS
estimate_parasitics -placement
set faults [concat $faults \
  [check_unconstrained_endpoints $pnr_dir/3_gpl_unconstrained.rpt] \
  [check_macros] \
  [check_supplies]]

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ERROR: $fault"
  }
  write_db $pnr_dir/3_gpl_failed.odb
  error "[llength $faults] faults at the end of global placement"
}
puts "checks: constraints, endpoints, macros and supplies clean"

save_stage 3_gpl
