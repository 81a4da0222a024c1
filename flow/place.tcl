source [file join [file dirname [info script]] common.tcl]

# A grade with a spare plan places from the stage that added its spare cells.
load_stage [expr {[info exists spare_module] ? "3_spares" : "3_gpl"}]
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
# scan_en reaches every flop and clock gate. Repair leaves nets driven by ports
# alone, and the functional case analysis makes it a constant, so scan_en gets
# a root buffer and the case analysis is lifted while repair_design builds its
# buffer tree. Every other switching port gets a buffer of its own.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_root -net_name scan_en_tree
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
run_hook place_repair
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place

# PLACED TIMING
set summary [open $pnr_dir/4_place_summary.rpt w]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, placed, ideal clocks)" $wns $tns]

puts $summary "\nworst paths (slack, levels, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  # Pins run from the endpoint back to the clock source; the path starts after
  # the launching register's clock pin, and levels count the cells after it.
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  set levels 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set start $pin
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  set end [get_full_name [lindex $pins 0]]
  puts $summary [format "  %8s  %3d  %s -> %s" [sta::format_time [$path_end slack] 1] [expr {$levels - 1}] [get_full_name $start] $end]
}

report_checks -path_delay max -group_path_count 5 -fields {input_pin slew cap fanout} -digits 1 \
  > $pnr_dir/4_place_paths.rpt

# CELLS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set vt [regsub {.*_ASAP7_75t_} $name {}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } else {
    dict incr counts "vt $vt"
    if {[string match SDFH* $name]} {
      dict incr counts scan_flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffer_inverter
    } else {
      dict incr counts logic
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "\ncore %.2f x %.2f um, utilization %.1f%% (cells %.1f um2, macros %.1f um2)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
foreach key [lsort [dict keys $counts]] {
  puts $summary [format "  %-16s %7d" $key [dict get $counts $key]]
}
set standard 0
foreach vt {L R SL} {
  if {[dict exists $counts "vt $vt"]} {
    incr standard [dict get $counts "vt $vt"]
  }
}
set slvt [expr {[dict exists $counts "vt SL"] ? [dict get $counts "vt SL"] : 0}]
puts $summary [format "  SLVT share       %6.2f%% of %d standard cells" [expr {100.0 * $slvt / max($standard, 1)}] $standard]
close $summary

# CONGESTION
# A global route on the placed cells gives the congestion estimate; it is not kept.
global_route -allow_congestion -congestion_report_file $pnr_dir/4_place_congestion.rpt -verbose
