Top first pass
==============

Run: ``make final-top`` on the routed partition's views (run 8), eight
threads: floorplan, placement, stitching, the clock tree with repair, global
and detailed routing, the rail cut-back, fill and GDS.

Clock tree and repair (``cts/mcfe_top.rpt`` and ``4_3_timing_*.rpt``, our own
timing on placement parasitics):

=============================== ==========================================
figure                          value
=============================== ==========================================
standard cells                  31,231 without taps, 723 clock buffers
hold buffers                    7,030 (3,594 endpoints before repair)
setup, func SS                  -17.0 ps
hold, func FF                   +5.6 ps
clk arrival at registers, SS    415 to 822 ps, mean 720 ps
clk arrival at registers, FF    254 to 516 ps, mean 436 ps
=============================== ==========================================

The tree is the tool's, from the south ``clk`` pin, with each partition's
root gate placed beside its ``clk`` pin and the partitions' insertion delay
taken from their views. Top registers sit about 720 ps from the pin at SS,
level with the partitions' own registers behind their root gates, but the
stock builder balances the 36 gated branches coarsely and their arrivals
spread over about 400 ps. That spread, rather than the port budgets, is what
calls for 7,000 hold buffers.

Global routing then overflowed::

    Total          5583137        976053           17.48%            37 / 43 / 8966
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell of the last global route (1,481 of them) lies within
20 um of the west die edge: routes of the west column's AXI nets that found
no room in the 5 um strip between the die edge and the mirrored partitions,
and crossed into a partition, where every layer up to M6 is blocked. The
strip holds the AXI port buffers and, since the top's hold repair, their
hold buffers. The east column, with the same strip, did not overflow. A count
on the clock tree database shows the difference, though not yet its cause:

========================= ============ ============
5 um outer strip          west         east
========================= ============ ============
standard cells            2,660        1,924
of them hold buffers      973          230
cell area                 247 um2      192 um2
========================= ============ ============

The hold buffers in the strips serve the AXI inputs of three partitions
above all: 268 each on the ``axi_wdata`` of u_port0 and u_port1, with their
addresses and strobes, and 133 on u_port5's. These are the partitions whose
clk pins see the clock latest. At SS, placement parasitics, the clk pins of
u_port0 to u_port3 see it at 473, 475, 442 and 441 ps and those of u_port4
to u_port7 at 440, 520, 482 and 468 ps, while the AXI inputs' minimum delay
counts from the top's mean arrival. The overflow sits beside u_port1 (y 253
to 290 um in the samples read). Balancing the tree to the eight root gates,
which the designed trunk would do, removes most of these buffers; widening
the strips gives the rest room.

For this first pass the top's routing settings (``flow/mcfe_top/routing.tcl``)
let global routing go on with the overflow after 10 rounds (4,954 overflowed
resources), skip the hold repair on global routes, which ran 30 minutes on
2,540 endpoints without finishing, and stop detailed routing after three
rounds with its faults reported. That run still ended in global routing,
50 minutes in: the incremental reroute after electrical repair and
legalization is not given ``-allow_congestion``, and it stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 53 GRT-0232

So the top has no detailed route, GDS or sign-off run in this pass.

Next: widen the outer strips (which moves the die outline and the spine),
find why only the mirrored column overflows, and build the designed trunk up
the spine so that the top's hold buffers fall to what the port budgets need.
