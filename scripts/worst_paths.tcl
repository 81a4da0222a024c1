# WORST REGISTER-TO-REGISTER PATHS
# One mode and one corner a session, from the routed DEF and its parasitics.
set corner $::env(PATH_CORNER)
set mode   $::env(PATH_MODE)
set check  $::env(PATH_CHECK)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

# Registers and SRAMs at both ends; port paths are budgets and are left out.
set starts [all_registers -clock_pins]
set ends   [all_registers -data_pins]
set delay  [expr {$check eq "setup" ? "max" : "min"}]

# One line a path: slack, logic levels after the launching flop, start,
# end, and the buffers, inverters and SRAMs on the data path.
proc path_summary {path_end} {
  set pins [[$path_end path] pins]
  set levels 0
  set masters {}
  set start [lindex $pins end]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(fakeram|fakeregfile|BUF|INV|HB)} $master]} {
        lappend masters [regsub {_ASAP7_75t_\w+$} $master {}]
      }
    }
  }
  set kinds [lsort -unique $masters]
  return [format "%8.1f  %3d  %-60s %-60s %s" [expr {[$path_end slack] * 1e12}] [expr {$levels - 1}] \
    [get_full_name $start] [get_full_name [$path_end pin]] [join $kinds ,]]
}

set paths [find_timing_paths -path_delay $delay -from $starts -to $ends \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
puts [format "%s %s %s: 10 worst register-to-register paths (slack in ps)" $mode $corner $check]
puts [format "%8s  %3s  %-60s %-60s %s" slack lvl start end "cells of note"]
foreach path_end $paths {
  puts [path_summary $path_end]
}
puts ""
report_checks -path_delay $delay -from $starts -to $ends -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
