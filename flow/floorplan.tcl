source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# CORE SIZE
# Every DFFHQN becomes the SDFH of the same drive after the floorplan, so the
# core is sized for the scan flops.
proc unit_of {inst} {
  set parts [split [string map {\\ {}} [$inst getName]] .]
  set unit [lindex $parts 0]
  if {[string match gen_* $unit] && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  return $unit
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
set unit_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [unit_of $inst]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width  [snap [expr {$core_height * $core_aspect}] $site_width]

# The outline is frozen with the RTL. The size derived above is only reported, so that a
# later netlist shows how far its utilization has moved from the 46% start.
puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
  $core_width $core_height $core_width_frozen $core_height_frozen]
set core_width  $core_width_frozen
set core_height $core_height_frozen
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# BANK MACROS
# Bank pairs face each other across a channel that holds the bank pipeline
# registers and the hold buffers on the SRAM inputs. Banks 0 to 3 sit on the
# north edge, 4 to 7 on the south edge, each row mirrored so that address and
# clock pins face the band between the rows.
proc bank_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} [find_macros $bank_macro]]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width  [expr {2 * $bank_width + $bank_channel}]

foreach inst $banks {
  set index  [bank_index $inst]
  set column [expr {$index % 4}]
  set north  [expr {$index < 4}]
  set x [expr {$core_left + ($column / 2) * $pair_width + ($column % 2) * ($bank_width + $bank_channel)}]
  if {$north} {
    set y [expr {$core_top - $bank_height}]
    set orient [expr {$column % 2 ? "MX" : "R180"}]
  } else {
    set y $core_bottom
    set orient [expr {$column % 2 ? "R0" : "MY"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
set bank_column_right [expr {$core_left + 2 * $pair_width}]

# REORDER MACRO
# Near the east edge at mid-height, pins facing west towards the lanes; the
# output skid buffer sits between it and the east pins.
set rob [find_macros fakeregfile_64x64]
if {[llength $rob] != 1} {
  error "expected 1 reorder macro, found [llength $rob]"
}
set rob_master [[lindex $rob 0] getMaster]
set rob_width  [expr {[$rob_master getWidth] / double($dbu)}]
set rob_height [expr {[$rob_master getHeight] / double($dbu)}]
set rob_x [snap [expr {$core_right - $rob_east_gap - $rob_width}] $site_width]
set rob_y [snap [expr {($core_bottom + $core_top - $rob_height) / 2}] $row_height]
place_macro -macro_name [[lindex $rob 0] getName] -location [list $rob_x $rob_y] -orientation R0 -exact

# PIN TRACKS
# The macro pins are short M4 stubs that the router reaches only on an M4
# track. A mirrored row puts them off the track grid, so each macro moves down
# to the nearest height at which its first signal pin is centred on a track.
proc align_pins_to_tracks {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
    return [expr {$offset / double([$block getDefUnits])}]
  }
  return 0.0
}

foreach inst [concat $banks $rob] {
  set shift [align_pins_to_tracks $inst $macro_pin_layer]
  if {$shift > 0} {
    puts [format "macro %s moved down %.3f um to put its pins on tracks" [$inst getName] $shift]
  }
  $inst setPlacementStatus FIRM
}

# UNIT REGIONS
# Cells of a unit are held in its part of the floorplan during global
# placement: bank pipelines in the channels of their pairs, ingress and dispatch
# in the band between the bank rows, the hub (slice registers, crossbar,
# arbiters) east of the banks, and the reorder logic around its macro. The
# lanes take the rest east of the hub. The placer closes each region to cells
# of other units, and the regions are taken off after global placement so that
# repair and legalization run free.
proc area_of {pattern} {
  set total 0.0
  dict for {unit area} $::unit_area {
    if {[string match $pattern $unit]} {
      set total [expr {$total + $area}]
    }
  }
  return $total
}

proc add_region {name boxes patterns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [unit_of $inst]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %-12s %5d cells" $name $count]
}

set band_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set band_top    [expr {$core_top - $bank_height - $macro_halo}]

foreach pair {0 1} {
  set channel_left  [expr {$core_left + $pair * $pair_width + $bank_width + $macro_halo}]
  set channel_right [expr {$channel_left + $bank_channel - 2 * $macro_halo}]
  foreach row {north south} first [list [expr {2 * $pair}] [expr {4 + 2 * $pair}]] {
    if {$row eq "north"} {
      set box [list $channel_left [expr {$core_top - $bank_height}] $channel_right $core_top]
    } else {
      set box [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $bank_height}]]
    }
    add_region bank_${row}_$pair [list $box] \
      [list "gen_bank\\\[$first\\\].u_bank" "gen_bank\\\[[expr {$first + 1}]\\\].u_bank"]
  }
}
add_region ingress [list [list $core_left $band_bottom $bank_column_right $band_top]] {u_ingress u_dispatch}

set hub_need  [expr {[area_of u_slice] + [area_of u_xbar] + [area_of gen_bank*.u_arbiter]}]
set hub_left  $bank_column_right
set hub_right [snap [expr {$hub_left + $hub_need / ($core_height * $hub_density)}] $site_width]
if {[info exists hub_right_frozen]} {
  puts [format "hub: derived east edge %.3f um, frozen %.3f um" $hub_right $hub_right_frozen]
  set hub_right $hub_right_frozen
}
add_region hub [list [list $hub_left $core_bottom $hub_right $core_top]] {u_slice u_xbar gen_bank*.u_arbiter}

set reorder_box [list [expr {$rob_x - $reorder_margin}] [expr {$rob_y - $reorder_margin}] \
  $core_right [expr {$rob_y + $rob_height + $reorder_margin}]]
add_region reorder [list $reorder_box] {u_rob}
set lanes_left  $hub_right
set lanes_right [lindex $reorder_box 0]

# ROWS, TAPS AND KEEP-OUTS
# Rows are cut around every macro with the halo, which is the macros' keep-out.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# The west stream enters between the bank rows, below which M1 to M4 are
# blocked. Results leave at mid-height on the east edge. The clock enters at
# the hub column, the reset and scan ports beside it on the south edge.
set mid_y       [expr {($core_bottom + $core_top) / 2}]
set east_span   [expr {min(0.6 * $core_height, 70.0)}]
set hub_x       [expr {($hub_left + $hub_right) / 2}]

set_io_pin_constraint -pin_names [get_ports {w_*}] \
  -region left:[expr {$band_bottom + 1}]-[expr {$band_top - 1}]
set_io_pin_constraint -pin_names [get_ports {r_*}] \
  -region right:[expr {$mid_y - $east_span / 2}]-[expr {$mid_y + $east_span / 2}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] \
  -region bottom:[expr {$hub_x - 30}]-[expr {$hub_x + 30}]

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
if {[info exists pin_order_file]} {
  # A derivative in a smaller outline keeps the released pins' layers and their
  # order along each edge. South pins keep their x, as the hub column does. East
  # pins move with mid-height, by a multiple of both layers' track pitches. West
  # pins are spread over the band between the bank rows in the released order,
  # each on a track of its layer and at least two tracks from the last pin of
  # that layer.
  source $flow_dir/$pin_order_file
  set tech [[ord::get_db] getTech]
  lassign $released_die released_width released_height
  set released_right [expr {round($released_width * $dbu)}]
  set die_right      [expr {round($die_width * $dbu)}]
  set east_shift     [expr {round([snap [expr {($die_height - $released_height) / 2}] 0.192] * $dbu)}]
  set west {}
  set places {}
  foreach place $pin_places {
    lassign $place name layer_name x0 y0 x1 y1 status
    if {$x0 == 0} {
      lappend west $place
    } elseif {$y0 == 0} {
      lappend places $place
    } elseif {$x1 == $released_right} {
      lappend places [list $name $layer_name [expr {$x0 - $released_right + $die_right}] [expr {$y0 + $east_shift}] \
        [expr {$x1 - $released_right + $die_right}] [expr {$y1 + $east_shift}] $status]
    } else {
      error "$pin_order_file: pin $name is on no west, east or south edge"
    }
  }

  set west [lsort -real -command {apply {{a b} {expr {[lindex $a 3] + [lindex $a 5] - [lindex $b 3] - [lindex $b 5]}}}} $west]
  set released_low  [expr {([lindex $west 0 3] + [lindex $west 0 5]) / 2.0}]
  set released_high [expr {([lindex $west end 3] + [lindex $west end 5]) / 2.0}]
  set band_low  [expr {($band_bottom + 1) * $dbu}]
  set band_high [expr {($band_top - 1) * $dbu}]

  # Each pin goes to the first track of its layer at or above its scaled place,
  # two tracks above the last pin of its layer and above the last pin of any
  # layer. The largest scale whose last pin stays in the band is kept.
  proc pack_west {west scale low high released_low} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set last [dict create]
    set previous -1
    set packed {}
    foreach place $west {
      lassign $place name layer_name x0 y0 x1 y1 status
      set tracks [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY]
      set first [lindex $tracks 0]
      set pitch [expr {[lindex $tracks 1] - $first}]
      set target [expr {max($low + (($y0 + $y1) / 2.0 - $released_low) * $scale, $previous + 1)}]
      if {[dict exists $last $layer_name]} {
        set target [expr {max($target, [dict get $last $layer_name] + 2 * $pitch)}]
      }
      set centre [expr {$first + int(ceil(($target - $first) / double($pitch))) * $pitch}]
      if {$centre > $high} {
        return {}
      }
      dict set last $layer_name $centre
      set previous $centre
      set half [expr {($y1 - $y0) / 2}]
      lappend packed [list $name $layer_name $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}] $status]
    }
    return $packed
  }

  set fits 0.0
  set fails [expr {($band_high - $band_low) / ($released_high - $released_low)}]
  if {[pack_west $west 0.0 $band_low $band_high $released_low] eq ""} {
    error "the [llength $west] west pins do not fit between the bank rows"
  }
  for {set step 0} {$step < 30} {incr step} {
    set scale [expr {($fits + $fails) / 2}]
    if {[pack_west $west $scale $band_low $band_high $released_low] eq ""} {
      set fails $scale
    } else {
      set fits $scale
    }
  }
  set packed [pack_west $west $fits $band_low $band_high $released_low]
  set places [concat $places $packed]
  puts [format "pins: %d west pins from %.3f to %.3f um (released spacing times %.3f)" [llength $packed] \
    [expr {[lindex $packed 0 3] / double($dbu)}] [expr {[lindex $packed end 5] / double($dbu)}] $fits]

  foreach place $places {
    lassign $place name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pin_order_file is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  if {[llength $places] != [llength [$block getBTerms]]} {
    error "$pin_order_file places [llength $places] of [llength [$block getBTerms]] ports"
  }
} elseif {[info exists pin_place_file]} {
  # A grade of the released macro takes its pin shapes as they are, so that the
  # two abstracts have the same pins.
  source $flow_dir/$pin_place_file
  set tech [[ord::get_db] getTech]
  foreach place $pin_places {
    lassign $place name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $pin_place_file is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  if {[llength $pin_places] != [llength [$block getBTerms]]} {
    error "$pin_place_file places [llength $pin_places] of [llength [$block getBTerms]] ports"
  }
} else {
  set clk_layer [lindex $pin_layers_south 0]
  place_pin -pin_name clk -layer $clk_layer -location [list [snap $hub_x 0.048] 0] -force_to_die_boundary
  run_hook floorplan_pins
  place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_south -min_distance 2 -min_distance_in_tracks
}

# RECORD
set record [open $pnr_dir/1_floorplan.json w]
puts $record [format {{"cell_area_um2": %.2f, "macro_area_um2": %.2f, "flops": %d, "core_width_um": %.3f, "core_height_um": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "utilization": %.4f, "band_bottom_um": %.3f, "band_top_um": %.3f, "hub_x_um": %.3f, "hub_left_um": %.3f, "hub_right_um": %.3f, "lanes_left_um": %.3f, "lanes_right_um": %.3f, "die_area_um2": %.2f}} \
  $cell_area $macro_area $flop_count $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $band_bottom $band_top $hub_x \
  $hub_left $hub_right $lanes_left $lanes_right [expr {$die_width * $die_height}]]
close $record
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, cells %.1f um2 (%d flops), macros %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area $flop_count $macro_area]

save_stage 1_floorplan
