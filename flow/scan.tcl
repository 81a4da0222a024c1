# SCAN FLOP SWAP
# Each DFFHQNx<n> is replaced by SDFHx<n> of the same threshold voltage, under
# the same name so that registers still pair with the RTL. The scan twin has two
# more pins, so the instance is made anew and its connections carried over.
proc swap_scan_flops {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group    [$inst getGroup]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  global_connect
  return $count
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers low. Each is moved to
# scan_en, so that every register behind a gate shifts; a tie cell left with no
# load is removed.
proc connect_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set count 0
  set tie_cells {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq $scan_enable} {
      continue
    }
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend tie_cells [$driver getInst]
        }
      }
      $test_pin disconnect
    }
    $test_pin connect $enable_net
    incr count
  }
  foreach tie [lsort -unique $tie_cells] {
    set loads 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {$loads + [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $tie
    }
  }
  return $count
}

# SCAN STITCHING
# Flops are divided by x into vertical stripes of equal count, one a chain.
# Each chain climbs the west half of its stripe from the south edge and comes
# back down the east half, so it starts and ends near the south scan ports. The
# last flop is one that reset sets, so scan_out is known after reset.
proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The database escapes the brackets of flattened names; the lists do not.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# A flop whose D comes straight from a port is the first stage behind that port,
# and no chain may end there.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc stitch_scan_chains {chain_count reset_file} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set reset_names [dict create]
  set file [open $reset_file]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set reset_names $name 1
    }
  }
  close $file

  set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $flops]

  # Order of each chain within its stripe
  set orders {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [inst_x [lindex $stripe [expr {[llength $stripe] / 2}]]]
    set west {}
    set east {}
    foreach inst $stripe {
      if {[inst_x $inst] < $middle} {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
    set west [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $west]
    set east [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $east]
    lappend orders [concat $west $east]
  }

  # The reset flop nearest the end of each chain becomes its last flop. A stripe
  # of datapath registers alone borrows the nearest one from another stripe.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    set tail  [lindex $order end]
    set best_chain -1
    set best_index -1
    set best_distance 0
    for {set other 0} {$other < $chain_count} {incr other} {
      set candidates [lindex $orders $other]
      set stop [expr {$other < $chain ? [llength $candidates] - 1 : [llength $candidates]}]
      for {set k 0} {$k < $stop} {incr k} {
        set inst [lindex $candidates $k]
        if {![dict exists $reset_names [plain_name $inst]] || [fed_by_port $inst]} {
          continue
        }
        set distance [expr {abs([inst_x $inst] - [inst_x $tail]) + abs([inst_y $inst] - [inst_y $tail])}]
        if {$other != $chain} {
          set distance [expr {$distance + 1e12}]
        }
        if {$best_chain < 0 || $distance < $best_distance} {
          set best_chain $other
          set best_index $k
          set best_distance $distance
        }
      }
    }
    if {$best_chain < 0} {
      error "no flop that reset sets is left for scan chain $chain"
    }
    set end_inst [lindex $orders $best_chain $best_index]
    lset orders $best_chain [lreplace [lindex $orders $best_chain] $best_index $best_index]
    lset orders $chain [concat [lindex $orders $chain] [list $end_inst]]
  }

  set report {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]

    # SI of each flop from the previous flop's QN, the first from scan_in.
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of_output $inst QN]
    }

    # scan_out moves from its tie cell to the last flop's output.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    lappend report [list $chain [llength $order] [[lindex $order end] getName]]
  }
  return $report
}
