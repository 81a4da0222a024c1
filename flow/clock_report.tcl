# CLOCK ARRIVALS
# Insertion delay and spread at the port registers, across lanes and banks, and
# at the SRAM clock pins against the registers of their own unit. An arrival is
# the midpoint of the early and late rising-edge arrival at a clock pin, as the
# port budgets take it.
proc clock_arrival {pin_name scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 [get_pins $pin_name]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc plain_inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Registers whose data comes from an input port through buffers and at most
# two gates, and registers that drive an output port through buffers alone.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set outputs [dict create]
  foreach bterm [$block getBTerms] {
    set port [regsub {\[.*} [$bterm getName] {}]
    set net [$bterm getNet]
    if {$net eq "NULL" || $port in {clk rst_n scan_en} || [string match scan_* $port]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set front [list [list $net 0]]
      while {[llength $front] > 0} {
        set next {}
        foreach item $front {
          lassign $item net gates
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register $inst]} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set found [plain_inst_name $inst] $port
              }
              continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
              continue
            }
            set count [expr {$gates + ![is_repeater $inst]}]
            if {$count > 2} {
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] $count]
              }
            }
          }
        }
        set front [lsort -unique $next]
      }
    } else {
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
          break
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      }
      if {$driver ne "" && [is_register $driver]} {
        dict set outputs [plain_inst_name $driver] $port
      }
    }
  }
  # A register that drives an output port is named by that port.
  return [dict merge $found $outputs]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_clock_balance {file_name {scenes {SS FF}}} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set ports [port_registers]
  set report [open $file_name w]

  foreach scene $scenes {
    set all {}
    set groups [dict create]
    set sram_pins {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [plain_inst_name $inst]
      if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_pins $name [[$iterm getMTerm] getName]
          }
        }
        continue
      }
      if {![is_register $inst]} {
        continue
      }
      set arrival [clock_arrival $name/CLK $scene]
      if {$arrival eq ""} {
        continue
      }
      lappend all $arrival
      if {[regexp {^gen_lane\[(\d+)\]} $name -> index]} {
        dict lappend groups "lane $index" $arrival
      } elseif {[regexp {^gen_bank\[(\d+)\]\.u_bank} $name -> index]} {
        dict lappend groups "bank $index" $arrival
      } elseif {[string match u_rob.* $name]} {
        dict lappend groups "reorder" $arrival
      }
      if {[dict exists $ports $name]} {
        set port [dict get $ports $name]
        if {$port in {w_ready r_valid}} {
          set kind $port
        } elseif {[string match w_* $port]} {
          set kind "input stage"
        } else {
          set kind "output stage"
        }
        dict lappend groups "port $kind" $arrival
      }
    }
    set mean [mean_of $all]
    set low  [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $report [format "%s: %d registers, arrival mean %.1f ps, %.1f to %.1f ps (spread %.1f ps)" \
      $scene [llength $all] $mean $low $high [expr {$high - $low}]]

    puts $report [format "  %-34s %5s %8s %8s %8s %10s" group count mean min max "off mean"]
    set worst_port 0.0
    foreach key [lsort -dictionary [dict keys $groups]] {
      set values [dict get $groups $key]
      set group_low  [tcl::mathfunc::min {*}$values]
      set group_high [tcl::mathfunc::max {*}$values]
      set off [expr {max(abs($group_low - $mean), abs($group_high - $mean))}]
      if {[string match port* $key]} {
        set worst_port [expr {max($worst_port, $off)}]
      }
      puts $report [format "  %-34s %5d %8.1f %8.1f %8.1f %10.1f" $key [llength $values] [mean_of $values] \
        $group_low $group_high $off]
    }
    puts $report [format "  port registers: worst %.1f ps off the mean, window %.1f ps" $worst_port $window]

    # SRAM clock pins against the registers of their unit
    foreach {name pin} $sram_pins {
      set arrival [clock_arrival $name/$pin $scene]
      if {[regexp {^gen_bank\[(\d+)\]} $name -> index]} {
        set key "bank $index"
      } else {
        set key reorder
      }
      set unit_mean [mean_of [dict get $groups $key]]
      puts $report [format "  sram %-40s %8.1f ps, %+6.1f ps against the %s registers" \
        $name/$pin $arrival [expr {$arrival - $unit_mean}] $key]
    }

    # Lanes against banks
    set lane_means {}
    set bank_means {}
    dict for {key values} $groups {
      if {[string match lane* $key]} {
        lappend lane_means [mean_of $values]
      } elseif {[string match bank* $key]} {
        lappend bank_means [mean_of $values]
      }
    }
    puts $report [format "  lanes %.1f to %.1f ps, banks %.1f to %.1f ps, lane mean less bank mean %+.1f ps\n" \
      [tcl::mathfunc::min {*}$lane_means] [tcl::mathfunc::max {*}$lane_means] \
      [tcl::mathfunc::min {*}$bank_means] [tcl::mathfunc::max {*}$bank_means] \
      [expr {[mean_of $lane_means] - [mean_of $bank_means]}]]
  }
  close $report
}
