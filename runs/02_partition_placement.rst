Partition placement and the selector path
=========================================

Run: ``make place-port`` (floorplan, macros, pins, grid, taps, scan swap,
global placement and one timing report per mode at SS with ideal clocks and
placement parasitics), eight threads.

At CQ_DEPTH 64 the command queue's selector path missed by 281 ps, before any
repair, in 29 stages from the open-row input register to the SRAM read
address (``3_4_timing_func.rpt``)::

    Startpoint: open_bank[3]$_DFF_P_
    Endpoint: u_queue/u_sram/u_macro
                                1435.9   data arrival time
                                1155.0   data required time
                                -280.9   slack (VIOLATED)

The path is the one the specification fixes as single-cycle: the open-row
compare of that cycle, merged with the registered hit flags, the three-level
priority and the age-matrix pick, then the BIST input mux. About a third of it
was placement buffering on the 64-way fanout of the open-row register and of
the pick. At 32 entries the same path meets timing with no repair::

    Startpoint: open_row[15]$_DFF_P_
    Endpoint: u_queue/u_sram/u_macro
                                1143.9   data arrival time
                                1155.0   data required time
                                  11.1   slack (MET)

===================== =========== =========== ========== =============
mode                  CQ 64 WNS   CQ 64 TNS   CQ 32 WNS  CQ 32 TNS
===================== =========== =========== ========== =============
func                  -280.9 ps   -8,901.5 ps +11.1 ps   0
mbist                 -142.2 ps   -5,924.0 ps +20.5 ps   0
shift                 +1,130 ps   0           +1,133 ps  0
===================== =========== =========== ========== =============

Hold at placement (ideal clocks) is +19.9 ps in every mode. The mbist worst
path is the same selector cone into the picked-entry register; the BIST leg
into the mux has +924 ps, so hold repair for mbist can go on the BIST leg ahead
of the mux as planned.

Floorplan at CQ_DEPTH 32: die 133.70 x 97.20 um, core 132.62 x 96.12 um
(aspect 1.38), utilization 46.7% at placement and 53.1% projected with the
tree, repair and hold buffers, against the 54% target. Global placement
reported 1.5% overflowed tiles at its last estimate. ``make check-floorplan``
gives 75 passed, 0 failed.

The same flow on commit 79d6ffa, which adds the read bypass of the ordering
models to the queue's insert logic, gave func -11.2 ps (TNS -23.6 ps), mbist
+41.3 ps and shift +1,134 ps, with 26,733 cells. The worst path is still the
selector path (``open_row[7]`` to the read address). The bypass logic sits on
the insert path, not on it, so the 22 ps come from a different placement. This stays within the 5% of the period that placement may miss by
before the tree and repair.

Not run yet: clock tree, timing repair, routing. These figures rest on ideal
clocks and placement parasitics, and the SRAM's setup is from its typical-only
view with the 10% derate, so they are estimates.
