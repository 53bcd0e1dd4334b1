# GLOBAL ROUTING
# The first pass overflowed at the partitions' outer edges, where the 5 um
# strips hold the AXI port buffers and their hold buffers. Until the strips
# are widened, global routing goes on with the overflow.
set allow_route_congestion 1
set congestion_iterations  10
