Top closure pass
================

Run 13: ``make signoff`` at commit c127883, which found the partition's
layout up to date (run 10's) and the top's freshly built by ``make
final-top`` from the power grid on, eight threads.

What run 12 asked for
---------------------

Run 12 (record 08) missed setup, port skew, clock slew, hold and the top's
VDD drop. Three of those had one cause: the placer had put
``u_clock_control``'s 24 AXI valid registers (``arvalid_q``, ``awvalid_q``,
``wvalid_q``, one of each a port) into the 8 um outer strips beside their
input pins, 140 um across the partitions from the clock tree in the spine.
Their clock came up to 84 ps after the mean of the port registers, hold
repair then strung 14 buffers between each ``arvalid`` pin and its
register, and those chains broke setup by 19.8 ps.

Changes, each in the flow of this run:

* ``flow/mcfe_top/place_plan.tcl`` pins the 24 registers in the spine,
  level with their partition's ``clk`` pin, while global placement runs,
  and releases them to the legalizer after it. Their inputs now cross to
  them through the channels.
* M8 and M9 pairs every 12.5 um at 1.8 um, against every 25 um at 1.6 um
  (``flow/mcfe_top/power_grid.tcl``). Sign-off counts 0.4 ohm a square on
  both, so the straps carried most of the 15.6 mV. The strap centres under
  the bumps stay where they were, and ``tools/bump_sources.py`` now writes
  the centres that the grid stage drew (0.1 um west of its old figures).
* Clock nets over 80 um are buffered right after the tree is built, before
  the trunk (``repair_clock_nets -max_wire_length 80``): 14 nets, 18
  buffers. The first try ran it after the trunk. It split the root net, so
  the register tree's delay loop delayed the trunk too, and the partitions'
  ``clk`` pins came out at 682 to 810 ps at FF with AXI input hold at
  -297 ps. That run was stopped at the tree, and the loop now stops the
  stage when hold stays negative.
* Slew is repaired to a 20% margin on global routes (79 pins, 57 buffers).
* Hold on global routes: a 40 ps margin put 7,428 endpoints under repair
  and 20 ps put 4,085; neither had finished one round after 20 minutes,
  since each buffer retimes the design on global-route parasitics. Both
  runs were stopped and the margin stays at 15 ps (1,190 endpoints, 1,203
  buffers).

Flow figures
------------

================================ ================= =================
stage (own STA)                  run 11            run 13
================================ ================= =================
partition ``clk`` pins, FF       205 to 215 ps     196 to 206 ps
AXI input hold at the tree, FF   +21 to +31 ps     +21 to +32 ps
standard cells after the tree    27,607            27,561
hold buffers, tree / global      3,196 / not kept  3,152 / 1,203
route
global route overflow            0                 0
detailed route                   5 rounds, 46 min  5 rounds, 51 min
routed setup, func SS            -22.5 ps          +27.4 ps
routed hold, func FF             -2.8 ps           -9.0 ps
ECO slew swaps                   138               131
================================ ================= =================

Run 12 read +2.9 ps and -21.0 ps on the same routed report.

Detailed routing::

    Number of violations = 7774.
    Number of violations = 936.
    Number of violations = 317.
    Number of violations = 9.
    Number of violations = 0.

The routed hold misses are now on AXI inputs into the partitions
(``u_port1/axi_rready`` -9.0 ps, ``axi_wdata`` bits of ``u_port1``), not on
``u_clock_control``: the registers' clocks moved after routing by more than
the 20 ps margin that the tree's delay settings keep at FF. The ECO found no
setup path to mend and, swapping in place only, cannot add hold buffers.
Pins still over 320 ps after it are all partition inputs, which the views
leave unlimited: 394 ``rd_data``, ``rd_slot`` and ``orow`` pins on swapped
nets, and 53 ``scan_in`` pins.

The spine's routed wire (``make spine-usage``) uses 37.3% of the M3 tracks,
24.5% of M5 and 6.3% of M7.

Hold ECO
--------

``flow/eco_hold.tcl``, sourced at the end of the ECO stage from commit
c55b591 on, adds hold buffers on the routed database when hold still
misses after the swaps: ``repair_timing -hold`` to a 10 ps margin with
``scan_en`` freed as in repair, the new buffers legalized with every other
cell locked, the changed nets' wires destroyed, incremental global route
and detailed route. It stops the stage on any routing violation, any
unrouted net, or worse setup.

It has not yet run inside a build. On a copy of run 12's routed database, in
a session of its own at four threads, it added 41 BUFx2 cells, and fresh
extraction then read hold at FF +1.7 ps (from -20.9 ps, 7 endpoints), hold at
SS +21.6 ps and setup unchanged; detailed routing went 41, 1, 1, 0
violations. 34,037 of the 34,133 untouched nets kept identical wiring; the
95 clock nets kept their shapes but lost their taper marks, since their
spacing rule is taken off while the router runs (with it on, the router
read some 330 false violations between their tapered pin wires and the
rails, which two rounds did not clear), and one net beside a new buffer
moved. It took 43 minutes, 37 of them in detailed routing, whose first two
rounds visit the whole block however few nets changed.

The same probe found that the routed reports' SPEF, which the ECO reads, is
extracted from the database before the rails are cut back at the macros: it
carries 8 fF more on ``clknet_3_1_0_clk_regs`` than a fresh extraction of
the database that goes on. On that SPEF run 12's ECO read +2.9 ps of setup,
where a fresh extraction of the cut-back database read -19.8 ps, as
sign-off did. The routed reports should time the cut-back database; that is
not yet changed.

Sign-off
--------

``make signoff`` (``tools/signoff_all.sh``) ran from 11:23 to 13:03, with
the partition's sign-off beside the top's layout step and our gate-level
checks beside the top's sign-off. Ten steps passed and two failed::

    signoff: signoff_port passed in 1413 s
        SIGNOFF PASS mcfe_port: 27 passed
    signoff: signoff_top FAILED
        SIGNOFF FAIL mcfe_top (not signed off): 24 passed; failed: routing,
        ir, slack, clocks, electrical
    scan shift: PASS (14 and 125 chains), reset x: PASS (23 and 73 outputs),
    design figures: PASS (both levels), idle power: PASS (3.8%)
    flat timing: FAIL (hold in all six sessions)

At the top, DRC passed (0 violations, 60 minutes), and so did LVS, grid,
setup in every mode (+27.6 ps at SS), port skew (50.5 ps, against 62.5), slew
and IR (VDD 1.02%, VSS 0.96%). The electrical and IR checks, and part of
slack and clocks, failed only on ``signoff/pending`` rows that nothing failed
under any more (setup, slew, port skew, IR drop); those rows are removed.
The real misses:

* hold: -9.0 ps at FF on 127 endpoints, AXI inputs into the partitions
  (worst ``axi1_rready`` to ``u_port1/axi_rready``), in every mode, and
  -4.9 ps at SS on 3 ``u_write_data`` chain registers;
* clock slew: 7 register clock pins at up to 65.7 ps at TT
  (``u_read_data/rd_valid[3]``). Their leaf nets stretch along the 40 um
  spine: ``clknet_leaf_28_clk_regs`` reaches from y = 36 to 154 um. The
  80 um limit of ``repair_clock_nets`` applies to each branch from the
  driver (62 and 56 um here), not to the net;
* routing: one M4 corner spacing fault between ``net9052`` and
  ``u_write_data/net8817`` at (158.553, 72.900) um, where our detailed
  route had reported none.

Flat timing of both levels on sign-off's netlists and parasitics: setup
+3.9 ps at SS (inside a partition), hold -6.5 ps at FF across the partition
boundary in func and shift (-3.8 ps in mbist) and -4.9 ps at SS.

For the next pass: a wider AXI input hold margin in the tree's delay
settings (20 ps at FF before routing was not enough), the hold ECO in the
build, tighter leaf clusters or a per-net length limit for the clock, and
the routed reports timed on the cut-back database.
