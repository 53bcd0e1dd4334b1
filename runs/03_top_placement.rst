Top placement on the partition abstracts
========================================

Run: ``make place-top`` on commit f69eacd's partition views (LEF and Liberty
written from the placed partition, one corner per session), eight threads.
The partitions stand in two columns beside a 40 um spine, u_port0 to u_port3
on the west placed MY and u_port4 to u_port7 on the east placed R0.

============================ ===================================================
figure                       value
============================ ===================================================
top cells of its own         18,787 (plan 16,000), 2,710 um2, 5,035 flops
die                          317.09 x 444.96 um, 0.1411 mm2 (plan 310 x 426)
partition outline            133.27 x 97.20 um
WNS / TNS func, mbist        +15.5 ps / 0
WNS shift                    +998.2 ps
WHS                          +39.0 ps (ideal clocks)
unconstrained endpoints      0
============================ ===================================================

The worst func path runs from the slot-phase counter through the arbiter into
the south FIFO's reservation counter (``u_slot_table/phase[0]`` to
``u_write_data/used[4]``). The 112 unreached endpoints are the scan ports,
whose chains are not stitched yet.

The first attempt failed in synthesis: the Yosys front end rejected a
``return`` in a function of the write data path, and the top's AXI response
outputs were unconstrained, because the partition view had no arc for the
constant codes. The function now assigns its name, and the top ties the
response codes itself.

The channels between partitions come out at 10.8 um rather than 12, because
the partitions sit on the 2.16 um row grid. The power grid stage takes about
12 minutes, most of it in ``check_power_grid`` over the whole die; pdngen
itself takes seconds.

The same run on the partition views of commit 79d6ffa (the read bypass) gave
func and mbist WNS +52.7 ps with no negative slack, shift +998.1 ps and WHS
+38.8 ps, with the same top netlist. ``make check-floorplan-top`` gives 56
passed, 0 failed on it.

Not run yet: clock tree, routing, IR. Timing rests on the partition's placed
views with ideal clocks, so these are estimates.
