# PARITY-PROTECTED DERIVATIVE
# The low-power revision's outline, pins, grid, spare modules, clock tree and Vt
# recovery, with the 256x34 weight banks. Read after the shared settings.

# FLOORPLAN
set bank_macro         fakeram7_256x34
# The largest 1.3:1 core on the row and site grid whose die, with the shared
# margin, stays within 18,440 um2.
set core_width_frozen  149.526
set core_height_frozen 115.020
set die_area_max       18440.0
set core_utilization   0.600    ;# the start that this core gives with the 256x34 banks, from the floorplan record
set hub_density        0.64
set rob_east_gap       9.72     ;# room for the output skid buffer east of the reorder macro
set reorder_margin     3.0
set pin_order_file     pins_gemv.tcl  ;# released pins, in their order along each edge
set released_die       {172.476 133.650}
set frozen_pins_file   pins_compact.tcl  ;# the compact derivative's die and pins, held by the layout check

# PLACEMENT
set place_density      0.70

# SPARE CELLS
# Revision B's module, at revision B's reach.
set spare_modules      74
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_module {
  flop   SDFHx1_ASAP7_75t_L
  inv_a  INVx2_ASAP7_75t_L
  inv_b  INVx2_ASAP7_75t_L
  buf    BUFx4_ASAP7_75t_L
  nand   NAND2x1_ASAP7_75t_L
  nor    NOR2x1_ASAP7_75t_L
  aoi22  AOI22x1_ASAP7_75t_L
  oai22  OAI22x1_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  xor    XOR2x1_ASAP7_75t_L
  xnor   XNOR2x1_ASAP7_75t_L
  fa     FAx1_ASAP7_75t_L
}
set spare_clock_gate   u_power.u_gate_core.u_icg
set spare_reach        19.7
set spare_place_radius 17.2
set spare_bin          1.35
set spare_edge_keepout 5.0
set spare_macro_keepout 2.0
set spare_control_units {u_dispatch u_rob u_power u_reset u_ingress}
set spare_control_weight 3

# CLOCK TREE
# The core gate's enable gate follows the gate to the root, and the rst_n
# port's buffer drives it alone beside one buffer for the reset tree. Leaves
# aim at a 60 ps slew at the registers, not the libraries' 37.5 ps, which
# takes about 30% of the tree's buffers away.
set enables_beside_gates {u_power.u_gate_core.u_icg}
set isolate_port_enables 1
set clock_tree_options {-max_slew 60}

# VT RECOVERY
# LVT flops and logic with 60 ps of setup slack after the tree's repair take
# their RVT twins (about 12,000 cells in the trials).
set vt_recovery_margin 60

# ECO
# Hold is repaired before routing to the shared margin, and routing takes a few
# ps of it back on direct scan hops. The routed round repairs every path under
# that margin again, not only the failing ones.
set eco_hold_floor     15       ;# ps
set eco_hold_margin    15       ;# ps
