source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH PLACEMENT
# Each layer above M5 carries a VDD/VSS strap pair at the mesh pitch: M6 and
# M8 across, M7 and M9 upright. The pairs are spread with equal margins at both
# core edges, so the rows along an edge are no farther from the mesh than the
# others. M6 straps stay under the 640 nm that M6 allows across its direction,
# and every via joins two adjacent layers, so no via stack leaves a landing
# pad that breaks the kit's width or enclosure rules.
proc centred_offset {length pitch span} {
  set count [expr {int(($length - $span) / $pitch) + 1}]
  return [snap [expr {($length - ($count - 1) * $pitch - $span) / 2.0}] 0.004]
}

set core        [[ord::get_db_block] getCoreArea]
set dbu         [[ord::get_db_block] getDefUnits]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# CORE GRID
# Rails on M1 and M2, upright M5 straps that also cross the macros' M4 supply
# pins, and the mesh from M6 to M9 that carries the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
foreach {layer width spacing pitch length} [list \
    M6 0.288 0.096 $mesh_pitch_low $core_height \
    M7 0.544 0.224 $mesh_pitch_low $core_width \
    M8 1.6   1.0   $mesh_pitch     $core_height \
    M9 1.6   1.0   $mesh_pitch     $core_width] {
  set offset [centred_offset $length $pitch [expr {2 * $width + $spacing}]]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The via arrays from M6 up keep the kit's cut spacing rules only at these
# pitches; the default packs V6 and V8 cuts too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps over each macro join its M4 supply pins to the M6 straps above.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
# No halo on this grid: the core straps run up to the macro edge, so the rails
# of the rows that end at the row keep-out still get their vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
