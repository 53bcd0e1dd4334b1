Top full pass
=============

Run: ``make final-top`` on the views of run 10's partition, eight threads,
then ``signoff run signoff/mcfe_top.toml -j 10 --record``.

Clock plan
----------

Run 9's tree had placed the root gates of the west column at the die edge,
across their partitions from the ``clk`` pins: the clock plan tested which
side a pin lay beyond, and a pin just inside the abstract's outline is
beyond neither. Their stubs added about 108 ps at SS, and the stock tree
spread the eight gates' arrivals from 312 to 470 ps. The AXI inputs of the
late partitions then took 268 hold buffers each, in the 5 um west strip.

The gates now stand beside the pins, off the tool's tree, and a trunk of our
own feeds them (the specification's clock tree section): one BUFx12 a row up
the middle of the spine, a BUFx4 beside each gate, delay buffers at the root
of the register tree until the latest partition's AXI input hold slack at FF
is 20 ps, then delay buffers ahead of each other gate down to the same
margin. The strips are 8 um, which makes the die 323.136 um wide.

================================ ================= =================
clock tree stage (own STA,       run 9             run 11
placement parasitics)
================================ ================= =================
partition ``clk`` pins           440 to 520 ps     205 to 215 ps
                                 (SS)              (FF)
AXI input hold before repair     268 buffers on    slack +21 to
                                 each of u_port0   +31 ps at FF
                                 and u_port1's     in every
                                 ``axi_wdata``     partition
hold buffers                     7,030             3,196
standard cells, without taps     31,231            27,607
setup, func SS                   -17.0 ps          +9.8 ps
hold, func FF                    +5.6 ps           +8.5 ps
================================ ================= =================

The trunk adds 16 delay buffers at the register tree's root and 0 to 12
ahead of each gate (the south row's gates the most, being nearest the pin).
Most of the remaining hold buffers sit on scan paths in ``u_write_data``,
whose chains cross between gated groups.

Routing
-------

Global routing had no overflow (77 s, against 4,954 overflowed resources
after 10 rounds in run 9), so it repairs on its routes again. Detailed
routing took five rounds and 46 minutes::

    Number of violations = 7580.
    Number of violations = 706.
    Number of violations = 332.
    Number of violations = 5.
    Number of violations = 0.

The spine stays at 40 um. Its routed wire uses 37.6% of the M3 tracks,
24.3% of M5 and 5.5% of M7 over the die's height (``make spine-usage``), and
global routing had no overflow anywhere; a narrower spine would save at most
a few percent of the die, whose size the partitions set.

Our routed timing (extracted, read back through a SPEF) then read setup
-22.5 ps at SS on three ``u_clock_control`` registers behind a chain of 17
hold buffers from ``axi4_arvalid``, hold -2.8 ps at FF on ``u_mbist/bus``
(THS -7.0 ps), and 41 pins over the 320 ps slew limit. Thirty-two of those
are the AXI response outputs held at OKAY: one TIELO cell drives all 32
output buffers across the die (up to 624 ps). The ECO stage swapped 138
drivers to LVT for slew and 55 cells on the failing setup paths, which
brought our setup to +9.9 ps and left hold at -2.8 ps.

Left for a later pass, since each needs the router:

* a tie cell for each constant output (``repair_tie_fanout`` before
  placement);
* repeaters on the long nets into the partitions' ``rd_data`` and
  ``scan_in`` pins, which read up to about 1.5 ns at the far end. The
  partitions' timing views put no slew limit on their inputs, so repair never
  saw them;
* the hold misses on ``u_mbist/bus``.

Sign-off
--------

``signoff run signoff/mcfe_top.toml -j 10 --record`` on this layout: 23 of
29 checks passed, DRC among them (0 violations on the 297 windows drawn, 59
minutes), and setup in every mode and corner (+10.4 ps). It failed::

    FAIL  grid         fail connected/VDD: 2000 pins and shapes are cut off
    FAIL  lvs          fail opens: 2 of 33798 nets open: VDD (...), VSS (...)
    FAIL  ir           VDD is not in one piece; see the check grid
    FAIL  electrical   fail slew/func/SS: 33 pins over; worst _32_/A 0.6089 ns
    FAIL  slack        fail hold/func/FF: -0.002775 ns, u_mbist/state[1] to
                       u_mbist/bus[12]; 5 of 13774 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.090663 ns (at most
                       0.0625), u_clock_control/arvalid_q[4]; 12 of 456 over
                       fail slew/func/TT: 218.84 ps (at most 60),
                       u_read_data/dram_rd_ready; 8 of 5035 pins over

The grid, LVS and IR misses have one cause. The top's M5 straps stand
10.8 um apart from an offset of 1.08 um, so with the strips widened to 8 um
the east strip (x 315.0 to 322.6 um) got none, and its M1 and M2 rails reach
nothing. The offset is now 3.78 um, which puts a pair in each strip and four
in the spine. The slew miss is the tie cell; ``flow/global_place.tcl`` now
gives each load its own (``split_tie_cells`` in the top's settings). Neither
change had been through a finished run when this record was written.

Our own checks on this layout: scan shift through all 125 chains passes,
the four-state reset simulation passes (73 control outputs), the design
figures pass (SLVT 0.1%, utilization 75.6% of the core with the partitions),
and flat timing of both levels fails on hold in all six sessions (worst
-7.9 ps at SS, -5.3 ps across the boundary at u_port3) with setup met
(+3.9 ps, inside a partition).

Run 12: grid offset and tie cells
---------------------------------

The same flow with the M5 offset at 3.78 um and a tie cell for each load
(45 TIELO cells), from the floorplan on. Global routing again had no
overflow, and detailed routing reached 0 violations in seven rounds. The
ECO swapped 136 drivers for slew and found no RVT cell to swap on the
failing setup paths. Sign-off ran on it for grid, LVS, IR, electrical,
slack and clocks only (``--only``, its own ``--out``), DRC being an hour at
this level:

* grid and LVS now pass: every rail reaches the grid, and no net is open;
* slew: 1 pin over the limit (323 ps), against 33;
* setup misses by 19.8 ps at SS on three ``u_clock_control`` registers
  behind the hold-buffer chain from ``axi2_arvalid``, which run 11's ECO had
  mended by swapping that chain to LVT. Here our own routed timing read
  +2.9 ps on the same path, so the ECO left it;
* hold misses by 20.9 ps at FF on 7 endpoints, scan inputs of
  ``u_arbiter`` among them.

* IR, now measurable: VDD drops 2.22% against the top's 2.0% (15.6 mV, at
  u_port7 in the north-east), VSS passes;
* clocks: 6 port registers more than 62.5 ps from the mean (84 ps), and 3
  clock pins over 60 ps of slew at TT (75.5 ps).

Flat timing of both levels on this layout (``make flat-timing`` with run
12's netlist and parasitics) fails in all six sessions: setup -9.8 ps at SS
in func and mbist, hold -20.9 ps at FF and -11.8 ps at SS.

The hold-buffer chains on the AXI valid inputs into ``u_clock_control``
come from hold repair against those registers' late clock (they are the
ones over the port skew limit), so the lasting fix is in the tree, not in
the ECO.
