# The router's own netlist update: registers, macros and ports take the signals
# of the new netlist, and cells that still serve stay.
set ::eco_nets_changed [update_netlist $::env(ECO_NETLIST)]
puts "netlist update: $::eco_nets_changed nets with other pins"
