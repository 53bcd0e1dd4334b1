17. Release 1.0.1 built
=======================

Release 1.0.1's partition was built again with a margin on its AXI inputs
(run 25), and the top was laid out on its views twice from one commit
(runs 26 and 27). Every run here was on one machine of 15 AMD EPYC cores
and 48 GB.

The AXI input margin
--------------------

In run 24 the top missed setup by 45.7 ps into the partitions'
``axi_wvalid`` while the partition's own check of that path read +0.4 ps.
The partition's path, read on run 22's final database with its extracted
parasitics at SS::

     675.0 1003.1 ^ input external delay
      36.0 1047.1 ^ input252/Y (BUFx4_ASAP7_75t_L)
      37.3 1084.4 ^ hold4357/Y (BUFx2_ASAP7_75t_R)
      40.5 1125.0 ^ place2779/Y (BUFx2_ASAP7_75t_R)
      78.7 1203.7 ^ u_w_skid/_1766_/Y (AND3x2_ASAP7_75t_L)
      88.2 1291.9 ^ u_w_skid/place2253/Y (BUFx6f_ASAP7_75t_R)
     125.2 1417.1 v u_w_skid/_1981_/Y (NOR2x1_ASAP7_75t_R)
     ...
             0.4   slack (MET)

It is the W buffer's write enable into its 288 data registers, not the new
credit (the credit's path had +10.2 ps). Both ends held: the partition met
the budget it was given, 675 ps from the mean clock arrival of its own
registers. The top's budget of 625 ps counts from the mean arrival of the
top's registers, which the top's clock plan sets after the partitions' clk
pins so that the AXI inputs hold. In run 24 that mean was 666.5 ps, and
the partitions' registers about 619 ps (the clk pin at 291.4 ps and the
partition's mean at 328 ps inside it): the top's reference stood 47 ps
after the partition's. The top's own side of the path was its port
buffer alone (18.6 ps).

So the partition's AXI inputs now arrive by 725 ps, 50 ps past the top's
budget and buffer (commit d9a5cf3), and the partition's sign-off
configuration holds its SDC to that (commit 70da02c). Outputs stay at
675 ps, since the same offset gives them time.

Detailed routing on 14 threads
------------------------------

Run 22's detailed route took 158 minutes at eight threads, two thirds of
the partition's layout. Only the partition's detailed route now runs at 14
threads (commit 14244a4): it runs alone on the machine, since the top waits
for the partition's views. Its result is pinned to that count as every
other stage's is to eight, and the key says so.

Run 25: the partition
---------------------

``make lib final-port views-port`` in a fresh clone (commit 14244a4),
from synthesis on; the synthesis stage was found up to date from run 23's
copy, since its inputs had not changed. The floorplan came out at 130.248
x 92.88 um (12,097 um2; run 22 was 129.816 um wide). Wall time 03:10 to
05:40 UTC, 149 minutes of stages:

=========================== ============= ============ ============================
stage                       setup (SS)    hold (FF)    notes
=========================== ============= ============ ============================
placement (ideal clocks)    -11.6 ps      +19.8 ps
after the tree              +16.0 ps      +8.6 ps      1,421 hold buffers
global route                -3.7 ps       +11.5 ps     674 hold buffers, no overflow
                                                       (``req_row[15]``)
detailed route              +8.8 ps       +7.6 ps      0 violations after 8 rounds,
                                                       97 minutes at 14 threads
ECO                         +8.8 ps       +7.6 ps      nothing to do: 0 swaps, 0 hold
                                                       buffers
limits, SS / FF             +8.8 / +145.5 +28.2 / +7.6 0 transition, 0 capacitance
=========================== ============= ============ ============================

Detailed routing's rounds read 11,154, 1,821, 1,176, 59, 26, 4, 4 and 0
violations; the first four took 16, 23, 20 and 13 minutes at 14 threads,
against 21, 33, 22 and 16 in run 22 at eight, and the last four, which run
on few tiles, 13, 9, under 3 and 4 minutes. The views' setup at
``axi_wvalid`` fell from 221.6 ps (run 22) to 154.1 ps; ``axi_arvalid``
asks for 166.3 ps and ``axi_awvalid`` for 153.7 ps (SS, rising, with OCV).

Sign-off (``signoff run signoff/mcfe_port.toml --record -j 6``, in ``make
signoff`` beside the top's layout)::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +8.8 ps (func, SS; ``open_row[9]`` to the queue macro's
``raddr_in[4]``), hold +7.6 ps (func, FF; a scan path in the read buffer),
worst transition 291 ps (SS) and 207.2 ps (FF), IR drop 0.165% (VDD) and
0.204% (VSS), 15.26 mW on the workload at TT, 54.2% utilization, port skew
11.5 ps and clock slew 35.8 ps at TT. ``make view-check`` passed at SS and
FF with 0 faults.

Run 26: the top
---------------

``make final-top`` inside ``make signoff`` in the same checkout, at eight
threads, from 05:40 to 08:44 UTC (182 minutes of stages, with run 27
beside it from 06:29). The top's die follows the partition: 309.312 x
408.24 um, 0.1263 mm2.

=========================== ============= ============ ============================
stage                       setup (SS)    hold (FF)    notes
=========================== ============= ============ ============================
placement (ideal clocks)    +66.4 ps      +38.9 ps
after the tree              +3.7 ps       +9.7 ps      817 hold buffers; 16 delay
                                                       buffers at the register
                                                       tree's root, AXI input hold
                                                       23 to 31 ps at FF
global route                -7.6 ps       +10.1 ps     215 hold buffers
                                                       (``u_port6/axi_arvalid``)
detailed route              -7.0 ps       +1.5 ps      0 violations, 87 minutes;
                                                       worst setup now
                                                       ``u_command_path/head[34]``
ECO                         +4.2 ps       +2.1 ps      11 LVT swaps for setup; 575
                                                       route-check markers, their
                                                       209 nets routed again to 0
                                                       violations
limits, SS / FF             +4.1 / +270.5 +9.9 / +1.6  0 transition, 0 capacitance
=========================== ============= ============ ============================

After the tree the AXI valid inputs were the worst setup endpoints
(``u_port6/axi_arvalid`` +3.2 ps, ``u_port6/axi_wvalid`` +12.9 ps); after
routing no AXI input is among the five worst.

Two builds of the top from one commit
-------------------------------------

Runs 26 and 27 are the same commit in two fresh checkouts, each with its
own build folder holding copies of run 25's partition and of nothing else
of the top's, at eight threads each; run 27 started 46 minutes after run
26 and ran at a lower priority beside it. ``tools/compare_builds.sh``
over the two builds::

    place/mcfe_top.sha256 key same mcfe_top.odb=same
    ...
    cts/4_1_scan.sha256 key same 4_1_scan.odb=same 4_1_scan.rpt=same
    cts/mcfe_top.sha256 key same mcfe_top.odb=DIFFERS(4f16e84f2db6dd2d/2f83ec5abc82f07a) mcfe_top.rpt=DIFFERS(c175c608d1d45244/5cf79d13331ede80)
    first stage whose outputs differ: cts/mcfe_top.sha256

Synthesis, floorplan, placement and scan stitching gave the same files.
The tree stage, from the same input with the same key, did not. Its two
logs are the same line for line but for the paths and the stage's last
step, ``optimize_mirroring``::

    < [INFO DPL-0020] Mirrored 10655 instances
    > [INFO DPL-0020] Mirrored 10656 instances

Every instance, master, location and net of the two tree databases was
listed and compared. They differ in three orientations and nothing else::

    delaybuf_14_ring_clk  BUFx12_ASAP7_75t_L  MX / R180  at (154062, 371250)
    clk_root_pad_2200_1   BUFx2_ASAP7_75t_L   R0 / MY    at (140616, 156060)
    clk_root_pad_2200_2   BUFx2_ASAP7_75t_L   MY / R0    at (140616, 156600)

Each is a buffer in a chain of buffers (the tree builder's delay chain on
``ring_clk``, and the clock plan's delay buffers ahead of one partition's
root gate, stacked in one column), where mirroring the one or the other
shortens the net between them by the same amount. The mirroring step
breaks that tie differently from one run to the next. Run three times on
run 26's tree database at one thread, the step mirrored the same 1,232
instances each time, so the tie does not arise on every input; it is not
yet known whether it depends on the thread count or on memory order.

From there the two builds drift apart, and the top's worst paths are
where it shows:

=============================== ================== ==================
figure                          run 26             run 27
=============================== ================== ==================
after the tree, setup / hold    +3.7 / +9.7 ps     +3.7 / +9.7 ps
global route, setup / hold      -7.6 / +10.1 ps    -18.2 / +11.6 ps
routed, setup SS / hold FF      -7.0 / +1.5 ps     -39.4 / -3.9 ps
after the ECO's swaps, setup    +4.2 ps (11 swaps) +1.0 ps (11 swaps)
ECO hold buffers                0                  360
limits, setup SS / hold FF      +4.1 / +1.6 ps     +3.0 / +10.0 ps
=============================== ================== ==================

The routed worst setup of both builds is the same endpoint,
``u_command_path/head[34]``, from the slot table through the arbiter's
grant logic. In run 27 the path runs through an ``INVx1`` driving 8 loads
(121.8 ps of slew, 162.4 ps of delay) and a ``BUFx2`` driving 20.5 fF
(172.3 ps of slew), and its capture register is clocked 102 ps before its
launch register (598.4 against 700.1 ps). A path that weak moves by tens of
picoseconds with the routing, so the 32 ps between the two builds after
routing is the spread of this path rather than a measure of the margins
elsewhere. Run 27's ECO added 360 hold buffers (run 26's added none), and its limits
stage passed with setup +3.0 ps at SS and hold +10.0 ps at FF, against run
26's +4.1 and +1.6 ps. Run 27 was not signed off.

Commit 8e8839a, after these builds, leaves ``optimize_mirroring`` out of
the top's tree stage (``tree_mirroring 0`` in the top's settings), which
removes the one step where the two builds parted; the partition keeps it.
No layout has been built at that commit.

Sign-off
--------

In ``make signoff``, the partition's sign-off beside the top's layout and
the top's beside the gate-level checks::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== =====================
check                            limit                 runs 25 and 26
================================ ===================== =====================
setup, every mode, SS            0                     partition +8.8 ps,
                                                       top +4.1 ps (the core
                                                       reset to
                                                       ``u_read_data``)
hold, every mode, FF             0                     partition +7.6 ps,
                                                       top +1.6 ps
                                                       (``ring_in_data[6]``)
hold, SS                         0                     top +9.9 ps
slew, every pin                  320 ps                top 280.5 ps,
                                                       partition 291 ps
clock slew, TT                   60 ps                 top 37.1 ps, partition
                                                       35.8 ps; partition
                                                       pins: clk 28.1 to
                                                       29.0 ps, ring_clk
                                                       20.1 to 20.7 ps
port skew, clk, SS               62.5 ps               top 44.7 ps,
                                                       partition 11.5 ps
IR drop                          1% / 2%               partition 0.17% /
                                                       0.20%, top 1.10% /
                                                       1.22% (VDD / VSS)
power, workload, TT              reported              partition 15.26 mW,
                                                       top 129.5 mW
SLVT share                       at most 25%           partition 0.3% (89
                                                       cells), top 0.1% (14)
mutants, all / control           85% / 70%             partition 90% / 85%,
                                                       top 93.3% / 95%
================================ ===================== =====================

Our own checks in the same run::

    signoff: view_check passed in 223 s
    signoff: scan_shift_port passed in 245 s
    signoff: scan_shift_top passed in 577 s      (125 chains)
    signoff: reset_x_port passed in 40 s         (23 control outputs)
    signoff: reset_x_top passed in 267 s         (73 control outputs)
    signoff: figures_port passed in 119 s
    signoff: figures_top passed in 126 s

Then, on sign-off's netlists and parasitics::

    design     mode   corner   setup ps       TNS ps    hold ps  boundary setup   boundary hold  unconstrained  unannotated  result
    mcfe_top   func   SS            4.1          0.0       17.3            27.4            33.5              0            0  PASS
    mcfe_top   func   FF          263.7          0.0        7.6           263.7            12.6              0            0  PASS
    mcfe_top   shift  FF          822.7          0.0        7.6          1137.5            12.6              0            0  PASS
    mcfe_top   mbist  FF          263.7          0.0        7.6           263.7            14.1              0            0  PASS
    flat timing: PASS

                partition    top own      total
    load mW         6.243      7.450     57.398
    idle mW         0.062      1.620      2.114
    idle_power_pct 3.7 (limit 15)
    idle power: PASS

    signoff: 13 passed, 0 failed

Hold across the boundary reads +12.6 ps flat at FF, where release 1.0
read +0.6 ps on ``axi7_wvalid``; the worst flat hold, +7.6 ps, is the
partition's own scan path in its read buffer, as in the partition's
sign-off.

CI
--

``tools/ci.sh`` now starts both levels' function runs, the partition's
placement and the top's synthesis together, and the two early constraint
runs together. A dry run (``bash .ci/run`` from a fresh clone of commit
3eb6a0a, an empty HOME and a copy of the shared folder beside it) passed 9
of 9 steps in 12 min 47 s, beside run 25's detailed route at 14 threads;
the same steps one after another took 25 min 52 s at commit 034e509.

What was not checked
--------------------

* ``signoff run --release`` did not run at either level, and ``make
  handoff`` was stopped in the top's slow Liberty view, so release 1.0.1
  has no hand-off views and is not released.
* Run 27 has no sign-off, so the spread of the top's signed-off figures
  over two builds is not measured; its figures are our own timing. The mirroring fix of commit 8e8839a
  has not been built.
* The partition was built once at this commit, so whether its own layout
  repeats was not checked here (run 21 repeated run 17 byte for byte).
* Whether the mirroring tie depends on the thread count or on memory
  order was not found.
