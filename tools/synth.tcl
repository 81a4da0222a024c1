# SETTINGS FROM MAKE
set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYN_DIR)
set sdc_file  $::env(SDC_FUNC)
set threads   $::env(NUM_THREADS)
set rtl_files $::env(RTL_FILES)
set libs      $::env(SYN_LIBS)
set macro_libs $::env(MACRO_LIBS)

set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF); the macros' typical-only views come last.
foreach lib $libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Flops map to DFFHQN only, since DFFHQx4 has no scan twin and the asynchronous
# flops cannot be swapped. Scan flops are put in by layout. Flops are LVT, as the
# clock tree is.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*DC* DFFHQN*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN RULES
# Registers pair by name with the RTL, hold its polarity and are never merged,
# so the sign-off rtl check and the equivalence check see the same state.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders only as names: logic is optimised across them and
# grouped back, so every cell carries its unit's path for placement.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
link_design $top

# Instantiated gates stay, also where an enable is held open.
set icg_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $icg_cells]"
if {[llength $icg_cells] > 0} {
  set_dont_touch $icg_cells
}

read_sdc -read_dir /opt/signoff $sdc_file

# Inferred gates take the smallest LVT gate with a test enable; its SE is tied low.
# The skid buffer entries behind the ports keep their enable multiplexers, so
# every port register sits behind one gate: the input gate or the core gate.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 \
  -except {u_ingress/held_data u_ingress/held_type u_rob/r_data}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

# RESULTS
report_results
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# CELL COUNTS
# Cells by unit (the first level of the hierarchy, with the generate index) and by
# threshold voltage, read back from the netlist.
set by_unit [dict create]
set by_vt   [dict create]
set by_kind [dict create]
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} {
    continue
  }
  if {[regexp {^(module|input|output|wire)$} $cell]} {
    continue
  }
  set parts [split $instance .]
  set unit [lindex $parts 0]
  if {[string match gen_* $unit] && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] == 1} {
    set unit (top)
  }
  set vt macro
  regexp {_ASAP7_75t_(\w+)$} $cell -> vt
  set kind logic
  if {[string match DFF* $cell]} {
    set kind flop
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|INV)} $cell]} {
    set kind buffer
  } elseif {[string match TIE* $cell]} {
    set kind tie
  } elseif {$vt eq "macro"} {
    set kind macro
  }
  dict incr by_unit $unit
  dict incr by_vt $vt
  dict incr by_kind $kind
}
close $netlist

set report [open $out_dir/cell_counts.rpt w]
set total 0
foreach count [dict values $by_vt] {
  incr total $count
}
puts $report "cells $total"
puts $report "\nby kind"
foreach {key count} [lsort -stride 2 -index 0 $by_kind] {
  puts $report [format "  %-12s %7d" $key $count]
}
puts $report "\nby threshold voltage (L = LVT, R = RVT, SL = SLVT)"
foreach {key count} [lsort -stride 2 -index 0 $by_vt] {
  puts $report [format "  %-12s %7d  %5.1f%%" $key $count [expr {100.0 * $count / $total}]]
}
puts $report "\nby unit"
foreach {key count} [lsort -stride 2 -index 0 -dictionary $by_unit] {
  puts $report [format "  %-28s %7d" $key $count]
}
close $report
