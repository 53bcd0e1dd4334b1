# GLOBAL AND DETAILED ROUTING
# The first pass overflowed beside the west column, where the outer strips
# held the AXI port buffers and, behind late root clock gates, their hold
# buffers. The strips are now 8 um and the root gates are tapped by clock
# arrival. Global routing still goes on with any overflow left after 30
# rounds, and detailed routing stops after 15 rounds with its faults
# reported, so that the pass reaches GDS and sign-off.
set allow_route_congestion 1
set congestion_iterations  30
set detail_route_rounds    15
set allow_route_violations 1

# With the strips widened and the root gates tapped by clock arrival, global
# routing had no overflow, and 57 endpoints missed hold on its parasitics
# (worst -48.9 ps), so repair runs on the global routes as at the partition.
set repair_on_global_routes 1
