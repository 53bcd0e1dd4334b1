Top sign-off pass
=================

Run 14: the top rebuilt from its clock tree on, at eight threads: ``make
route-top`` with the flow of commit acc0742, then ``make final-top`` at
commit 1608427, which found the tree and the routes up to date and ran the
routed reports, route check, ECO and GDS. ``make signoff`` at commit a8feb3a
(which changes only ``signoff/pending``) then found both levels' layouts up
to date. The partition is run 10's layout.

What run 13 asked for
---------------------

Run 13 (record 09) missed hold, clock slew and one routing rule at the top.

Changes, each in the flow of this run:

* **Far clock sinks** (``flow/mcfe_top/clock_plan.tcl``). The tree builder
  stops splitting a branch once it holds 15 sinks or fewer, however far
  apart they lie: in run 13 one leaf buffer drove 7 registers from y = 36
  to 154 um up the spine. Right after the tree is built, every sink pin
  more than 45 um from its leaf buffer now moves to the nearest leaf of the
  same tree and depth whose buffer is within 45 um. Leaves of one tree and
  depth are balanced to the same arrival; the register tree ends at
  ``clkbuf_regs_*``, so no register moves onto the macro and clock gate
  tree. 35 sinks moved and 3 were left (two clock gates and one
  ``u_arbiter`` register with no such leaf in reach). A first try without
  the depth rule moved a clock gate onto a net one level up the tree; it
  stopped on an estimator error before that mattered, and the depth rule
  came in before the run.
* **Route check** (``flow/route_check.tcl``, stage ``5_4_check``). The
  router's checker runs over the whole routed top, with the rails cut back,
  and its markers go to the ECO, which destroys the wires of every signal
  net they name and routes them again beside the hold buffers. The same
  checker found run 13's M4 corner spacing fault in run 13's routed
  database straight after detailed routing, whose last round had reported
  none. It also reports markers at its own region edges that sign-off's
  run of it leaves out as false; their nets are routed again too. The
  stage judges nothing. It runs on the ECO's result as well
  (``5_5_check``), for the record.
* **Hold ECO in the build** (``flow/eco_hold.tcl``, from commit c55b591).
* The routed reports, whose SPEF the ECO reads, now time the database with
  the rails cut back (``5_4_rails.odb``). The partition's ECO, rerun on its
  new SPEF, gave the same database, so its views did not change.

A trial of the new ECO on a copy of run 13's routed top, at four threads,
added 1,229 hold buffers (run 13's routes had taken more than 10 ps from
1,177 endpoints) and routed them and the 184 nets of 577 markers to 0
violations in four rounds. Its session then ran the checker over the whole
block and grew to 31 GB, and the machine stopped it before it wrote its
database; that check now runs in a stage of its own.

Flow figures
------------

================================ ================= =================
stage (own STA)                  run 13            run 14
================================ ================= =================
far clock sinks moved            none              35 (3 left)
partition ``clk`` pins, FF       196 to 206 ps     196 to 206 ps
AXI input hold at the tree, FF   +21 to +32 ps     +21 to +32 ps
tree stage, func                 not kept          WNS +12.6 ps SS,
                                                   WHS +4.4 ps
global route, after repair       WNS -9.8 ps,      WNS -9.0 ps,
                                 WHS +9.7 ps       WHS +8.5 ps
global route overflow            0                 0
detailed route                   5 rounds, 51 min  5 rounds, 50 min
routed setup, func SS            +27.4 ps          +35.1 ps
routed hold, func FF             -9.0 ps           -1.7 ps
ECO slew swaps                   131               132
route check markers              not run           564 (179 nets)
ECO hold buffers                 not run           753
ECO detailed route               not run           4 rounds, 0
                                                   violations
ECO stage                        1 min             23 min
route check after the ECO        not run           336 markers
================================ ================= =================

Detailed routing::

    Number of violations = 7695.
    Number of violations = 794.
    Number of violations = 294.
    Number of violations = 9.
    Number of violations = 0.

The ECO read WHS -2.3 ps on 20 endpoints before and +1.6 ps after, and WNS
+35.1 ps before and +20.9 ps after, on the routed SPEF for every untouched
net and pin loads only on the 1,506 nets it made or changed. Its detailed
route went 1,071, 80, 67 and 0 violations.

On the routed database before the ECO, with the routed SPEF and the
typical corner, no register clock pin read over 55 ps of clock slew. The
partitions' ``ring_clk`` pins read up to 83.5 ps (``u_port0``); sign-off's
clock slew check counts register clock pins only, and the partition's view
gives that pin no limit.

Sign-off
--------

``make signoff`` (``tools/signoff_all.sh``) ran from 15:55 to 17:11 with
both levels' layouts up to date. Eleven steps passed and one failed::

    signoff: signoff_port passed in 1203 s
        SIGNOFF PASS mcfe_port: 27 passed
    signoff: signoff_top passed in 2729 s
        SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    scan shift: PASS (14 and 125 chains), reset x: PASS (23 and 73 outputs),
    design figures: PASS (both levels), idle power: PASS (3.7%)
    flat timing: FAIL (setup at SS in func and mbist)

**Both levels are signed off.** The top's figures, from
``build/signoff/mcfe_top/report.json``:

================================ ===================== =====================
check                            limit                 run 14
================================ ===================== =====================
setup, every mode, SS            0                     +26.3 ps
                                                       (``axi6_rready`` to
                                                       ``u_port6/axi_rready``)
hold, every mode, FF             0                     +0.3 ps
                                                       (``axi7_rready`` to
                                                       ``u_port7/axi_rready``)
hold, SS                         0                     +12.0 ps
clock slew, TT                   60 ps                 34.2 ps
port skew, clk, SS               62.5 ps               49.0 ps
routing rules                    no marker             0
DRC                              0                     0 (45 min)
IR drop, VDD / VSS               2%                    1.02% / 0.96%
power, workload, TT              reported              127.5 mW
utilization                      reported              75.6%
================================ ===================== =====================

Hold at FF is met by 0.3 ps, on an AXI ``rready`` input with no hold
buffer. The ECO's repair to a 10 ps margin ended at +1.6 ps on that same
endpoint by its own timing (RSZ-0064, unable to repair all hold checks
within margin), and on ``rready`` the window between hold and setup is
narrow (below).

Our checks on sign-off's output: idle power 3.7% (2.08 mW idle against
55.41 mW under load). Flat timing of both levels on sign-off's netlists and
parasitics met hold in all six sessions (+2.2 ps at FF, +9.7 ps at SS), and
setup in shift, but missed setup at SS in func and mbist by 2.6 ps (TNS
-13.3 ps), on ``u_port6/u_read_buffer/stage_data`` registers from
``axi6_rready``. That path enters the partition, where ``rready`` reaches
the R output registers' enables through a 50-load buffer, and the top's
hold ECO put a 31 ps buffer (``hold13382``) on ``axi6_rready`` ahead of the
port buffer. The top with the partition's views reads +26.3 ps on the same
input, so the view and the flat netlist differ by about 29 ps on this arc.
Read from the two reports: the slow view's setup arc on ``axi_rready``
(falling) is 139.2 ps from the partition's ``clk`` pin; the flat path takes
433.7 ps from the pin to the register's D, 19.4 ps of setup, and its
capture clock reaches the register 605.1 ps after the source, where the top
with the view has ``u_port6/clk`` at 324.3 ps, which leaves about 281 ps
inside the partition. That makes about 172 ps against the view's 139 ps.
A session of the routed partition alone, at SS with its view's SPEF and
SDC, then reported the same path from ``axi_rready``: 429.0 ps of data to
the D pin under the 5% late derate, the capture clock at 274.4 ps under
the 5% early derate, and 19.4 ps of setup, which make 174.0 ps. Without
the derates the same figures give 429.0 / 1.05 + 19.4 - 274.4 / 0.95 =
139.2 ps, the view's value to the tenth. So ``write_timing_model`` leaves
the SDC's timing derates out of the view's check arcs, and each view's
setup and hold times on the partition's inputs lack the specification's
5% OCV inside the partition: 35 ps on this arc. Flat timing applies it,
which is what it found. Run 13's flat setup was +3.9 ps, with no hold
buffer on that input.

For the next pass: views that carry the internal OCV on their input
checks (or a top-level allowance for it, sized per arc), and the hold ECO
kept off inputs whose flat setup is that close; the
partitions' inputs still have no slew limit at the top (``rd_data`` and
``scan_in`` nets up to about 1.5 ns at the far end, which sign-off does not
judge), and their ``ring_clk`` pins read up to 83.5 ps of clock slew.

Run 15: inputs held to the views' missing OCV
---------------------------------------------

Commit 57317e1 adds a pass to the ECO stage, after the hold buffers: paths
into partition inputs with under 35 ps of setup (the 139.2 against 174.0 ps
above) get in-place LVT swaps, and a swap that breaks hold is taken back.
``make final-top`` at that commit reran only the ECO stage and what follows
it; the hold ECO came out as in run 14 (753 buffers, the same counts and
slacks), and the new pass swapped one hold buffer on each of three inputs:

================================ ================= =================
input (ECO's own timing)         before            after
================================ ================= =================
``u_port6/axi_rready``           +20.9 ps          +30.7 ps
``u_port1/axi_rready``           +23.5 ps          +31.9 ps
``u_port5/axi_rready``           +24.3 ps          +34.0 ps
================================ ================= =================

WHS stayed at +1.6 ps by the ECO's timing. The layout differs from run 14's
in those three cells' threshold alone, so run 14's picture shows it too.

The partition's layout and its sign-off are run 14's. The top's sign-off
and our checks then ran as ``tools/signoff_all.sh`` runs them, step by step
without the partition's sign-off, from 17:49 to 18:46, all seven steps
passing::

    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    scan shift: PASS (125 chains), reset x: PASS (73 outputs),
    design figures: PASS, idle power: PASS (3.7%), flat timing: PASS

``build/flat_timing/mcfe_top/summary.txt`` of run 15 (``make
flat-timing FLAT_JOBS=2``)::

    design     mode   corner   setup ps       TNS ps    hold ps  boundary setup   boundary hold  unconstrained  unannotated  result
    mcfe_top   func   SS            3.9          0.0        9.7             5.1            30.7              0            0  PASS
    mcfe_top   func   FF          274.7          0.0        2.2           278.4             2.2              0            0  PASS
    mcfe_top   shift  SS          518.5          0.0        9.7          1024.3            30.7              0            0  PASS
    mcfe_top   shift  FF          813.5          0.0        2.2          1134.5             2.2              0            0  PASS
    mcfe_top   mbist  SS            5.1          0.0        9.7             5.1            31.6              0            0  PASS
    mcfe_top   mbist  FF          274.7          0.0        4.1           278.4             4.1              0            0  PASS
    flat timing: PASS

Run 14's, for comparison::

    design     mode   corner   setup ps       TNS ps    hold ps  boundary setup   boundary hold  unconstrained  unannotated  result
    mcfe_top   func   SS           -2.6        -13.3        9.7            -2.6            30.7              0            0  FAIL(setup)
    mcfe_top   func   FF          274.7          0.0        2.2           278.4             2.2              0            0  PASS
    mcfe_top   shift  SS          518.5          0.0        9.7          1024.3            30.7              0            0  PASS
    mcfe_top   shift  FF          813.5          0.0        2.2          1134.5             2.2              0            0  PASS
    mcfe_top   mbist  SS           -2.6        -13.3        9.7            -2.6            31.6              0            0  FAIL(setup)
    mcfe_top   mbist  FF          274.7          0.0        4.1           278.4             4.1              0            0  PASS
    flat timing: FAIL

Sign-off's figures for the top are run 14's bar setup, now +34.0 ps at SS
(``axi6_rready`` to ``u_port6/axi_rready``, from +26.3 ps); hold is still
+0.3 ps at FF on ``axi7_rready`` and +12.0 ps at SS. Flat timing now passes
in all six sessions: setup +3.9 ps at SS inside a partition and +5.1 ps
across the boundary (from -2.6 ps), hold +2.2 ps at FF.

The views still carry no OCV on their input checks; the ECO's 35 ps margin
stands in for it on setup only, and is sized on one arc. Hold on inputs
has no such allowance: flat timing, which applies the derates, reads
+2.2 ps at FF.
