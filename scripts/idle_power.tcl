set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# DESIGN
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# PARASITICS
# Without extracted parasitics the wires are estimated from placement, and a
# netlist alone carries pin loads only: both figures are estimates.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS extracted"
} elseif {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
} else {
    puts "PARASITICS none, pin loads only"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 6
