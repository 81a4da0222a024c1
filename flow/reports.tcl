# STAGE REPORTS
# Each stage from the clock tree on writes NAME_summary.rpt (slack at each
# corner, worst paths, cells) and NAME_paths.rpt (the worst paths in full).

proc slack_line {label scene} {
  set setup_wns [worst_slack -max -scene $scene]
  set setup_tns [total_negative_slack -max -scene $scene]
  set hold_wns  [worst_slack -min -scene $scene]
  set hold_tns  [total_negative_slack -min -scene $scene]
  return [format "%-8s %-4s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" \
    $label $scene $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Levels count the cells after the launching register's clock pin.
proc path_line {path_end} {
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
  return [format "  %8s  %3d  %s -> %s" [sta::format_time [$path_end slack] 1] [expr {$levels - 1}] \
    [get_full_name $start] [get_full_name [lindex $pins 0]]]
}

proc cell_counts {} {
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
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
      dict incr counts [string tolower $kind]
      continue
    }
    dict incr counts "vt [regsub {.*_ASAP7_75t_} $name {}]"
    if {[string match SDFH* $name]} {
      dict incr counts scan_flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^clk(buf|load)_} [$inst getName]]} {
      dict incr counts clock_buffer
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffer_inverter
    } else {
      dict incr counts logic
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set lines [list [format "core %.2f x %.2f um, utilization %.1f%% (cells %.1f um2, macros %.1f um2)" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]]
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "  %-16s %7d" $key [dict get $counts $key]]
  }
  set standard 0
  foreach vt {L R SL} {
    if {[dict exists $counts "vt $vt"]} {
      incr standard [dict get $counts "vt $vt"]
    }
  }
  set slvt [expr {[dict exists $counts "vt SL"] ? [dict get $counts "vt SL"] : 0}]
  lappend lines [format "  SLVT share       %6.2f%% of %d standard cells" [expr {100.0 * $slvt / max($standard, 1)}] $standard]
  return [join $lines \n]
}

# Functional mode at SS and FF, then hold in the shift mode
proc stage_slack_lines {label} {
  set lines {}
  foreach scene {SS FF} {
    lappend lines [slack_line $label $scene]
  }
  foreach scene {shift_SS shift_FF} {
    lappend lines [format "%-8s %-8s hold WNS %7.1f ps TNS %9.1f ps" $label $scene \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $lines
}

proc write_stage_reports {name {notes {}}} {
  set summary [open $::pnr_dir/${name}_summary.rpt w]
  foreach line [concat $notes [stage_slack_lines $name]] {
    puts $summary $line
  }

  puts $summary "\nworst setup paths at SS (slack, levels, start, end)"
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [path_line $path_end]
  }
  foreach scene {SS FF shift_FF} {
    puts $summary "\nworst hold paths at $scene"
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts $summary [path_line $path_end]
    }
  }
  puts $summary "\n[cell_counts]"
  close $summary

  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {input_pin slew cap fanout} -digits 1 \
    > $::pnr_dir/${name}_paths.rpt
  foreach scene {SS FF shift_FF} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {input_pin slew cap fanout} -digits 1 \
      >> $::pnr_dir/${name}_paths.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::pnr_dir/${name}_paths.rpt
}
