Outline at 54% and rows at the macros
=====================================

Run 16 is a set of trials of the new outline, each taken to global route
and stopped there. Run 17 builds the partition at that outline with the R
and B slices of commit 343e1c5, from the flow of commit f2769ed to detailed
route and of commit 0da08e0 from its ECO on (the commits between change
no input of the earlier stages).

Cause
-----

Run 14 finished the partition at 50.7% on 133.27 x 97.20 um (12,954 um2).
The floorplan had sized the core with a growth guess of 1.15 on the scan
netlist's cell area and 170 um2 of hold buffers on top, where the finished
partition grew by 1.123 with its hold buffers in. The floorplan check let
that pass, since it allowed 3 points below 54% for rounding.

The top kept the first full pass's spine (40 um), channels (12 um) and
north and south strips (10 um). In run 15 the spine carried 37% of its M3
tracks, 24% of M5 and 6% of M7 (``make spine-usage``), and its cells took
21% of its area. The six channels held 11 um2 of cells between them and
the north strip 41 um2.

Fix
---

* **Partition outline** (``flow/mcfe_port/floorplan.tcl``). The planned
  area is the scan netlist's cell area times a growth measured on a
  partition routed at the new outline, plus the macros. Taps follow the
  core, so their share comes off the 54% target. The height is rounded to
  whole rows and M4 tracks (2.16 um on the die) first, and the width takes
  the rest, so rounding costs at most one 0.432 um column, 0.34% of the
  utilization.
* **Floorplan check** (``flow/check_floorplan.py``). The estimate of the
  finished utilization scales the placed cell area by the measured 1.089
  and must lie between 53.6% and 54.2%: one column of rounding below, and
  0.2 points above for the difference between the placed and synthesized
  growths. On run 14's placed partition it fails::

      FAIL  utilization with tree, repair and hold buffers 49.8%, target 54% -0.4/+0.2

  (50.7% before the growth was measured again at the new outline.)
* **Top outline** (``flow/mcfe_top/settings.tcl``). Spine 32 um, channels
  6.48 um, north strip 6.48 um, south strip 10 um (the DRAM port buffers and
  the read-data input registers, 202 um2 in run 15), AXI strips 8 um as
  before (5 um overflowed in run 9).
* **Rows at the macros** (``flow/mcfe_port/power_grid.tcl``,
  ``flow/mcfe_top/power_grid.tcl``). ``cut_rows`` with the 2 um halo now
  runs before the grid, so the M1 and M2 rails stop at each macro's halo.
  On the floorplan databases, 1,446 rail shapes crossed a macro in run 10's
  partition and none in run 16's. The cut-back stage on the routed
  database (``5_4_rails``, ``flow/trim_rails.tcl``) is gone, and the routed
  reports, route check and ECO read the routed database.

Trials (run 16)
---------------

The first partition trial kept the growth of runs 10 and 14 (1.1234) and
the RTL of the freeze. Its core came out at 130.03 x 91.80 um (die
131.11 x 92.88 um, 12,178 um2) with 53.94% planned. Through the tree and
global route it grew by only 1.097 from the scan netlist (4,613.4 um2 of
cells at global route, against 4,725.2 um2 in run 10), so it would have
finished at 53.0%. With the slices' 32 um2 of synthesized area on top, the
same sizing gave a 12,258 um2 die, over the 12,200 um2 goal. The growth and
tap share (0.66%) are now taken from this trial.

The top trial put run 10's routed partitions (133.27 x 97.20 um) into the
new top settings, which gave a 315.36 x 425.52 um die (0.1342 mm2). A
first attempt with the placed partition's early views stopped at the tree
(AXI input hold read -1591 ps against views without a clock tree), so the
routed views were used.

============================ ================= ================= =============
stage (own STA, func)        partition run 10  partition run 16  top run 16
============================ ================= ================= =============
die                          133.27 x 97.20    131.11 x 92.88    315.36 x
                                                                 425.52
placement, SS                not kept          WNS +7.2 ps       WNS +52.6 ps,
                                                                 WHS +38.9 ps
tree, SS / FF                not kept          WNS +13.3 ps,     WNS +11.6 ps,
                                               WHS +9.1 ps       WHS +7.7 ps
global route overflow        0                 0                 0
global route                 WNS +4.6 ps,      WNS +0.8 ps,      WNS +2.0 ps,
                             WHS +10.0 ps      WHS +12.1 ps      WHS +10.2 ps
worst setup path             selector to       selector to       ``axi_rready``
                             ``raddr_in``      ``raddr_in[0]``   into
                                                                 ``u_port7``
global route usage           M2 44%, M3 39%    M2 44%, M3 39%    M3 28%, M5
                                                                 22%, M7 6%
============================ ================= ================= =============

The partition trial's scan stitching was the working copy of the
by-clock-gate order that commit f2769ed then made, and the top trial's
the order before it. Neither trial went to detailed routing.

Partition at the new outline (run 17)
-------------------------------------

The floorplan printed::

    FLOORPLAN cell area 4238 um2, macros 1639 um2, planned 6288 um2 before
    taps, core 128.736 x 91.800 um, aspect 1.40, planned utilization 53.87%

That is a die of 129.816 x 92.88 um, 12,057 um2 against the goal of at most
12,200 um2. The floorplan check passed 75 of 75, with 53.8% estimated at
placement.

============================ =====================
stage (own STA)              run 17
============================ =====================
placement, func SS           WNS +22.2 ps
global route                 WNS +5.2 ps, WHS +11.9 ps, overflow 0
detailed route               5 rounds to 0 violations, 60 min
routed, func SS              WNS -2.2 ps (selector to ``raddr_in[1]``)
routed, func FF              WHS +10.8 ps
============================ =====================

Detailed routing::

    Number of violations = 11855.
    Number of violations = 1794.
    Number of violations = 1329.
    Number of violations = 75.
    Number of violations = 0.

Sign-off of the partition (run 17)
----------------------------------

The first sign-off of this layout in ``make signoff`` failed on one item
alone: the pending row for ``die_area_um2`` stood with nothing failing
under it. With the row removed (commit d68bfd2), the partition's sign-off
ran again on the same layout::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================ ===================== =====================
figure (sign-off)                run 14                run 17
================================ ===================== =====================
die                              133.27 x 97.20 um,    129.82 x 92.88 um,
                                 12,954 um2            12,057 um2
utilization                      50.7%                 53.8%
cell area                        4,725 um2             4,640 um2
setup, func SS                   +3.9 ps               +1.1 ps
hold, func FF                    +9.3 ps (shift FF)    +10.8 ps
IR drop                          0.17%                 0.19%
power, workload                  not kept              15.1 mW
wire length                      not kept              240,178 um
================================ ===================== =====================

Setup is met by 1.1 ps, on the selector's path to the command queue's
``raddr_in``, after the ECO's 12 LVT swaps (our own timing read -2.2 ps
before them and +1.1 ps after).

What was not checked
--------------------

The top at the new outline with the new partition is in record 14. The
growth measured in run 16 rests on one trial with the freeze's RTL; run 17
finished at 53.8%, within the 53 to 55% that the sizing aims for.
