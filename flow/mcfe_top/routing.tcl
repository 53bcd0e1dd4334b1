# GLOBAL AND DETAILED ROUTING
# The first pass overflowed at the partitions' outer edges, where the 5 um
# strips hold the AXI port buffers and their hold buffers. Until the strips
# are widened, global routing goes on with the overflow, and detailed routing
# stops after three rounds with its faults reported, so that the first pass
# reaches GDS and sign-off.
set allow_route_congestion 1
set congestion_iterations  10
set detail_route_rounds    3
set allow_route_violations 1

# Hold repair on the overflowing global routes did not finish in 30 minutes
# (2,540 endpoints, worst -112 ps at the partitions' rd_data pins), so the
# first pass keeps the hold repair of the clock tree stage alone.
set repair_on_global_routes 0
