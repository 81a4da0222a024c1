# ECO 2 on revision B's routed layout: bit 47 of r_data becomes the result's
# sequence bit, made in metal alone. The flops of bit 47 stand in revision B
# (the skid entry's with its D on a tie cell). A spare XNOR forms the arriving
# word's bit for the skid entry and the output register, a spare XOR adds it
# to the tag half of the parity tree, away from the ROB's read data, and a
# spare AO22 gives the output register's AO32 the select between the skid
# entry and the arriving word. No cell is added, removed, moved or resized, and
# only the changed nets are routed again.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
set plan_only [expr {[info exists ::env(ECO2_PLAN)] && $::env(ECO2_PLAN) eq "1"}]

read_libraries {SS FF}
read_db $base_dir/final.odb
read_constraints {SS FF}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach corner {SS FF} {
  read_spef -corner $corner $base_dir/final_$corner.spef
  read_spef -corner shift_$corner $base_dir/final_$corner.spef
}
set before [stage_slack_lines "revision B"]

set block [ord::get_db_block]

# CHANGES
# Each line moves one pin from a net to another. Spare inputs leave their
# module's tie net; a spare output has no net before.
set spare_module spare_12
set moves {
  spare_12_xnor                    A  spare_12_tie_lo  net5054
  spare_12_xnor                    B  spare_12_tie_lo  u_rob._0302_
  spare_12_xnor                    Y  {}               eco2_sequence
  spare_12_xor                     A  spare_12_tie_lo  u_rob._0525_
  spare_12_xor                     B  spare_12_tie_lo  eco2_sequence
  spare_12_xor                     Y  {}               eco2_tag_parity
  u_rob._1368_                     B  u_rob._0525_     eco2_tag_parity
  {u_rob.skid_data[47]$_DFFE_PP_}  D  net5096          eco2_sequence
  spare_12_ao22                    A1 spare_12_tie_lo  u_rob._0303_
  spare_12_ao22                    A2 spare_12_tie_lo  u_rob._0533_
  spare_12_ao22                    B1 spare_12_tie_lo  u_rob._0305_
  spare_12_ao22                    B2 spare_12_tie_lo  _0048_
  spare_12_ao22                    Y  {}               eco2_data47
  u_rob._1376_                     A2 u_rob._0303_     net5809
  u_rob._1376_                     A3 u_rob._0533_     eco2_data47
}
set used_spares {spare_12_xnor spare_12_xor spare_12_ao22}

# Pins whose slack the change can move, before and after
set watched_pins {
  {u_rob.r_data[47]$_DFFE_PP_/D} {u_rob.r_data[46]$_DFFE_PP_/D} {u_rob.skid_data[46]$_DFFE_PP_/D}
  {u_rob.skid_data[47]$_DFFE_PP_/D} u_rob._1163_/Y u_rob._1165_/Y
  {u_rob.r_data[47]$_DFFE_PP_/QN} {u_rob.skid_valid$_SDFFE_PP0P_/QN} _4846_/Y u_rob._1162_/Y
  rebuffer5817/Y u_rob._1367_/Y u_rob._1368_/Y u_rob._1370_/Y
}
set watched_ports {r_data[47] r_data[46]}

proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Setup at SS in func, hold at SS and FF in both modes, in ps
proc slack_row {label objects} {
  set row [format "%-34s" $label]
  foreach {delay scene} {max SS min SS min FF min shift_SS min shift_FF} {
    set ends [find_timing_paths -through $objects -path_delay $delay -scenes $scene]
    if {[llength $ends] == 0} {
      append row [format " %8s" -]
    } else {
      append row [format " %8.1f" [expr {[[lindex $ends 0] slack] * 1e12}]]
    }
  }
  return $row
}

proc slack_table {title pins ports} {
  set lines [list $title [format "%-34s %8s %8s %8s %8s %8s" pin "setup SS" "hold SS" "hold FF" \
    "sh.h SS" "sh.h FF"]]
  foreach pin $pins {
    set object [sta_pin $pin]
    if {[llength $object] == 0} {
      lappend lines [format "%-34s %8s" $pin "no pin"]
      continue
    }
    lappend lines [slack_row $pin $object]
  }
  foreach port $ports {
    lappend lines [slack_row "port $port" [get_ports $port]]
  }
  return $lines
}

proc centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set table_before [slack_table "slack before (revision B, extracted), ps" $watched_pins $watched_ports]

# PLAN
# Placement estimates for every net, before and after the edit on the same
# footing, so that the change in slack can be read before routing.
if {$plan_only} {
  estimate_parasitics -placement
  set table_estimated [slack_table "\nslack before, placement estimates for every net, ps" $watched_pins $watched_ports]
}

# BASE LAYERS BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# EDIT
# The database refuses to reconnect a dont_touch cell or net, so the spares
# and their tie net are cleared first.
if {!$plan_only} {
  global_route -start_incremental
}
set spare_lines {}
foreach {inst_name pin_name old_name new_name} $moves {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old_name} {
    error "eco2: $inst_name/$pin_name is on '$current', not on '$old_name'"
  }
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
  }
  set target [$block findNet $new_name]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new_name]
  }
  $iterm connect $target
}

# The used spares, the rest of their module and its tie net are dont_touch
# again, so that no later repair sizes or removes them. The flop stays free,
# as in revision B, since the tree builder refuses such a sink.
foreach inst [$block getInsts] {
  if {[string match ${spare_module}_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
[$block findNet ${spare_module}_tie_lo] setDoNotTouch 1

# Distances from each used spare to the cells on its nets
foreach spare_name $used_spares {
  set spare [$block findInst $spare_name]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} {
        continue
      }
      lappend spare_lines [format "  %s/%s net %s to %s/%s: %.1f um" $spare_name [[$iterm getMTerm] getName] \
        [$net getName] [[$other getInst] getName] [[$other getMTerm] getName] [distance $spare [$other getInst]]]
    }
  }
}

# BASE LAYERS AFTER
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco2: the base layers changed ([llength $changed] cells, such as [lindex $changed 0])"
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  lappend touched $net
}

if {$plan_only} {
  set report [open $pnr_dir/eco2_plan.rpt w]
  foreach line [concat $table_before $table_estimated] {
    puts $report $line
  }
  estimate_parasitics -placement
  foreach line [slack_table "\nslack after the edit, placement estimates for every net, ps" \
      [concat $watched_pins [lmap spare $used_spares {string cat $spare /Y}]] $watched_ports] {
    puts $report $line
  }
  puts $report "\nspare pins and the cells they reach"
  puts $report [join $spare_lines \n]
  puts $report "\nnets whose pins change [llength $touched]: [join [lmap net $touched {$net getName}] {, }]"
  close $report
  exit
}

# REROUTE: only the nets whose pins changed
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/eco2_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

drt::check_drc -output_file $pnr_dir/eco2_check.rpt
set file [open $pnr_dir/eco2_check.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set wiring_faults [check_wiring]
global_connect

save_stage 9_eco2
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {SS FF} {
  write_spef $pnr_dir/9_eco2_$scene.spef
}
copy_stage 9_eco2 final
read_parasitics 9_eco2 {SS FF}

set report [open $pnr_dir/eco2_change.rpt w]
puts $report "ECO 2 on revision B: 0 cells added, removed, moved or resized; [expr {[llength $moves] / 4}] pin moves, [llength $used_spares] spares used"
foreach {inst_name pin_name old_name new_name} $moves {
  puts $report [format "  %-14s %-3s %-18s -> %s" $inst_name $pin_name [expr {$old_name eq "" ? "(open)" : $old_name}] $new_name]
}
puts $report "\nspare pins and the cells they reach"
puts $report [join $spare_lines \n]
puts $report ""
puts $report [join $table_before \n]
puts $report ""
puts $report [join [slack_table "slack after (ECO 2, extracted), ps" [concat $watched_pins [lmap spare $used_spares {string cat $spare /Y}]] \
  $watched_ports] \n]
puts $report "\nnets routed again [llength $rerouted]: [join $rerouted {, }]"
puts $report "router violations $drc_count, wiring faults $wiring_faults"
close $report

write_stage_reports 9_eco2 [concat $before [list "ECO 2: [llength $used_spares] spares and 3 cells rewired, [llength $rerouted] nets routed again" \
  "router violations $drc_count, wiring faults $wiring_faults"]]
if {$drc_count > 0 || $wiring_faults > 0} {
  error "eco2: $drc_count router violations, $wiring_faults wiring faults"
}
