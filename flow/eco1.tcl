source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
read_libraries {SS FF}
read_db $base_dir/final.odb
read_constraints {SS FF}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# RELEASED TIMING
foreach corner {SS FF} {
  read_spef -corner $corner $base_dir/final_$corner.spef
  read_spef -corner shift_$corner $base_dir/final_$corner.spef
}
set before [stage_slack_lines released]

# RELEASED CELLS AND NETS
# Fill goes first and comes back after placement, so the new cells find free sites.
set block [ord::get_db_block]
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
# The driver of each input pin, by name
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
  }
  return [join [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set inputs_before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs_before [$inst getName]/[[$iterm getMTerm] getName] [driver_of $iterm]
    }
  }
}

global_route -start_incremental

# NETLIST UPDATE
# The patched RTL's netlist, with the released scan structure, is read into the
# routed design by the place-and-route tool's own update, in its hook. It keeps
# every cell that still serves and adds the gates of the patch.
if {![file exists $::env(HOOK_DIR)/eco/netlist.tcl]} {
  error "ECO: no netlist update hook in $::env(HOOK_DIR)"
}
run_hook eco/netlist

# NEW AND REMOVED CELLS
set added {}
set removed {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $record 0]]
  }
}
if {[llength $resized] > 0} {
  error "ECO: the netlist update changed the kind of [llength $resized] released cells, such as [lindex $resized 0]"
}
if {[llength $added] == 0} {
  error "ECO: the netlist update added no cell"
}

# The patch may change only the inputs that the ECO's target list names. The
# other inputs of released cells keep their nets.
set file [open $::env(ECO_TARGETS)]
set targets {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend targets $line
  }
}
close $file
set changed_inputs {}
dict for {pin net} $inputs_before {
  set inst_name [file dirname $pin]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[driver_of [$inst findITerm [file tail $pin]]] ne $net} {
    lappend changed_inputs [string map {\\ {}} $pin]
  }
}
set unexpected [lmap pin $changed_inputs {expr {$pin in $targets ? [continue] : $pin}}]
if {[llength $unexpected] > 0} {
  error "ECO: [llength $unexpected] released inputs outside ECO_TARGETS changed, such as [lindex $unexpected 0]"
}
foreach target $targets {
  if {$target ni $changed_inputs} {
    error "ECO: target $target kept its signal"
  }
}
puts "ECO: inputs changed [join $changed_inputs {, }]"

# NEAREST COPIES
# The update takes any net that carries an input's signal, often the source of
# a buffer tree on the far side of the die. Each input of a new cell moves to
# the copy in the same tree whose driver lies nearest the patch's targets.
proc is_repeater_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_nets {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [is_repeater_cell [$driver getInst]]} {
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    set driver [net_driver $net]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

set target_x 0
set target_y 0
foreach target $targets {
  lassign [pin_location [[$block findInst [file dirname $target]] findITerm [file tail $target]]] x y
  set target_x [expr {$target_x + $x / double([llength $targets])}]
  set target_y [expr {$target_y + $y / double([llength $targets])}]
}

set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set rewired 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} {
      continue
    }
    set best [$iterm getNet]
    set best_distance inf
    foreach net [tree_nets [$iterm getNet]] {
      set source [net_driver $net]
      if {$source eq "" || [dict exists $new_cells [[$source getInst] getName]]} {
        continue
      }
      lassign [pin_location $source] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
      incr rewired
    }
  }
}
puts "ECO: $rewired inputs of new cells moved to a nearer copy of their signal"

# THRESHOLD VOLTAGE
# The patch's cone starts late, behind the tag's trunk across the die, so its
# gates take the LVT twin of the cell that synthesis chose.
set db [ord::get_db]
set swapped 0
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts "ECO: $swapped new cells take LVT"

# STARTING PLACES
# Each new cell starts at the mean place of the pins it connects to, found over
# a few rounds from the targets' centre, so the patch gathers where its signals are.
foreach inst $added {
  $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_location $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# PLACEMENT
# Every released cell is locked, so only the new cells are legalized, into free
# sites near their starting places.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst $locked {
  set record [dict get $cells_before [$inst getName]]
  if {[lindex $record 1] ne [$inst getLocation] || [lindex $record 2] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  error "ECO: [llength $moved] released cells moved, such as [lindex $moved 0]"
}

# REROUTE
# Only the nets whose pins changed, or that reach a new cell, lose their wires.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/9_eco1_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $pnr_dir/9_eco1_check.rpt
set file [open $pnr_dir/9_eco1_check.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set wiring_faults [check_wiring]

save_stage 9_eco1

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {SS FF} {
  write_spef $pnr_dir/9_eco1_$scene.spef
}
copy_stage 9_eco1 final
read_parasitics 9_eco1 {SS FF}

# REPORTS
# The patch: each new cell with its kind and place, and each removed one.
set patch [open $pnr_dir/9_eco1_patch.rpt w]
set kinds [dict create]
foreach inst $added {
  dict incr kinds [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}
puts $patch "added [llength $added], removed [llength $removed], released cells moved 0, resized 0"
puts $patch "nets routed again [llength $rerouted]"
puts $patch "\nadded by kind"
foreach {kind count} [lsort -stride 2 -index 0 $kinds] {
  puts $patch [format "  %-12s %4d" $kind $count]
}
puts $patch "\nadded cells (name, cell, x and y in um)"
set units [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $patch [format "  %-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts $patch "\nremoved cells"
foreach record $removed {
  puts $patch [format "  %-40s %s" {*}$record]
}
puts $patch "\nnets routed again"
foreach name $rerouted {
  puts $patch "  $name"
}
close $patch

write_stage_reports 9_eco1 [concat $before [list "ECO 1: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets routed again" \
  "router violations $drc_count, wiring faults $wiring_faults"]]
report_clock_balance $pnr_dir/9_eco1_clock.rpt
