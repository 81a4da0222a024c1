source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

# SPARE CELLS
# A stage between global placement and legalization, for a grade whose settings
# hold a spare plan (flow/settings_b.tcl; the plan's section "Spare cells" gives
# the figures). Modules of spare cells go where the globally placed logic is,
# weighted towards the control units, so that every logic cell has a whole
# module within the plan's reach. Each module's inputs are tied low through a
# tie cell of its own, its gates are kept from repair, and its flop is a scan
# flop on the core clock gate's output, stitched into the chains with the rest.
if {![info exists spare_module] || $spare_modules <= 0} {
  error "spares: the grade's settings hold no spare plan"
}

load_stage 3_gpl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]
set_wire_values

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# OBJECTS BY QUERY
# The clock of the spare flops is the net that the core clock gate drives, and
# the scan enable the port's net; both are found, not named in the stage.
proc find_inst_by_pattern {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

set gates [lmap inst [find_inst_by_pattern $spare_clock_gate] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $gates] != 1} {
  error "spares: $spare_clock_gate matches [llength $gates] clock gates, not one"
}
set spare_clock_net [[[lindex $gates 0] findITerm GCLK] getNet]
if {$spare_clock_net eq "NULL"} {
  error "spares: the clock gate [[lindex $gates 0] getName] drives no net"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "spares: the scan_en port has no net"
}
puts "spares: flops clocked by [$spare_clock_net getName] from [[lindex $gates 0] getName]"

# WEIGHTS
# Each standard cell counts with its area; cells of the control units and the
# clock gates count spare_control_weight times. Bins are spare_bin wide.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_bin))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_bin))}]

proc is_control {name master} {
  if {[string match ICG* $master]} {
    return 1
  }
  set unit [lindex [split $name .] 0]
  foreach pattern $::spare_control_units {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  if {[string match gen_bank* $unit] && [string match *.u_arbiter.* $name]} {
    return 1
  }
  return 0
}

set weight [dict create]
set macros {}
set total_weight 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $spare_bin)))}]
  set row    [expr {min($rows - 1, max(0, int(($y - $core_y0) / $spare_bin)))}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_control $name $master_name]} {
    set area [expr {$area * $spare_control_weight}]
  }
  set bin "$column $row"
  dict set weight $bin [expr {([dict exists $weight $bin] ? [dict get $weight $bin] : 0.0) + $area}]
  set total_weight [expr {$total_weight + $area}]
  incr logic_cells
}

proc bin_centre {bin} {
  lassign $bin column row
  return [list [expr {$::core_x0 + ($column + 0.5) * $::spare_bin}] [expr {$::core_y0 + ($row + 0.5) * $::spare_bin}]]
}

# CANDIDATE PLACES
# A module's centre keeps spare_edge_keepout from the core's edges, where the
# pins and port buffers are, and spare_macro_keepout from every macro. Centres
# stand on every other bin.
set candidates {}
for {set column 0} {$column < $columns} {incr column 2} {
  for {set row 0} {$row < $rows} {incr row 2} {
    lassign [bin_centre "$column $row"] x y
    if {$x < $core_x0 + $spare_edge_keepout || $x > $core_x1 - $spare_edge_keepout ||
        $y < $core_y0 + $spare_edge_keepout || $y > $core_y1 - $spare_edge_keepout} {
      continue
    }
    set free 1
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $spare_macro_keepout && $x < $x1 + $spare_macro_keepout &&
          $y > $y0 - $spare_macro_keepout && $y < $y1 + $spare_macro_keepout} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates "$column $row"
    }
  }
}

# A bin counts as reached when its far corner lies within spare_place_radius
# of the module's centre, so every cell in it does.
set logic_bins [lsort [dict keys $weight]]
set span [expr {int($spare_place_radius / $spare_bin) + 1}]
set offsets {}
for {set dx -$span} {$dx <= $span} {incr dx} {
  for {set dy -$span} {$dy <= $span} {incr dy} {
    set distance [expr {(abs($dx) + abs($dy) + 1) * $spare_bin}]
    if {$distance <= $spare_place_radius} {
      lappend offsets [list $distance $dx $dy]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]
set reach_bins [dict create]
proc reach_of {candidate} {
  if {![dict exists $::reach_bins $candidate]} {
    lassign $candidate column row
    set near {}
    foreach offset $::offsets {
      set bin "[expr {$column + [lindex $offset 1]}] [expr {$row + [lindex $offset 2]}]"
      if {[dict exists $::weight $bin]} {
        lappend near $bin
      }
    }
    dict set ::reach_bins $candidate $near
  }
  return [dict get $::reach_bins $candidate]
}

# COVER
# Greedy cover: each module goes where it reaches the most uncovered weight,
# until every bin with logic is reached. Modules whose bins others all reach
# are then dropped.
set uncovered [dict create]
foreach bin $logic_bins {
  dict set uncovered $bin 1
}
set centres {}
proc take {candidate} {
  lappend ::centres $candidate
  foreach bin [reach_of $candidate] {
    dict unset ::uncovered $bin
  }
}
while {[dict size $uncovered] > 0} {
  set best ""
  set best_gain 0.0
  foreach candidate $candidates {
    set gain 0.0
    foreach bin [reach_of $candidate] {
      if {[dict exists $uncovered $bin]} {
        set gain [expr {$gain + [dict get $weight $bin]}]
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    set left [lindex [dict keys $uncovered] 0]
    error "spares: [dict size $uncovered] bins with logic, such as the one at [bin_centre $left] um, lie beyond $spare_place_radius um of every place a module may take"
  }
  take $best
}

set reached [dict create]
foreach centre $centres {
  foreach bin [reach_of $centre] {
    dict incr reached $bin
  }
}
foreach centre [lreverse $centres] {
  set needed 0
  foreach bin [reach_of $centre] {
    if {[dict get $reached $bin] == 1} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set centres [lsearch -all -inline -not -exact $centres $centre]
    foreach bin [reach_of $centre] {
      dict incr reached $bin -1
    }
  }
}
set cover_count [llength $centres]
puts "spares: the cover takes $cover_count modules"
if {$cover_count > $spare_modules} {
  error "spares: the cover needs $cover_count modules, more than the plan's $spare_modules"
}

# SHARE
# Each module serves an equal share of the weight, taken from the nearest bins.
# The modules left after the cover go where the most weight is still unserved,
# so that they follow the logic and gather beside the control units.
set share [expr {$total_weight / $spare_modules}]
set unserved $weight
proc serve {candidate} {
  set left $::share
  foreach bin [reach_of $candidate] {
    set taken [expr {min($left, [dict get $::unserved $bin])}]
    dict set ::unserved $bin [expr {[dict get $::unserved $bin] - $taken}]
    set left [expr {$left - $taken}]
    if {$left <= 0} {
      break
    }
  }
}
foreach centre $centres {
  serve $centre
}
while {[llength $centres] < $spare_modules} {
  set best ""
  set best_gain -1.0
  foreach candidate $candidates {
    if {$candidate in $centres} {
      continue
    }
    set gain 0.0
    foreach bin [reach_of $candidate] {
      set gain [expr {$gain + [dict get $unserved $bin]}]
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  lappend centres $best
  serve $best
}

# MODULES
# A module takes two abutting rows of free sites at its centre and is FIXED
# there, so legalization moves the logic around it and the module keeps its
# shape. Gates and the tie cell are dont_touch; the flop is left free, since
# the tree builder refuses a dont_touch sink.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_origin [$core yMin]
set row_orients [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_orients $y [$row getOrient]
  set box [$row getBBox]
  dict lappend row_spans $y [list [$box xMin] [$box xMax]]
}

# Sites taken by fixed cells (the taps), and by the modules as they are placed
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y x0 x1} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Cells of one row of a module, packed from the left edge past any tap in the
# way; empty when the row needs more than a micron beyond the cells' widths.
proc pack_row {y left widths} {
  set slack [expr {[[ord::get_db_block] getDefUnits] * 1.0}]
  set cursor $left
  set places {}
  foreach width $widths {
    while {![free_span $y $cursor [expr {$cursor + $width}]]} {
      set cursor [expr {$cursor + $::site_width}]
      if {$cursor - $left > [lsum $widths] + $slack} {
        return {}
      }
    }
    lappend places $cursor
    set cursor [expr {$cursor + $width}]
  }
  if {$cursor - $left > [lsum $widths] + $slack} {
    return {}
  }
  return $places
}

proc lsum {values} {
  return [tcl::mathop::+ 0 {*}$values]
}

set report [open $pnr_dir/3_spares.rpt w]
puts $report "# Spare modules placed at the end of global placement: index, centre (um), cells as role:name:master."
puts $report [format "# %d modules: %d for the cover of %.1f um, %d by share; %d logic cells weighed" \
  $spare_modules $cover_count $spare_place_radius [expr {$spare_modules - $cover_count}] $logic_cells]
set index 0
set spare_cells 0
foreach centre $centres {
  lassign [bin_centre $centre] cx cy
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list [list tie $tie]]
  foreach {role master_name} $spare_module {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[string match SDFH* $master_name] && $pin eq "CLK"} {
        $iterm connect $spare_clock_net
      } elseif {[string match SDFH* $master_name] && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
        # the scan stitch below connects it
      } else {
        $iterm connect $tie_net
      }
    }
    lappend cells [list $role $inst]
  }

  # Two rows, the first half of the cells in the lower one, at the left edge
  # nearest the wanted one where both rows fit.
  set half [expr {([llength $cells] + 1) / 2}]
  set widths(0) [lmap cell [lrange $cells 0 [expr {$half - 1}]] {[[lindex $cell 1] getMaster] getWidth}]
  set widths(1) [lmap cell [lrange $cells $half end] {[[lindex $cell 1] getMaster] getWidth}]
  # Where a macro or the core edge leaves the two rows too short, the pair
  # moves up or down a pair at a time.
  set base_row [expr {round(($cy * $dbu - $row_origin) / double($row_height)) - 1}]
  set wide [expr {max([lsum $widths(0)], [lsum $widths(1)])}]
  set wanted [expr {round(($cx * $dbu - $wide / 2.0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  set places {}
  foreach rows {0 2 -2 4 -4 6 -6} {
    set base_y [expr {$row_origin + ($base_row + $rows) * $row_height}]
    for {set step 0} {$step < 100 && $places eq ""} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$wanted + $sign * $step * $site_width}]
        set lower [pack_row $base_y $left $widths(0)]
        set upper [pack_row [expr {$base_y + $row_height}] $left $widths(1)]
        if {$lower ne "" && $upper ne ""} {
          set places [concat $lower $upper]
          break
        }
      }
    }
    if {$places ne ""} {
      break
    }
  }
  if {$places eq ""} {
    error "spares: no free sites for module $index near ($cx, $cy) um"
  }
  set k 0
  set listing {}
  foreach cell $cells {
    lassign $cell role inst
    set line [expr {$k < $half ? 0 : 1}]
    set y0 [expr {$base_y + $line * $row_height}]
    set x0 [lindex $places $k]
    dict lappend taken $y0 [list $x0 [expr {$x0 + [[$inst getMaster] getWidth]}]]
    $inst setOrient [dict get $row_orients $y0]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend listing "$role:[$inst getName]:[[$inst getMaster] getName]"
    incr k
    incr spare_cells
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%2d %8.3f %8.3f %s" $index $cx $cy [join $listing " "]]
  incr index
}
close $report
global_connect
puts "spares: $index modules, $spare_cells cells ($cover_count for the cover, [expr {$index - $cover_count}] by share)"

# SCAN CHAINS
# The chains are stitched again by location, now with the spare flops.
set chains [stitch_scan_chains $scan_chains $::env(SYN_DIR)/reset_registers.txt]
set chain_file [open $pnr_dir/3_spares_chains.rpt w]
foreach chain $chains {
  lassign $chain chain_index length last
  puts $chain_file [format "chain %d: %5d flops, ends on %s" $chain_index $length $last]
}
close $chain_file

# CHECKS
estimate_parasitics -placement
set faults [concat \
  [check_unconstrained_endpoints $pnr_dir/3_spares_unconstrained.rpt] \
  [check_macros] \
  [check_supplies]]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ERROR: $fault"
  }
  write_db $pnr_dir/3_spares_failed.odb
  error "[llength $faults] faults after the spare cells"
}
puts "checks: endpoints, macros, supplies and spare inputs clean"

save_stage 3_spares
