# FLOORPLAN
set core_utilization   0.46     ;# cells with scan flops, and macros, over the core
set core_aspect        1.3      ;# width over height
set core_margin        2.16     ;# die edge to core, in um
set core_width_frozen  168.156  ;# outline frozen with the RTL, from 46% of the synthesized area
set core_height_frozen 129.330
set bank_channel       14.04    ;# between the pin edges of a bank pair
set macro_halo         2.0      ;# rows kept clear around every macro
set macro_pin_layer    M4
set bank_macro         fakeram7_256x32
set rob_east_gap       16.2     ;# room for the output skid buffer east of the reorder macro
set tap_distance       25.0
set hub_density        0.55     ;# sizes the hub column from its cell area
set reorder_margin     8.0      ;# reorder logic region around its macro

# PINS AND LAYERS
set pin_layers_side    {M4 M6}  ;# west and east edges
set pin_layers_south   {M5 M7}
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# CELLS
# Flops stay DFFHQN or their SDFH twins, and the platform's thinnest cells are
# left out to ease routing. Flops and clock gates stay LVT, as the clock tree
# buffers are, so repair may not move them to RVT.
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*
                        DFFHQN*_ASAP7_75t_R SDFH*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# POWER GRID
set mesh_pitch         16.2     ;# um, M8 and M9 strap pairs
set mesh_pitch_low     8.1      ;# um, M6 and M7 strap pairs

# PLACEMENT
set place_density      0.62
set scan_chains        8

# CLOCK TREE
# LVT buffers only, as the flops are. The bound on skew keeps the port
# registers within the port budgets' window around the mean arrival.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30       ;# ps

# TIMING REPAIR
set cts_setup_margin   20       ;# ps, for the wires still to come
set hold_margin        15       ;# ps, at SS and FF
set grt_setup_margin   10       ;# ps

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router.
set global_route_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# FILL
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# one of each Vt, for the implant layers

# ECO
set eco_setup_margin   5        ;# ps
set eco_hold_margin    5        ;# ps
