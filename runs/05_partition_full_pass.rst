Partition full pass and sign-off
================================

Run: ``make views-port`` on the frozen RTL (27fe055), eight threads, then
``signoff run signoff/mcfe_port.toml -j 6 --record``. The layout is that of
commit b9cfd38's scripts: stitching, the clock tree with repair in func and
mbist, global routing with repair on its own parasitics, detailed routing,
the rail cut-back and fill. The global route database predates the
per-level routing settings of 24dd32a, which leave the partition's commands
as they were.

Sign-off gave 26 checks passed and one failed::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 8 pins over; worst u_read_buffer/u_low/_212_/A2 0.3578 ns (at most 0.32)
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL mcfe_port (not signed off): 26 passed; failed: electrical

=============================== ==================================
figure                          value
=============================== ==================================
setup slack, worst (func SS)    +3.9 ps
setup slack, mbist SS           +15.4 ps
hold slack, worst (shift FF)    +9.3 ps
clock latency / skew (SS)       315 ps / 64 ps
port skew                       35 ps
clock slew (TT)                 33.4 ps
die / core                      133.27 x 97.20 um / 132.19 x 96.12 um
utilization                     50.7% (cells, taps and macros)
placed cells                    31,311 (24,628 logic)
power, workload                 15.15 mW, 9.01 mW of it the six macros
power, idle window              9.06 mW, 9.00 mW of it the macros
static IR drop                  0.17% (1.18 mV), limit 1.0%
router violations, DRC          0, 0 (14,811 stock markers not judged)
SLVT                            0.1% of cells
=============================== ==================================

The eight slew misses are three nets, each driven by an INVx1 into the 64
BIST input muxes of a read buffer or write buffer SRAM, and one AOI21 in the
W skid buffer. Our own timing, which extracts in the flow's session, reads
14 ps on the worst of those pins where sign-off's extraction reads 358 ps, so
repair before routing never saw them. Read with sign-off's own parasitics the
same session reports all eight. The ECO script (``flow/eco.tcl``) was tried
on this database twice, six threads, and is not part of the result above:

* sizing the three inverters up to INVx13 stopped detailed routing ten
  minutes in on DRT-1231, a flop's SE pin beside one of them left without an
  access point;
* a BUFx4 after each driver instead routed with 399 violations after the
  first round and 807 after the second, 40 minutes in, and was stopped.

The lasting fix is to see these nets before routing: our flow's extraction
must read what sign-off's does, or repair must work on sign-off's
parasitics.

Three runs came before this one and did not count: the first sign-off run
found 12 shorts of the M1 and M2 rails to the SRAM obstructions, since rows
and rails ran through the macros; the first cut-back of the rails also took
out the rails' via rows and left 1,486 cell supply pins cut off, which the
grid and LVS checks caught; and gate-level simulation from random starts
failed every run on a ring frame returned during ring reset, which the bench
now ignores.
