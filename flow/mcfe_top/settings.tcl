# FLOORPLAN
set spine_width        32.0   ;# run 15 used 37% of M3, 24% of M5 and 6% of M7 tracks in 40 um, cells 21% of its area
set channel_height     6.48   ;# power and the AXI valid nets to the spine; run 15 placed 11 um2 of cells in all six
set outer_strip        8.0    ;# AXI port buffers; 5 um overflowed in the first full pass (run 9)
set south_strip        10.0   ;# DRAM port buffers and input registers, 202 um2 in run 15
set north_strip        6.48   ;# ring and scan port buffers, 41 um2 in run 15
set size_step_x        0.432  ;# sites and M5 tracks
set size_step_y        2.16   ;# rows and M4 tracks
set rail_margin        0.54

# MACROS
set macro_halo         2.0
set pin_band           40.0   ;# reach of the south and north pin groups either side of the spine's centre

# ROUTING
set min_routing_layer  M2
set max_routing_layer  M7

# SCAN
set asynchronous_inputs {rst_n ring_rst_n}   ;# their synchronizers' first stages end no chain
set scan_core_chains   {112 113 114 115 116 117 118 119 120 121 122 123}
set scan_ring_chain    124

# PLACEMENT
set place_density      0.50
set split_tie_cells    1      ;# one TIELO drove the 32 constant AXI outputs across the die

