# Routing congestion at global route, drawn by the open router from the DEF of
# the global-route stage with the flow's layers and track adjustments.
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(GRADE_SETTINGS_FILE)] && $::env(GRADE_SETTINGS_FILE) ne ""} {
  source $::env(GRADE_SETTINGS_FILE)
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)

save_image -resolution 0.3 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(IMAGE_FILE)
