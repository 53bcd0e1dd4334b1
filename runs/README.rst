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
=== ============================ ============ ========== ========== ======== ========== ===== ============= =========================

Pictures of the placed levels are in ``pictures/``. No run has reached the
clock tree or routing yet, so no DRC count exists.
