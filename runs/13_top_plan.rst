Top plan: read data, scan feeds, ring clock and scan order
==========================================================

Run 18 is a set of trials on the top at four threads, each taken through
global placement and the tree, and for the scan order through global
route, then stopped. They used copies of the top's databases of runs 13 to
15 and run 10's partition views. The changes went into the flow in commits
b0a685c and 7d89cbf.

Read-data broadcast, scan feeds and ring_clk pins
-------------------------------------------------

The partitions' timing views carry no transition limit on their input
pins, so no repair at the top looked at them. In the final top of run 15 the
mid-spine read-data register sat at the south edge, and one buffer drove a
bit to as many as six partitions in both columns. On the extracted top we
read 965 ps at SS on ``u_port0/rd_data[94]`` and 1562 ps on
``u_port3/scan_in[4]``, whose feed runs 340 um from its port at the north
edge. 27 of the 128 ``rd_data`` pins load the net with 10 to 34.5 fF each
in the partition's view. The ``ring_clk`` pins read up to 83.5 ps at TT.
The tree builder hangs them two to a leaf, and for ``u_port0`` and 7 and
``u_port3`` and 4 the leaf buffer stood 34 and 39 um from the pins' row.
The pairs whose leaf stood level with the pins read 35 to 38 ps.

Changes:

* **Read-data path** (``flow/mcfe_top/place_plan.tcl``). The 142 mid-spine
  registers and their output inverters are pinned in the middle of the
  spine at y = 221 um, and the 138 ``dram_rd_*`` input registers at the
  south edge above their pins. Each of the 134 broadcast bits gets a
  BUFx6f for each pair of partitions in a column (536 buffers), placed in
  the spine beside the column at y = 87.5 and 303.5 um. Each pin over
  10 fF gets a BUFx6f of its own beside its partition (216 buffers), and
  each ``rd_valid`` pin a BUFx4 (8).
* **Scan feeds** (same file). Each partition's 14 ``scan_in`` pins get a
  BUFx4 beside the partition (112 buffers).
* The output nets of these 872 buffers are kept from the placer's repair
  and handed back at the start of the tree stage, where the transitions at
  the partitions' pins are printed (``flow/mcfe_top/repeaters.tcl``,
  sourced by the top's clock plan). The trial handed them back right after
  global placement instead, from a hook in ``flow/global_place.tcl``; that
  file is shared with the partition, whose layout would have been rebuilt
  for it.
* **Ring clock pins** (``flow/mcfe_top/clock_plan.tcl``). After the tree,
  each ``ring_clk`` pin gets a BUFx4 beside it on the spine side, driven
  from its old leaf.
* **Design figures** (``tools/design_figures``). The top now has a TT
  session, which judges the partitions' ``clk`` and ``ring_clk`` pins
  against 60 ps. The script also writes and reads back a SPEF after
  extraction. Before this the timer had no parasitics at all (34,683
  unannotated drivers on the final top), so every earlier "extracted"
  figure was timed on pin loads alone.

We tried two simpler layouts first. One buffer for each column, at the
middle of its four pins, left 341 of the 1024 ``rd_data`` pins over 320 ps
(1023 ps worst, 195 fF on one net). Pair buffers alone still left 260 ps
on the heavy pins. With only the mid-spine stage pinned, the placer pulled
the input register 150 to 220 um up the spine, and on global-route wires
its hold from the DRAM pins missed by 30 ps at SS.

Trial of the top at four threads, on copies of the current floorplan and
scan-swapped databases, through global placement, scan stitching and the
tree. The baseline is the committed flow with the SDC's 320 ps limit. It
was run the same way, because the limit alone lets repair see the pins.
Transitions are worst per group, with placement parasitics on the tree
stage's database (SS, and TT for the clock pins), then on global routes
with no repair:

================================== ============ ============ ============
figure                             run 14/15    committed    with plan
                                   databases    flow, limit
================================== ============ ============ ============
``rd_data``, SS                    915.0 ps     449.9 ps     126.3 ps
``rd_slot``, SS                    945.9 ps     256.1 ps     82.7 ps
``rd_last``, SS                    796.7 ps     156.4 ps     70.5 ps
``rd_valid``, SS                   516.5 ps     139.8 ps     21.3 ps
``scan_in``, SS                    818.9 ps     182.9 ps     21.4 ps
read and scan pins over 320 ps     372          1            0
``ring_clk`` pins, TT              92.5 ps      93.0 ps      21.5 ps
``clk`` pins, TT                   29.3 ps      29.6 ps      29.1 ps
``rd_data``, global routes, SS     not run      363.5 ps     169.2 ps
``ring_clk``, global routes, TT    not run      101.2 ps     22.0 ps
global route wire, overflow        not run      480,487 um,  555,088 um,
                                                0            0
tree stage WNS / TNS               +13.0 / 0    -6.4 / -11.4 +10.4 / 0
tree stage WHS                     +4.4 ps      +8.5 ps      +6.7 ps
hold buffers at the tree stage     3,068        2,960        3,105
standard cells after the tree      27,477       27,907       28,621
read-data pin setup, SS            not run      +20.3 ps     +524.1 ps
read-data pin hold, FF             not run      +58.2 ps     +110.1 ps
================================== ============ ============ ============

The run 14/15 column comes from the stage databases of the flow before
the limit (the extracted final database gave 83.5 ps on ``ring_clk``).
The tree stage's WNS, TNS and WHS are from its own report, at SS and FF
together.
With the plan, global placement took 186 s against 154 s, and the tree
stage 328 s against 445 s, on a shared machine. Legalization moved the
planned buffers by 2.7 um at most. The worst setup path at the tree stage
is still ``axi_rready`` into the partitions (+11.1 ps at SS, -3.8 ps in the
baseline).

The design figures failed as they must. ``make figures-fails-top``, on the
final top with its ``ring_clk`` drivers swapped to INVxp33, gave
``TT: FAIL: 8 partition clock pins over 60 ps, worst u_port1/ring_clk
378.7 ps``. The unchanged final top fails too, with 4 pins over 60 ps and
83.5 ps worst, and with only SS run it fails on ``partition clock pins not
judged, no TT session``. On the tree stage with the plan, placement wires
gave 21.1 to 21.5 ps on every ``ring_clk`` pin. ``make figures-fails``
still fails on the SLVT share. The port's figures pass, and their clock
insertion figures rose once the SPEF was read (SS mean 241.2 to
320.9 ps).

With the release moved to the tree stage, the plan was run once more
through global placement and the tree on the 32 um spine of record 11
(run 16's top floorplan, run 10's partition views, the scan order before
commit f2769ed). It printed::

    CTS 872 repeater nets of the placement plan released to repair
    CTS rd_data  worst transition 122.1 ps at u_port2/rd_data[20], 0 of 1024 pins over 320 ps
    CTS scan_in  worst transition 22.4 ps at u_port2/scan_in[0], 0 of 112 pins over 320 ps

and the tree stage read WNS +15.2 ps and WHS +8.7 ps.

Left open: nothing was routed or signed off with the plan in these trials,
and ``figures-top`` fails on run 15's final top. The global-route wire grew
by 15% (usage 12.6% to 14.7% of the tracks). The clock insertion figures
in earlier records were timed on pin loads alone.

Scan chains by clock gate and leaf
----------------------------------

We ran the top's tree and global-route stages at four threads on copies of
run 13's placement, which runs 14 and 15 also used, with the flow of commit
f2769ed and the current top SDC. Every column of the table below comes from
that placement and flow, and only the scan order differs.

Cause
~~~~~

We counted the hold buffers of run 14 by the endpoint each one serves
(``make hold-causes``). Of the tree stage's 3,068 buffers, 2,448 sat on SI
pins, and 2,351 of those sat on a step between two clock gates. The
``u_write_data`` chains (118 to 123) each stepped about 300 times between
the entry gates, because the nearest-neighbour walk ignored the clock. On
global routes 1,113 of the 1,140 buffers were on SI pins (721 at a gate step
and 385 at a step between leaves of one gate). The ECO's 753 buffers are
another matter. 726 of them sit on partition AXI inputs.

Change
~~~~~~

* ``flow/scan_stitch.tcl`` now walks each chain one clock gate group at a
  time. It takes the group that holds the nearest flop, and the chain plan,
  the domain check and the choice of the last flop are unchanged. Each chain
  now hops once into each group, so the 13 top chains make 38 gate hops
  instead of 2,135. The chain table keeps its format.
* ``flow/mcfe_top/scan_restitch.tcl`` stitches the chains again once the
  tree is built, before repair. Within each gate the flops of a leaf net now
  sit together, and the first and last flops stay in place. The top's clock
  plan sources it at the end of ``clock_plan_after_tree``. The trial ran it
  from a copy of ``flow/clock_tree.tcl`` with the same line right after
  that call.

================================ ============= ============= ==============
top, func, SS and FF             old order     by gate       by gate, then
                                                             by leaf
================================ ============= ============= ==============
gate hops, 13 chains             2,135         38            38
leaf hops after the tree         896           1,655         583
chain length, pin to pin         23.9 mm       32.5 mm       35.4 mm
tree: endpoints under repair     1,943         292           223
tree: hold buffers (on SI)       3,068 (2,448) 771 (146)     695 (65)
tree: WNS / WHS                  +10.7 / +4.4  +10.8 / +2.7  +13.1 / +3.1
standard cells after the tree    27,821        25,534        25,459
global route: endpoints          1,155         704           256
global route: buffers (on SI)    1,164 (1,131) 709 (677)     260 (223)
global route: WNS / WHS          -10.8 / +2.8  -5.8 / +3.2   +4.7 / +11.3
global wirelength, overflow      483.4 mm, 0   490.9 mm, 0   493.8 mm, 0
tree / global route stage        271 / 413 s   343 / 632 s   221 / 272 s
================================ ============= ============= ==============

Slacks are in ps. Run times vary with other jobs on the machine. The old
order gives run 14's 3,068 tree buffers exactly, and 1,164 on global routes
against run 14's 1,140. Its cell count and WNS differ from run 14's because
the current SDC holds the top to 320 ps of slew. A second tree run of the
gate order gave the same 771 buffers. The price is scan wire, 11.5 mm more
over the 13 chains and 2.2% more global wirelength. The partition's chains
grow in the same way.

Hold margin on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margin stays at 15 ps. Between run 14's global routes and its extracted
wires, 1,996 of the 2,016 AXI inputs lost more than 10 ps (median 26 ps,
worst 42 ps), and so did 929 other partition inputs. Only 16 of the 5,035
scan paths and 114 of the 5,022 register D pins lost as much. A margin that
covered the inputs would also take in the scan paths, because their QN to
SI hold slack is 15 to 25 ps even on one leaf net. With the gate order, a
25 ps margin put 5,020 endpoints under repair and had not finished after
19 minutes, so we stopped it. With the leaf order, the global routes after
repair to 15 ps left these endpoints under each margin:

================= ===== ===== ===== ===== =====
endpoint          15 ps 20 ps 25 ps 30 ps 40 ps
================= ===== ===== ===== ===== =====
SI                23    3,085 4,393 4,858 4,972
register D        12    75    232   533   1,299
AXI input         0     0     0     4     329
partition input   0     9     16    18    27
================= ===== ===== ===== ===== =====

Of the 4,393 SI pins under 25 ps, 4,037 are on the same leaf net as the flop
before them. The margin that routing calls for therefore belongs on the
partition inputs alone, or on their clock arrival, not on every endpoint.

Partition chains
~~~~~~~~~~~~~~~~

The partition uses the same stitch script. On its placement of 20 December
it ran in 40 s, and its 14 chains now make 116 gate hops instead of 1,442.
Its tree stage then added 1,028 hold buffers (219 on SI) where the build had
added 2,317 (1,487). WNS read +12.6 ps and WHS +8.0 ps, against +14.1 and
+8.7 ps. Its chains grew from 13.3 to 19.4 mm. That comparison is against
the build's own tree database, not against a rerun in the same flow.

Not done
~~~~~~~~

Detailed routing, the ECO, sign-off and the gate-level scan shift check have
not run on the new chains in these trials. A 25 ps margin was not run with the leaf order, only
counted. The tree's largest cause is now register D, with 550 buffers in
``u_read_data`` (worst ``in_tag[0]`` at -48 ps before repair). The loss of
hold on partition inputs after detailed routing is still open.
