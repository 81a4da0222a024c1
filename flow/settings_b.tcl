# REVISION B
# The released macro's function with ECO 1, built afresh, with spare cells for
# metal-only changes. Read after the shared settings.

# FLOORPLAN
# The revision keeps the released macro's inner floorplan and pins: the hub's
# east edge is the one that the released netlist's area gave, and the pins are
# the released floorplan's shapes.
set hub_right_frozen   106.218
set pin_place_file     pins_gemv.tcl

# SPARE CELLS
# A module is one tie cell and the cells below, as role and cell. The gates
# take LVT, which ECO 1's cone needed to meet timing, and the tie cell RVT.
set spare_modules      88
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
set spare_clock_gate   u_power.u_gate_core.u_icg  ;# the spare flops' clock is this gate's output
set spare_reach        19.7   ;# um from a logic cell to the farthest cell of a module, checked when routed
set spare_place_radius 17.2   ;# um from a module's centre to a bin's far corner: the reach less 2.5
set spare_bin          1.35   ;# um, side of the bins in which the logic is weighed
set spare_edge_keepout 5.0    ;# um from the core's edges to a module's centre
set spare_macro_keepout 2.0   ;# um from a macro to a module's centre
set spare_control_units {u_dispatch u_rob u_power u_reset u_ingress}  ;# and the banks' arbiters
set spare_control_weight 3

# CLOCK TREE
# The core gate's enable takes rst_n through one gate, which follows the gate
# to the root.
set enables_beside_gates {u_power.u_gate_core.u_icg}
