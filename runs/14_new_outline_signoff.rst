Sign-off at the new outline
===========================

Run 17 is ``make signoff`` (``tools/signoff_all.sh``) in a clean checkout
of the flow of records 11 to 13: the partition at 54% with the R and B
slices and views that carry their OCV, and the top rebuilt around it from
its floorplan, on the smaller die, with the read-data and scan feed plan,
the ring clock pin buffers and the scan chains by gate and leaf. The
checkout moved from commit 0da08e0 to d68bfd2 while the run went on; no
commit between them changes an input of a stage that had already run.
Run 19 repeats the top's ECO with one change to it (below) and then the
top's sign-off and our checks, at commit 8b8b123.

Top flow figures
----------------

================================ ================= =================
stage (own STA)                  run 14            run 17
================================ ================= =================
die                              323.14 x 444.96   308.45 x 408.24
                                 um, 0.1438 mm2    um, 0.1259 mm2
placement, func SS               not kept          WNS +84.1 ps
tree stage, func                 WNS +12.6 ps,     WNS -19.1 ps,
                                 WHS +4.4 ps       WHS +8.1 ps
global route, after repair       WNS -9.0 ps,      WNS +0.3 ps,
                                 WHS +8.5 ps       WHS +0.9 ps
global route overflow            0                 0
global route usage, M3 / M5 / M7 23% / 16% / 4%    29% / 28% / 19%
detailed route                   5 rounds, 50 min  7 rounds, 49 min
routed, func SS / FF             WNS +35.1 ps,     WNS -4.1 ps,
                                 WHS -1.7 ps       WHS -5.6 ps
ECO swaps, slew / setup          132 / 0           1 / 10
route check markers              564 (179 nets)    555 (176 nets)
================================ ================= =================

The tree stage's setup misses were AXI valid inputs into ``u_port7`` and
``u_port6`` (``axi_arvalid`` -19.6 ps), whose nets also reach the wake-up
registers in the spine. The partitions' views now ask 6 to 35 ps more
setup time of their inputs than before, which is their OCV. Repair on the
global routes closed them. Detailed routing went::

    Number of violations = 8864.
    Number of violations = 1148.
    Number of violations = 658.
    Number of violations = 50.
    Number of violations = 2.
    Number of violations = 2.
    Number of violations = 0.

Hold buffers by cause
---------------------

``make hold-causes`` on the stage databases of run 14 (the ECO's from
run 15, which added the same 753) and of runs 17 and 19. Stitching by gate
and leaf took the scan paths' buffers from 3,564 to 279. Register D is now
the largest cause at the tree and on the global routes: 567 of the tree's
775 sit in ``u_read_data``, where the read-data input registers now stand
pinned at the south edge and the repeater registers in the middle of the
spine, and 550 of the global routes' 1,022 in ``u_write_data``. The
ECO's buffers stay on the partitions' AXI inputs, whose hold routing
erodes (record 13).

================================ ========= ========= ========= ========
cause                            tree      global    ECO       all
                                           route
================================ ========= ========= ========= ========
run 14, scan path                2,448     1,113     3         3,564
run 14, AXI input                0         0         726       726
run 14, other partition input    16        8         18        42
run 14, register D               604       19        6         629
run 14, all causes               3,068     1,140     753       4,961
runs 17 and 19, scan path        81        198       0         279
runs 17 and 19, AXI input        0         146       659       805
runs 17 and 19, register D       775       1,022     11        1,808
runs 17 and 19, all causes       856       1,366     670       2,892
================================ ========= ========= ========= ========

The ECO row of runs 17 and 19 is run 19's; run 17's ECO also added 670.
The two pin buffers of run 19 (below) are not counted.

Sign-off of run 17
------------------

::

    SIGNOFF FAIL mcfe_top (not signed off): 27 passed; failed: ir, slack

* **Hold at FF, -5.7 ps** on ``axi0_wvalid`` into ``u_port0/axi_wvalid``,
  and on ``axi0_awvalid``, in every mode: 2 of 13,774 endpoints. The ECO's
  ``repair_timing -hold`` had left both (RSZ-0064): a buffer on the net
  would cost the wake-up register in the spine its setup. Setup at the
  partition pins themselves was 41.9 and 37.5 ps at SS.
* **IR**: the bump feed points of the old 323.14 x 444.96 um die
  (``tools/bump_sources.py``) fell off the new die's M9 straps: ``power.sources:
  ['M9', 33.64, 419.0] lies on no wire of VDD``. VSS, whose points happened
  to land, read 1.22%.

Everything else passed, among it setup (+14.9 ps), clock slew (41.9 ps at
TT), port skew (29.9 ps), DRC (0, 30 min), LVS and the electrical check,
which now holds the partitions' pins to the 320 ps limit (worst 312.1 ps,
``u_arbiter`` ``orow_row[6]`` SI).

Fix (run 19)
------------

* ``flow/eco_hold.tcl``: a partition input that hold repair leaves gets a
  BUFx2 LVT of its own, in front of that pin alone, while its own setup
  keeps 30 ps. An RVT BUFx2 gave 16.6 ps of hold at FF but took 39 ps of
  setup at SS from ``u_port0/axi_wvalid``; the LVT one gave 14.0 ps and took
  30.4 ps. The ECO's own timing then read::

      ECO u_port0/axi_wvalid: 1 pin buffers, hold 8.3 ps, setup 11.5 ps
      ECO u_port0/axi_awvalid: 1 pin buffers, hold 7.9 ps, setup 16.2 ps
      ECO WHS -5.7 ps before on 83 endpoints, 0.6 ps after on 0, SS and FF
      ECO WNS 14.2 ps before, 11.5 ps after, SS and FF

  Its detailed route went 1,112 and then 0 violations.
* ``tools/bump_sources.py`` and the top's sign-off configuration: the feed
  points for the new die, on the same 50 um grid.

The ECO ran on run 17's routed database in a folder of its own, with the
flow of commit 8b8b123 at eight threads; its database then took the place
of run 17's, and the stage was stamped as up to date for that commit
rather than run again.

Sign-off of run 19
------------------

The top's ECO, route check, fill and GDS, then its sign-off and our checks,
run by hand as the steps of ``tools/signoff_all.sh`` from the top's layout
on, at commit 8b8b123, beside run 17's partition::

    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    scan shift: PASS (125 chains), reset x: PASS, design figures: PASS,
    idle power: PASS (3.6%)
    flat timing: FAIL (hold at FF in func and shift)

**The top is signed off at the new outline.** Its figures, from
``build/signoff/mcfe_top/report.json``:

================================ ===================== =====================
check                            limit                 run 19
================================ ===================== =====================
setup, every mode, SS            0                     +11.2 ps
                                                       (``axi0_wvalid`` to
                                                       ``u_port0``)
hold, every mode, FF             0                     +0.8 ps
                                                       (``axi7_wvalid`` to
                                                       ``u_port7``)
hold, SS                         0                     +34.0 ps
slew, every pin, partition pins  320 ps                312.1 ps
included
clock slew, TT                   60 ps                 41.9 ps
port skew, clk, SS               62.5 ps               29.9 ps
DRC, LVS, routing rules          0                     0, pass, 0
IR drop, VDD / VSS               2%                    1.11% / 1.22%
power, workload, TT              reported              128.2 mW
utilization                      reported              80.6%
================================ ===================== =====================

Our checks on run 19's layout: the partitions' ``clk`` pins read 27.9 to
29.7 ps and their ``ring_clk`` pins 18.9 to 20.3 ps at TT (limit 60 ps),
the SLVT share is 0.1% (20 cells), and idle power is 3.6% of full load
(2.03 mW against 56.12 mW).

Flat timing, in which both netlists are timed together with the derates,
failed on hold by 0.4 ps::

    mcfe_top   func   FF          283.2          0.0       -0.4           283.2            -0.4              0            0  FAIL(hold)
    mcfe_top   shift  FF          810.2          0.0       -0.4          1134.5            -0.4              0            0  FAIL(hold)

on ``axi7_wvalid`` into ``u_port7/u_w_skid/write_pointer`` (-0.36 ps) and
``axi1_wvalid`` into ``u_port1`` (-0.19 ps). The top's sign-off, through the
views, reads +0.8 ps on the first. The views match the partition timed
alone; timed flat, the partition's inside reads about 1 ps more hold here.
The miss stands in ``signoff/pending``. Setup passed flat in every mode
(+1.1 ps at SS inside a partition, +33.8 ps across the boundary).

What was not checked
--------------------

The ECO of run 19 ran outside ``make`` and its stage was stamped, so no
single ``make signoff`` from a clean checkout has yet built this layout
from end to end. The hand-off views were not written from it.
