source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 7_route {SS FF}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# ROUTED TIMING
# The route stage's parasitics, or those of a sign-off run where
# ECO_PARASITICS names its folder (one SS.spef and FF.spef).
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
    read_spef -corner shift_$corner $::env(ECO_PARASITICS)/$corner.spef
  }
} else {
  read_parasitics 7_route {SS FF}
}
set before [stage_slack_lines routed]
set setup_wns [worst_slack -max -scene SS]
set hold_wns  [worst_slack -min]

set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
if {$setup_wns >= 0 && $hold_wns >= $hold_floor} {
  # The routed design meets setup and hold at both corners and stands as it is.
  copy_stage 7_route 8_eco
  write_stage_reports 8_eco [concat $before [list "no ECO: setup and hold are met in both modes at SS and FF"]]
} else {
  set block [ord::get_db_block]
  remove_fillers

  # Cells and the pins of each net before the edits
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # REPAIR
  global_route -start_incremental
  run_hook eco_repair
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Cells that kept their size are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the nets whose pins changed, or whose cells moved or changed size,
  # are taken out and routed again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell_name [$inst getName]
      if {![dict exists $cells_before $cell_name] ||
          [dict get $cells_before $cell_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/8_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

  # FILL AND CHECKS
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  drt::check_drc -output_file $pnr_dir/8_eco_check.rpt
  set file [open $pnr_dir/8_eco_check.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
  set wiring_faults [check_wiring]

  save_stage 8_eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach scene {SS FF} {
    write_spef $pnr_dir/8_eco_$scene.spef
  }
  read_parasitics 8_eco {SS FF}
  copy_stage 8_eco final
  write_stage_reports 8_eco [concat $before [list "ECO: $rerouted nets routed again" \
    "router violations $drc_count, wiring faults $wiring_faults"]]
  report_clock_balance $pnr_dir/8_eco_clock.rpt
}
