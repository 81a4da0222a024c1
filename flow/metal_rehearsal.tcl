# Metal-only rehearsal on revision B's routed layout.
#
# Two changes that keep the function, made the way a metal-only fix is made:
# spare cells that already stand in the base layers are rewired, no cell is
# added, removed, moved or resized, and only the nets whose pins changed are
# routed again.
#   1. An inverter's job moves to a spare inverter: the spare takes the
#      inverter's input, and the inverter's output net is driven by the spare.
#      The old inverter stays in place with its output open, as a spare does.
#   2. A spare buffer is put on a net: it takes the net, and the net's farthest
#      load moves to the buffer's output.
# Targets are chosen by rule (the nearest logic cell to a given module with
# setup slack to spare), so the rehearsal repeats.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
set inverter_module spare_06  ;# the module whose inv_a takes an inverter's job
set buffer_module   spare_14  ;# the module whose buf goes on a net
set min_slack       150       ;# ps of setup slack at SS that a target keeps before the change (the SDC is in ps)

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
set units [$block getDbUnitsPerMicron]

# BASE LAYERS BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc setup_slack {pin_name} {
  return [get_property [get_pins $pin_name] slack_max]
}
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal rehearsal: no spare cell $name"
  }
  return $inst
}
# A spare input leaves its module's tie net; dont_touch is cleared on the cell
# and on the tie net first, since the database refuses to reconnect either.
proc free_spare_input {inst pin} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
    error "metal rehearsal: [$inst getName]/$pin is not on a spare tie net"
  }
  $net setDoNotTouch 0
  $iterm disconnect
  return $iterm
}

# CHANGE 1: AN INVERTER'S JOB TO A SPARE INVERTER
set spare_inv [spare ${inverter_module}_inv_a]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match INVx* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set in [signal_iterm $inst INPUT]
  set out [signal_iterm $inst OUTPUT]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  if {[is_clock_net [$in getNet]] || [is_clock_net [$out getNet]] || [llength [[$out getNet] getITerms]] < 2} {
    continue
  }
  lappend candidates [list [distance $inst $spare_inv] $inst]
}
set inverter ""
foreach candidate [lsort -real -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set out_name [$inst getName]/[[[signal_iterm $inst OUTPUT] getMTerm] getName]
  if {[setup_slack $out_name] > $min_slack} {
    set inverter $inst
    break
  }
}
if {$inverter eq ""} {
  error "metal rehearsal: no inverter near $inverter_module with $min_slack ps of slack"
}
set old_in  [signal_iterm $inverter INPUT]
set old_out [signal_iterm $inverter OUTPUT]
set in_net  [$old_in getNet]
set out_net [$old_out getNet]
set inverter_text [format "%s (%s) at %.1f um from %s, input net %s, output net %s with %d loads, setup slack %.1f ps" \
  [$inverter getName] [[$inverter getMaster] getName] [distance $inverter $spare_inv] [$spare_inv getName] \
  [$in_net getName] [$out_net getName] [expr {[llength [$out_net getITerms]] - 1}] \
  [expr {[setup_slack [$inverter getName]/[[$old_out getMTerm] getName]]}]]

global_route -start_incremental

set spare_a [free_spare_input $spare_inv A]
$spare_a connect $in_net
$old_out disconnect
[$spare_inv findITerm Y] connect $out_net

# CHANGE 2: A SPARE BUFFER ON A NET
set spare_buf [spare ${buffer_module}_buf]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [$inst isDoNotTouch] || $inst eq $inverter} {
    continue
  }
  set out [signal_iterm $inst OUTPUT]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set net [$out getNet]
  if {[is_clock_net $net] || [$net isSpecial] || [llength [$net getITerms]] < 3 || [llength [$net getBTerms]] > 0 \
      || $net eq $in_net || $net eq $out_net} {
    continue
  }
  lappend candidates [list [distance $inst $spare_buf] $inst]
}
set driver ""
foreach candidate [lsort -real -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set out [signal_iterm $inst OUTPUT]
  if {[setup_slack [$inst getName]/[[$out getMTerm] getName]] > $min_slack} {
    set driver $inst
    break
  }
}
if {$driver eq ""} {
  error "metal rehearsal: no driver near $buffer_module with $min_slack ps of slack"
}
set buffered_net [[signal_iterm $driver OUTPUT] getNet]
set moved_load ""
set farthest -1
foreach iterm [$buffered_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set d [distance [$iterm getInst] $spare_buf]
  if {$d > $farthest} {
    set farthest $d
    set moved_load $iterm
  }
}
set buffer_text [format "%s (driver %s at %.1f um from %s), %d loads; the load %s/%s moves to the buffer" \
  [$buffered_net getName] [$driver getName] [distance $driver $spare_buf] [$spare_buf getName] \
  [expr {[llength [$buffered_net getITerms]] - 1}] [[$moved_load getInst] getName] [[$moved_load getMTerm] getName]]
set new_net [odb::dbNet_create $block metal_rehearsal_buf_net]
set spare_buf_a [free_spare_input $spare_buf A]
$spare_buf_a connect $buffered_net
$moved_load disconnect
$moved_load connect $new_net
[$spare_buf findITerm Y] connect $new_net

# BASE LAYERS AFTER: every cell keeps its master, place and orientation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal rehearsal: the base layers changed ([llength $changed] cells, such as [lindex $changed 0])"
}

# REROUTE: only the nets whose pins changed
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
detailed_route -output_drc $pnr_dir/metal_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

drt::check_drc -output_file $pnr_dir/metal_check.rpt
set file [open $pnr_dir/metal_check.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set wiring_faults [check_wiring]
global_connect

save_stage metal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {SS FF} {
  write_spef $pnr_dir/metal_$scene.spef
}
copy_stage metal final
read_parasitics metal {SS FF}

set report [open $pnr_dir/metal_change.rpt w]
puts $report "metal-only rehearsal on revision B: 0 cells added, removed, moved or resized"
puts $report "change 1, inverter to [$spare_inv getName]: $inverter_text"
puts $report [format "  after: %s/Y setup slack %.1f ps" [$spare_inv getName] [expr {[setup_slack [$spare_inv getName]/Y]}]]
puts $report "change 2, buffer [$spare_buf getName] on $buffer_text"
puts $report [format "  after: %s/Y setup slack %.1f ps" [$spare_buf getName] [expr {[setup_slack [$spare_buf getName]/Y]}]]
puts $report "nets routed again [llength $rerouted]: [join $rerouted {, }]"
puts $report "router violations $drc_count, wiring faults $wiring_faults"
close $report

write_stage_reports metal [concat $before [list "metal-only rehearsal: 2 spares rewired, [llength $rerouted] nets routed again" \
  "router violations $drc_count, wiring faults $wiring_faults"]]
if {$drc_count > 0 || $wiring_faults > 0} {
  error "metal rehearsal: $drc_count router violations, $wiring_faults wiring faults"
}
