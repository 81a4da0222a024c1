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
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ROOT GATE ENABLES
# The tree builder moves a root gate from its sinks' side to the root, but not
# the gate that drives its enable. A port's path into a root gate's enable has
# the least room of any, since the root is clocked long before the registers
# from whose mean arrival the port budgets count. Where the grade lists such
# gates, each enable's driver moves beside its gate before repair, so that the
# port's buffer, not a small gate halfway along, drives the wire from the pin.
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 5_cts

# REPORTS
write_stage_reports 5_cts $before
report_clock_balance $pnr_dir/5_cts_clock.rpt
