# CELLS
# SLVT cells are free for repair on the logic and for the clock tree. Flops and
# clock gates stay LVT, as in the released grade.
lappend dont_use_cells DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# CLOCK TREE
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx12f_ASAP7_75t_SL

# FLOORPLAN
# The grade keeps the released macro's inner floorplan and pins. The hub's east
# edge is the one that the released netlist's area gave, and the pins are the
# released floorplan's shapes.
set hub_right_frozen   106.218
set pin_place_file     pins_gemv.tcl
