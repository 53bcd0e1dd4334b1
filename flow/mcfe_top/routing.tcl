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

# Run 12 read WHS +3.8 ps on the global routes and -21.0 ps once detailed
# routing had extracted wires, on 7 endpoints where gated and free branches
# of the tree meet in u_arbiter. A wider margin here does not serve: at
# 40 ps, 7,428 endpoints came under repair, and at 20 ps 4,085, and neither
# had finished after 20 minutes, since each buffer retimes the design on
# global-route parasitics. Hold stays at the 15 ps margin, and the few
# endpoints that detailed routing breaks are left to the ECO stage. The one
# slew miss left after run 12's ECO (323 ps on a scan net from a flop with
# no stronger twin) is met by repairing slew to a 20% margin here.
set global_route_hold_margin 15
set global_route_slew_margin 20
