Runs
====

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, placed
with ideal clocks and placement parasitics unless the stage says otherwise.

=== ============================ ============ ========== ========== ======== ========== ===== ============= =========================
run stage reached                level        WNS func   TNS func   hold     overflow   DRC   area          record
=== ============================ ============ ========== ========== ======== ========== ===== ============= =========================
1   synthesis, CQ_DEPTH 64/48/32 mcfe_port    n/a        n/a        n/a      n/a        n/a   7,350 / 6,340 01_partition_sizing.rst
                                                                                              / 5,420 um2
2   global placement, CQ 64      mcfe_port    -280.9 ps  -8,901 ps  +19.9 ps 1.5% tiles n/a   12,748 um2    02_partition_placement.rst
                                                                                              core
3   global placement, CQ 32      mcfe_port    +11.1 ps   0          +19.9 ps 1.5% tiles n/a   12,748 um2    02_partition_placement.rst
                                                                                              core
4   global placement, CQ 32,     mcfe_port    -11.2 ps   -23.6 ps   +19.9 ps n/a        n/a   12,748 um2    02_partition_placement.rst
    read bypass RTL                                                                           core
5   global placement             mcfe_top     +15.5 ps   0          +39.0 ps n/a        n/a   0.1411 mm2    03_top_placement.rst
                                                                                              die
6   global placement, views of   mcfe_top     +52.7 ps   0          +38.8 ps n/a        n/a   0.1411 mm2    03_top_placement.rst
    run 4                                                                                     die
7   detailed route, fill         mcfe_port    +95.7 ps   0 (scan    -28.1 ps 0          0     12,954 um2    04_partition_first_route.rst
    (trial, not a commit)                     (own STA)  ports left                               die
                                                         out)
8   GDS, full sign-off           mcfe_port    +3.9 ps    0          +9.3 ps  0          0     12,954 um2    05_partition_full_pass.rst
                                                                    (FF)                      die, 50.7%
9   global route (overflow       mcfe_top     -17.0 ps   -17.0 ps   +5.6 ps  4,954      n/a   0.1411 mm2    06_top_first_route.rst
    allowed), after the tree                  (own STA,  (own STA)  (FF)     resources         die
                                              tree)
10  GDS, slew ECO, full          mcfe_port    +3.9 ps    0          +9.3 ps  0          0     12,954 um2    07_partition_eco.rst
    sign-off (PASS)                                                 (FF)                      die, 50.7%
11  GDS, ECO, full sign-off      mcfe_top     +10.4 ps   0          -2.8 ps  0          0     0.1438 mm2    08_top_full_pass.rst
    (FAIL: grid, LVS, IR,                                           (FF)                          die
    slew, hold, clocks)
12  GDS, ECO, sign-off of grid,  mcfe_top     -19.8 ps   -49.1 ps   -20.9 ps 0          n/a   0.1438 mm2    08_top_full_pass.rst
    LVS, IR, electrical,                                            (FF)                          die
    slack, clocks
13  ``make signoff``: both       mcfe_top     +27.6 ps   0          -9.0 ps  0          0     0.1438 mm2    09_top_closure.rst
    levels signed off, our                                          (FF)                      die, 75.6%
    checks (FAIL: hold,
    clock slew, routing)
14  ``make signoff``: both       mcfe_top     +26.3 ps   0          +0.3 ps  0          0     0.1438 mm2    10_top_signoff.rst
    levels SIGNOFF PASS; our                                        (FF)                      die, 75.6%
    checks (FAIL: flat timing
    setup, -2.6 ps)
15  ECO margin on partition      mcfe_top     +34.0 ps   0          +0.3 ps  0          0     0.1438 mm2    10_top_signoff.rst
    inputs; top SIGNOFF PASS                                        (FF)                      die, 75.6%
    and all our checks pass
16  global route, outline        mcfe_port,   +0.8 ps /  0          +12.1 ps 0          n/a   12,178 um2 /  11_outline.rst
    trials (own STA)             mcfe_top     +2.0 ps               / +10.2                   0.1342 mm2
17  ``make signoff`` at the new  mcfe_port    +1.1 ps    0          +10.8 ps 0          0     12,057 um2    11_outline.rst
    outline, R and B slices:                                        (FF)                      die, 53.8%
    partition SIGNOFF PASS
17  same run: top FAIL (hold,    mcfe_top     +14.9 ps   0          -5.7 ps  0          0     0.1259 mm2    14_new_outline_signoff.rst
    IR feed points)                                                 (FF)                      die, 80.6%
18  tree and global route        mcfe_top     +4.7 ps    0          +11.3 ps 0          n/a   0.1438 mm2    13_top_plan.rst
    trials of the top's plan                  (own STA)                                       die
    and scan order
19  top ECO with pin buffers:    mcfe_top     +11.2 ps   0          +0.8 ps  0          0     0.1259 mm2    14_new_outline_signoff.rst
    top SIGNOFF PASS; flat                                          (FF)                      die, 80.6%
    timing FAIL (hold -0.4 ps)
20  top ECO trial: pin buffers   mcfe_top     n/a        n/a        +3.2 ps  0          0     0.1259 mm2    15_release.rst
    above zero, slower                                              (flat,                    die
    drivers; flat timing, FF                                        FF)
21  release run: ``make          mcfe_port    +1.1 ps    0          +10.8 ps 0          0     12,057 um2    15_release.rst
    signoff`` from a clean                                          (FF)                      die, 53.8%
    clone, both SIGNOFF PASS
21  same run; flat timing        mcfe_top     +11.2 ps   0          +1.3 ps  0          0     0.1259 mm2    15_release.rst
    +0.6 ps hold, every own                                         (FF)                      die, 80.6%
    check passes
22  partition at the new RTL:    mcfe_port    +0.4 ps    0          +9.3 ps  0          0     12,057 um2    16_release_1_0_1.rst
    ECO, then the limits stage                (own STA,             (FF, own                  die, 54%
    FAIL (transition 332.7 ps                 SS)                   STA)
    at FF on a tie net)
23  partition, tie cells split:  mcfe_port    -11.1 ps   n/a        -1.5 ps  0          n/a   12,057 um2    16_release_1_0_1.rst
    global route; detailed                    (own STA,             (own                      die, 54%
    route unfinished                          GR)                   STA, GR)
24  top trial on run 22's views: mcfe_top     -45.7 ps   -171.8 ps  +9.2 ps  n/a        n/a   0.1259 mm2    16_release_1_0_1.rst
    after the tree                            (own STA,  (own STA)  (FF)                      die
                                              tree)
25  release 1.0.1's partition,   mcfe_port    +8.8 ps    0          +7.6 ps  0          0     12,097 um2    17_release_1_0_1_built.rst
    AXI inputs by 725 ps:                                           (FF)                      die, 54.2%
    SIGNOFF PASS
26  release 1.0.1's top on run   mcfe_top     +4.1 ps    0          +1.6 ps  0          0     0.1263 mm2    17_release_1_0_1_built.rst
    25's views: SIGNOFF PASS                                        (FF)                      die, 80.6%
27  second build of run 26's     mcfe_top     -39.4 ps   -109.7 ps  -3.9 ps  0          0     0.1263 mm2    17_release_1_0_1_built.rst
    commit: routed, parts at                  (own STA,  (own STA)  (FF,                      die
    the tree; not signed off                  routed)               own STA)
28  release 1.0.1's partition    mcfe_port    +8.2 ps    0          +11.1 ps 0          0     12,097 um2    18_release_1_0_1_repeat.rst
    without mirroring: SIGNOFF                                      (FF)                      die, 54.1%
    PASS
29  release 1.0.1's top on run   mcfe_top     +20.8 ps   0          +8.0 ps  0          0     0.1263 mm2    18_release_1_0_1_repeat.rst
    28's views, without                       (own STA,  (own STA)  (FF,                      die
    mirroring: ECO limits                     limits)               own STA)
30  second build of run 29's     mcfe_top     +20.8 ps   0          +8.0 ps  0          0     0.1263 mm2    18_release_1_0_1_repeat.rst
    commit: the same final DEF                (own STA,  (own STA)  (FF,                      die
                                              limits)               own STA)
31  release 1.0.1's partition    mcfe_port    +8.2 ps    0          +11.1 ps 0          0     12,097 um2    19_release_1_0_1_clean.rst
    from an empty build folder:                                     (FF)                      die, 54.1%
    SIGNOFF PASS, also with
    --release; run 28's figures
32  release 1.0.1's top from an  mcfe_top     +16.1 ps   0          +7.8 ps  0          0     0.1263 mm2    19_release_1_0_1_clean.rst
    empty build folder: SIGNOFF                                     (FF);                     die, 80.6%
    PASS; flat timing FAIL                                          flat
                                                                    -1.0 ps
                                                                    (SS)
33  release 1.0.1's top: run     mcfe_top     +16.1 ps   0          +8.3 ps  0          0     0.1263 mm2    19_release_1_0_1_clean.rst
    32's routed database, ECO                                       (FF);                     die, 80.6%
    with a port margin: SIGNOFF                                     flat
    PASS, flat timing PASS                                          +8.8 ps
34  second build of run 33's     mcfe_top     +16.1 ps   0          +8.3 ps  0          0     0.1263 mm2    19_release_1_0_1_clean.rst
    commit: the same final DEF                (own STA,  (own STA)  (FF,                      die
                                              limits)               own STA)
=== ============================ ============ ========== ========== ======== ========== ===== ============= =========================

Run 22's figures are our own timing on its ECO's database, extracted by the
limits stage's script. Runs 8 and 10 to 15 are timed by sign-off on its own extraction with propagated
clocks, the worst over func, shift and mbist at SS and FF. Run 7's figures
are our own timing on a routed database, which then read no wire parasitics
at all (run 10's record), so they rest on cell delays alone. Run 9 is timed
on placement parasitics after the clock tree. ``signoff.csv`` holds the
figures that ``signoff run --record`` last wrote: runs 31 (the same
values as run 28) and 33 (its earlier versions in git hold runs 10, 11,
13 to 15, 17, 19, 21, 25 and 26). Pictures of the placed and routed levels are in ``pictures/``:
``mcfe_port_final_run17.png`` and ``mcfe_port_placed_run17.png`` (the
partition at the new outline, routed and without its wires, 0.1 um a
pixel; run 21's partition is the same layout, its DEF byte for byte),
``mcfe_top_final_run33.png`` (release 1.0.1; run 31's partition draws
byte for byte as ``mcfe_port_final_run28.png``),
``mcfe_port_final_run28.png`` and ``mcfe_top_final_run29.png`` (release
1.0.1 without mirroring, routed), ``mcfe_port_final_run25.png`` and
``mcfe_top_final_run26.png`` (release 1.0.1's first build, routed), ``mcfe_port_final_run22.png`` (the partition at
release 1.0.1's RTL, routed, run 22), ``mcfe_top_cts_run24.png`` (the top trial on run 22's
views after the tree, run 24), ``mcfe_top_final_run21.png`` (the released top), ``mcfe_top_final_run19.png``
(the top at the new outline, before the release), and
the earlier ``mcfe_port_final.png`` (runs 8 and 10),
``mcfe_top_final.png`` (run 11), ``mcfe_top_final_run12.png``,
``mcfe_top_final_run13.png`` and ``mcfe_top_final_run14.png`` (runs 14
and 15).

Runs 10 to 15 were built by the flow of commits 920a16e, f373746,
fc7c569, c127883, 1608427 and 57317e1 respectively (run 14's sign-off ran
at a8feb3a, which changes only ``signoff/pending``); the partition of runs
13 to 15 is run 10's layout, which its stages found up to date.

Run 17 ran at commits 0da08e0 to d68bfd2 (see record 14; its partition
stages up to detailed routing were built by the flow of f2769ed, whose
inputs to them are the same), and run 19 at commit 8b8b123. Runs 16 and
18 are trials from working trees, described in records 11 and 13.
Run 20 is a trial of commit f074e41's ECO on run 17's routed top, outside
``make`` (record 15). Run 21 is the release run, from a fresh clone of
f074e41 with c6e2946 pulled in before any stage that it changes had run
(record 15).

Runs 28 to 30 were built at commit 20ba1b6, each in a fresh clone whose
build folder held copies of earlier runs' stages; a stage whose inputs had
not changed was found up to date (record 18).

Record 20 (``20_bench_credit_and_mbist_defects.rst``) holds bench runs
only, at commits 8eddfcf and 0f43d54, and no layout run.

Runs 31 and 32 were built by ``make signoff`` in a fresh clone of commit
1512b5e, whose flow inputs are those of 20ba1b6, into an empty build folder
on a machine started afresh, whose earlier build folders were gone (the
processor model of runs 28 to 30 was not recorded). Run 33 is a fresh
clone of commit c7f2c57, which changes only the ECO stage, with copies of
run 32's stages up to the route check, and run 34 a second clone of
c7f2c57 with copies of run 32's stages up to the tree (record 19).

Runs 25 and 26 were laid out at commit 14244a4 and signed off at 3eb6a0a,
whose flow inputs are the same; run 27 is a second checkout of 3eb6a0a
with a copy of run 25's partition (record 17). Runs 26 and 27 report our
own timing until sign-off; run 27's routed figures are from its
``5_3_timing`` stage, before its ECO.
