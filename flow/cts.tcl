source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clock_report.tcl

load_stage 4_place {SS FF}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
estimate_parasitics -placement

# CLOCK GATES
# The clock gate wrapper instantiates the RVT gate. Every gate becomes its LVT
# twin, as the flops and tree buffers are, which also shortens the enable
# setup of the root gates, whose enables come from ports.
set lvt_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr lvt_gates
  }
}
puts "clock gates moved to LVT: $lvt_gates"

# CLOCK TREE
# The netlist holds the gating: the core gate and the input gate hang on the
# clock port, the unit gates on the core gate, and the register-level gates on
# those. The tree builder puts the root buffer after the port at the centre of
# the sinks, with the core gate beside it and the input gate near the input
# stage, and buffers and balances every branch behind the gates. The SRAM clock
# pins are balanced with the registers of their bank or reorder unit, so they
# need no tree of their own.
# A grade may add options, such as larger sink clusters for fewer leaf buffers.
run_hook clock_tree
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options

# ROOT GATE ENABLES
# The tree builder moves a root gate from its sinks' side to the root, but not
# the gate that drives its enable. A port's path into a root gate's enable has
# the least room of any, since the root is clocked long before the registers
# from whose mean arrival the port budgets count. Where the grade lists such
# gates, each enable's driver moves beside its gate before repair, so that the
# port's buffer, not a small gate halfway along, drives the wire from the pin.
# Hold repair once put its buffer between the rst_n port and the port buffer,
# in front of every load, since the port buffer drove the enable gate and the
# reset tree together. Where the grade asks for it, each enable gate input that
# a port reaches through buffers and inverters alone is cut off from the rest:
# the port buffer drives the enable gate (or a driver of the right polarity
# beside it) and one buffer for all other loads, and the port's net and the
# port buffer's net are dont_touch, so repair can only add delay behind that
# branch buffer.
proc input_terms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_of {net} {
  set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "NULL"}]
}

proc isolate_port_enable {enable_gate} {
  set block [ord::get_db_block]
  foreach iterm [input_terms $enable_gate] {
    set net [$iterm getNet]
    set inversions 0
    set port_buffer ""
    set trace $net
    while {$trace ne "NULL"} {
      set driver [driver_of $trace]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set inputs [input_terms $inst]
      if {[llength $inputs] != 1 || ![regexp {^(INV|BUF)} [[$inst getMaster] getName] kind]} {
        break
      }
      set input_net [[lindex $inputs 0] getNet]
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
        set port_buffer $inst
        set port_net $input_net
        break
      }
      if {$kind eq "INV"} {
        incr inversions
      }
      set trace $input_net
    }
    if {$port_buffer eq ""} {
      continue
    }
    set buffer_net [[lindex [lmap term [$port_buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    set name [[lindex [$port_net getBTerms] 0] getName]
    lassign [$enable_gate getLocation] x y

    # ENABLE DRIVER
    set enable_load $iterm
    if {$net ne $buffer_net} {
      set master_name [expr {$inversions % 2 ? "INVx3_ASAP7_75t_L" : "BUFx3_ASAP7_75t_L"}]
      set private [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_enable]
      set private_net [odb::dbNet_create $block ${name}_enable_net]
      [$private findITerm A] connect $buffer_net
      [$private findITerm Y] connect $private_net
      $iterm disconnect
      $iterm connect $private_net
      $private setLocation [expr {$x - [[$private getMaster] getWidth]}] $y
      $private setPlacementStatus PLACED
      $private setDoNotTouch 1
      $private_net setDoNotTouch 1
      set enable_load [$private findITerm A]
    }

    # BRANCH FOR THE OTHER LOADS
    set others [lmap term [$buffer_net getITerms] \
      {expr {[$term isInputSignal] && $term ne $enable_load ? $term : [continue]}}]
    if {[llength $others] > 0} {
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_branch]
      set branch_net [odb::dbNet_create $block ${name}_branch_net]
      foreach term $others {
        $term disconnect
        $term connect $branch_net
      }
      [$branch findITerm A] connect $buffer_net
      [$branch findITerm Y] connect $branch_net
      lassign [$port_buffer getLocation] bx by
      $branch setLocation [expr {$bx + [[$port_buffer getMaster] getWidth]}] $by
      $branch setPlacementStatus PLACED
    }
    $port_net setDoNotTouch 1
    $buffer_net setDoNotTouch 1
    puts "cts: $name reaches [$enable_gate getName]/[[$iterm getMTerm] getName] through [$port_buffer getName]\
      ([expr {$net eq $buffer_net ? "directly" : "through ${name}_enable"}]), [llength $others] other loads behind ${name}_branch"
  }
}

if {[info exists enables_beside_gates]} {
  set block [ord::get_db_block]
  foreach gate_name $enables_beside_gates {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "cts: no clock gate $gate_name"
    }
    set enable_net [[$gate findITerm ENA] getNet]
    set drivers [lmap iterm [$enable_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1} {
      error "cts: the enable of $gate_name has [llength $drivers] drivers"
    }
    lassign [$gate getLocation] x y
    [lindex $drivers 0] setLocation [expr {$x - [[[lindex $drivers 0] getMaster] getWidth]}] $y
    puts "cts: [[lindex $drivers 0] getName] moved beside $gate_name"
    if {[info exists isolate_port_enables] && $isolate_port_enables} {
      isolate_port_enable [lindex $drivers 0]
    }
  }
}

# PORT BUDGETS ON THE TREE
# The port delays count from the registers' mean clock arrival from here on.
set ::clock_tree_built 1
read_constraints {SS FF}
estimate_parasitics -placement
set before [stage_slack_lines tree]

# TIMING REPAIR
# Setup at SS, hold at SS and FF in both modes, each with a margin for the
# routed wires.
run_hook cts_repair
repair_timing -setup -setup_margin $cts_setup_margin

# VT RECOVERY
# Where a grade sets a margin, every LVT flop and logic cell whose pins all
# keep that much setup slack takes its RVT twin, which leaks about a tenth as
# much and switches a little cheaper. The slower flops also need fewer hold
# buffers. Clock gates and the tree stay LVT, so the tree keeps its balance.
if {[info exists vt_recovery_margin]} {
  set swapped 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base] || [string match ICG* $base]
        || [regexp {^(clkbuf|clkload|spare_)} $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {[$inst isDoNotTouch] || $twin eq "NULL"} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < 1e9 && $worst > $vt_recovery_margin} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "vt recovery: $swapped cells moved to RVT"
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 5_cts

# REPORTS
write_stage_reports 5_cts $before
report_clock_balance $pnr_dir/5_cts_clock.rpt
