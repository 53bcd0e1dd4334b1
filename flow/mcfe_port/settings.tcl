# FLOORPLAN
set target_utilization 0.54   ;# cells, taps and macros over the core, with the tree and repair in
set aspect_ratio       1.40   ;# width over height
set growth             1.097  ;# routed over scan-netlist cell area at this outline, tree, repair and hold buffers in (run 16: 4,613.4 / 4,206 um2)
set tap_density        0.0066 ;# tap cells over the core (run 16: 78.6 / 11,937 um2)
set size_step_x        0.432  ;# sites and M5 tracks
set size_step_y        2.16   ;# rows and M4 tracks, on the die
set rail_margin        0.54   ;# two rows between die and core

# MACROS
set pin_channel        8.0
set macro_halo         2.0
set axi_band           24.0   ;# AXI skid buffers, splitter and response registers east of the macros

# ROUTING
set min_routing_layer  M2
set max_routing_layer  M6

# SCAN
set scan_core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12}
set scan_ring_chain    13

# HOLD
# The AXI inputs hold 20 ps more than the partition's own constraints ask,
# so that the top's hold on them does not rest on its ECO. The top has read
# +0.3 to +10.2 ps on its AXI valid inputs over three builds of one
# partition.
set axi_hold_margin    20.0

# PLACEMENT
set split_tie_cells    1      ;# one TIEHI drove 34 inputs in the read buffer at 332.7 ps (run 22)
set place_density      0.62   ;# leaves the channels and the band between the macro rows for repair
