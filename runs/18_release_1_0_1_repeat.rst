18. Release 1.0.1 without mirroring
===================================

The tree stage's ``optimize_mirroring`` broke ties differently from run to
run at both levels, so it was taken out of the flow (commit 20ba1b6), and
both levels were laid out again at that commit: the partition once (run
28) and the top twice on its views (runs 29 and 30). Every run here was on
one machine of 15 AMD EPYC cores and 48 GB.

Mirroring at the partition
--------------------------

Commit 8e8839a had left mirroring out of the top's tree stage only. Its
change to the tree script is an input of the partition's tree stage too,
so that stage ran again, in a fresh clone of 6a03fff whose build folder
held copies of run 25's databases, from run 25's ``4_1_scan.odb`` with the
same settings and eight threads. Its database differed from run 25's. Every
instance, master, orientation, location and net of the two was listed and
compared; one line differs::

    < I hold3464 BUFx2_ASAP7_75t_R R180 129060 47790
    > I hold3464 BUFx2_ASAP7_75t_R MX 129060 47790

That is the same kind of tie as the top's three clock buffers in record 17:
mirroring one cell or another gains the same, and the step picks
differently from one run to the next. Run 21 had repeated run 17 byte for
byte, so the tie does not come up on every input, but a build that
depends on it does not repeat. Commit 20ba1b6 removes
``optimize_mirroring`` from the tree stage at both levels and from the
scan stitching stage, the only other place that called it, and drops the
top's ``tree_mirroring`` setting. Detailed placement's orientations stand.

Run 28: the partition
---------------------

``make views-port`` in a fresh clone of 20ba1b6 (/work checkout ``relE``),
whose build folder held copies of run 25's synthesis, floorplan and
placement, which their stages found up to date: their inputs had not
changed. Scan stitching and everything after ran again. Wall time 12:34
to 14:36 UTC, 122 minutes. A second checkout of the same commit (``relF``)
ran scan stitching and the tree stage from the same copies, beside it:
both stages' databases and reports are the same files in the two.

=========================== =============== ============== ============================
stage                       setup (SS)      hold (FF)      notes
=========================== =============== ============== ============================
after the tree              +15.7 ps        +8.6 ps        1,367 hold buffers
global route                +6.0 ps         +14.4 ps       545 hold buffers, no overflow
detailed route              -2.8 ps         +11.1 ps       0 violations after 7 rounds,
                                                           81 minutes at 14 threads
ECO                         +8.2 ps         +11.1 ps       23 LVT swaps for setup, no
                                                           hold buffers
limits, SS / FF             +8.2 / +143.6   +34.7 / +11.1  0 transition, 0 capacitance
=========================== =============== ============== ============================

Detailed routing's rounds read 11,191, 1,819, 1,163, 38, 2, 2 and 0
violations (run 25: 11,154, 1,821, 1,176, 59, 26, 4, 4 and 0).

Sign-off (``signoff run signoff/mcfe_port.toml --record -j 6``, beside the
two top builds)::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +8.2 ps (func, SS; ``open_bank[2]`` to the queue macro's
``raddr_in[1]``), hold +11.1 ps (func, FF), worst transition 293.2 ps
(SS) and 205.7 ps (FF), IR drop 0.219% (VDD) and 0.144% (VSS), 15.20 mW on
the workload at TT, 54.1% utilization, port skew 12.2 ps at SS and clock
slew 34.7 ps at TT; die 130.248 x 92.88 um (12,097 um2) as in run 25.

Our own checks on it, in the same checkout::

    make view-check       SS: PASS, 0 faults; FF: PASS, 0 faults
    make scan-shift-port  14 chains: PASS
    make reset-x-port     23 control outputs, 0 failed: PASS
    make figures-port     SLVT 49 cells (0.2%), utilization 54.1%,
                          clk skew 70.5 ps: PASS

Runs 29 and 30: the top, twice
------------------------------

``make final-top`` in two fresh clones of 20ba1b6 (checkouts ``relE``
and ``relF``), each with its own build folder holding a copy of run 28's
partition and a copy of run 26's synthesis of the top, which its stage
found up to date, at eight threads each, side by side from 14:36 UTC; run 30 (relF) ran
at nice 10 beside run 29 and the partition's sign-off. The top's floorplan
and placement ran again in both, since the partition's views had changed. Run 29
took 177 minutes of stages, to 17:33.

=========================== =============== ============== ============================
stage (run 29)              setup (SS)      hold (FF)      notes
=========================== =============== ============== ============================
placement (ideal clocks)    +65.5 ps        +38.9 ps
after the tree              +10.1 ps        +10.0 ps       799 hold buffers; 15 delay
                                                           buffers at the register
                                                           tree's root, AXI input hold
                                                           22 ps at FF
global route                +10.8 ps        +15.0 ps       398 hold buffers, no
                                                           overflow
                                                           (``u_port7/axi_wvalid``)
detailed route              +22.2 ps        +7.9 ps        1 violation left after 12
                                                           rounds, 93 minutes
ECO                         +21.1 ps        +8.1 ps        no swaps, no hold buffers;
                                                           436 route-check markers,
                                                           their 158 nets routed again
                                                           to 0 violations
limits, SS / FF             +20.8 / +275.9  +9.8 / +8.0    0 transition, 0 capacitance
=========================== =============== ============== ============================

After routing the worst setup endpoints are ``u_port7/axi_wvalid``
(+22.2 ps) and ``u_command_path/head[34]`` (+23.5 ps), the arbiter path
that read -7.0 and -39.4 ps in runs 26 and 27.

The two builds, compared by ``tools/compare_builds.sh`` and by hand:

* placement, the placed database, scan chains, scan stitching and the tree
  stage's database: the same files;
* global route: the two databases differ as files, but a DEF written from
  each, their routing guides and their pins' access points are the same
  files, and the stage's logs differ only in run times; which bytes of the
  database differ was not found;
* detailed route: the stage's keys differ, since its input database does,
  and its output ``route/mcfe_top.odb`` is the same file in both builds, as
  are the routed timing reports;
* the ECO, its route check, the limits stage and the final stage: the
  same databases and reports; the final DEF and netlist are the same files
  (the DEF's sha256 begins d6b23eeba4a85eb2, the netlist's 8eb3fbc371ba89dc).
  The GDS files differ; what in them differs was not examined.

So the two builds of the top agree in every routed database, report, DEF
and netlist, and part only in the bytes of the global route database and
the GDS, whose drawn content was not compared.

Sign-off of run 29 (``signoff run signoff/mcfe_top.toml --record -j 12``,
from 17:34, beside run 30's ECO and the top's gate-level checks):

At 18:10 UTC, when this record was written, 26 of its check groups had
passed and none had failed (among them slack, electrical, lvs, ir, power,
routing and gatesim); the rest, drc among them, were still running, and
the run ended unfinished with the session. Run 29 is not signed off. Its
worst hold in sign-off's FF report read +8.0 ps.

Our gate-level checks on run 29, in the same checkout::

    make figures-top      SLVT 0.0%, utilization 80.6%, clk insertion
                          324.6 to 670.6 ps at SS: PASS
    make reset-x-top      73 control outputs, 0 failed: PASS
    make scan-shift-top   125 chains: PASS

CI
--

A dry run of ``bash .ci/run`` from a fresh clone of 20ba1b6, with an
empty HOME and a copy of the shared folder beside it, passed 9 of 9 steps
in 15 min 47 s, beside run 28's detailed route at 14 threads.

What was not checked
--------------------

* The top at 20ba1b6 has no finished sign-off, so flat timing and idle
  power, which read sign-off's output, did not run on it, and
  ``signoff run --release``, ``make handoff`` and ``make handoff-check``
  did not run at either level.
* Runs 28 to 30 started from copies of earlier runs' stages, found up to
  date by their keys: synthesis of both levels and the partition's
  floorplan and placement. No build of 20ba1b6 started from an empty build
  folder.
* The partition was built once past its tree stage at this commit.
* Why the two global route databases differ as files was not found.
