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

# Detailed routing takes its hold from the partitions' inputs. Between run
# 14's global and extracted routes, 1,996 of the 2,016 AXI inputs lost more
# than 10 ps (median 26 ps, worst 42 ps), and so did 929 other partition
# inputs, against 16 of the 5,035 scan paths and 114 of the 5,022 register D
# pins. A margin that covered the inputs would take in nearly every scan
# path as well, since QN to SI hold slack is 15 to 25 ps even on one leaf
# net. At 25 ps, with the chains stitched by clock gate, 5,020 endpoints
# came under repair and it had not finished after 19 minutes, so hold stays
# at 15 ps and the inputs that routing breaks are left to the ECO stage.
set global_route_hold_margin 15
