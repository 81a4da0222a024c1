# ARBITRATION LOOP AND READ PIPELINE
# Worst setup path at SS of the one-cycle loop (lane request, bank arbiter,
# grant, next request), of each stage of the read pipeline from the grant to
# the lane's operand register, and of the activation word select from the
# slice registers, with the Manhattan length of its wires. A routed
# DEF is timed with its SPEF and the built tree, a placed one with placement
# estimates and ideal clocks.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# CELL GROUPS
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "loop_paths: no cell matches $pattern"
  }
  return $found
}

proc data_inputs {cells} {
  return [lmap pin [get_pins -of_objects $cells -filter "direction == input"] \
    {expr {[regexp {/(D|ENA)$} [get_full_name $pin]] ? $pin : [continue]}}]
}

set requests  [cells_matching {^gen_lane\[\d+\]\.u_lane\.request_(bank|valid)}]
set nexts     [cells_matching {^gen_lane\[\d+\]\.u_lane\.request_\w+.*\$_}]
# Flat synthesis names the arbiters' grant logic after the lanes, so the loop
# is told by its ends: a request of one lane into the next request of another
# passes through the arbitration. The grant reaches a request register through
# the enable of its clock gate or through its data input.
set gates [cells_matching {^gen_lane\[\d+\]\.u_lane\.clockgate}]
set lanes [lsort -unique [lmap cell $requests {regsub {\].*} [get_full_name $cell] {}}]]
set addresses [cells_matching {^gen_bank\[\d+\]\.u_bank\.access_address}]
set srams     [cells_matching {^gen_bank\[\d+\]\.u_bank\.u_sram}]
set reads     [cells_matching {^gen_bank\[\d+\]\.u_bank\.read_data}]
set operands  [cells_matching {^gen_lane\[\d+\]\.u_lane\.operand_weight}]
set words     [cells_matching {^gen_lane\[\d+\]\.u_lane\.stage_word}]
set selects   [cells_matching {^u_slice\.lane_act}]

# LENGTH
# Driver to load, pin to pin, along the path.
proc data_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 0 && ![get_property [lindex $pins 0] is_register_clock]} {
    set pins [lrange $pins 1 end]
  }
  return [lrange $pins 1 end]
}

proc path_length {pins} {
  set length 0.0
  set previous ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set previous ""
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set previous ""
      continue
    }
    if {$previous ne "" && ![$pin is_driver]} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

proc report_worst {label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "loop_paths: no path for $label"
  }
  puts [path_line $label [lindex $paths 0]]
}

proc path_line {label path_end} {
  set pins [data_pins $path_end]
  set levels 0
  foreach pin $pins {
    if {[$pin is_driver]} {
      incr levels
    }
  }
  return [format "%-30s slack %6.1f ps  wire %6.1f um  %2d cells  %s -> %s" $label \
    [expr {[$path_end slack] * 1e12}] [path_length $pins] [expr {$levels - 1}] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}

puts "[expr {$routed ? {routed, SS, extracted} : {placed, SS, estimated, ideal clocks}}]: $::env(DEF_FILE)"
# A search frees the paths of the one before, so each lane's worst is put in
# words at once.
set worst ""
set worst_slack 1e9
foreach lane $lanes {
  set others [lmap cell $requests {expr {[string first "$lane\]" [get_full_name $cell]] == 0 ? [continue] : $cell}}]
  set own [lmap cell [concat $nexts $gates] {expr {[string first "$lane\]" [get_full_name $cell]] == 0 ? $cell : [continue]}}]
  set paths [find_timing_paths -path_delay max -from $others -to [data_inputs $own] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0 && [[lindex $paths 0] slack] < $worst_slack} {
    set worst_slack [[lindex $paths 0] slack]
    set worst [path_line "arbitration loop" [lindex $paths 0]]
  }
}
if {$worst eq ""} {
  error "loop_paths: no path for arbitration loop"
}
puts $worst
report_worst "grant to address register" -from $requests -to [data_inputs $addresses]
report_worst "address register to SRAM" -from $addresses -to $srams
report_worst "SRAM to read register" -from $srams -to [data_inputs $reads]
report_worst "crossbar to operand register" -from $reads -to [data_inputs $operands]
report_worst "word index to activation select" -from $words -to [data_inputs $selects]
