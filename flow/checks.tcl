# CHECKS AT THE END OF GLOBAL PLACEMENT
# Each proc returns the list of faults it found; the stage fails on any.

# Constraints are read again with their messages captured, so a command whose
# object list matched nothing shows as a warning of the timer.
proc check_constraint_matches {sdc_file} {
  with_output_to_variable messages {
    read_sdc $sdc_file
  }
  set faults {}
  foreach line [split $messages \n] {
    if {[regexp -nocase {not found|matches nothing|no (ports|pins|cells|nets|clocks) (matched|found)} $line]} {
      lappend faults "constraint: [string trim $line]"
    }
  }
  return $faults
}

proc check_unconstrained_endpoints {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set file [open $report_file]
  set text [string trim [read $file]]
  close $file
  if {$text eq ""} {
    return {}
  }
  set faults {}
  foreach line [lrange [split $text \n] 0 20] {
    lappend faults "unconstrained: [string trim $line]"
  }
  return $faults
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  return $faults
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  # Cells are not on rows yet, so the grid is checked as at the floorplan.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "grid $net: $message"
    }
  }
  return $faults
}
