Partition back end, first trial
===============================

Run: the partition of commit 024a285 through scan stitching, the clock tree,
repair, global and detailed routing and fill, eight threads, 84 minutes in
all. The scripts of this trial were still changing while it ran, so its
database is not a result of any commit. It decided four changes to the flow.

Global routing ended with no overflow, and detailed routing with 0
violations after 6 rounds (about 70 minutes). The last two faults, M3 spacing
to VDD, cleared in the last round. Timing after routing, extracted, one
corner a session (``5_3_timing_*.rpt``)::

    MODE func CORNER SS propagated clocks, extracted wires
    WNS -3020.4 ps
    WHS -28.1 ps
    u_open_rows/g_bank[6].row_q[0]$_DFF_P_/SI  1417.90 4400.62 -2982.72 (VIOLATED)
    read_data[15]$_DFF_P_/D (hold)              277.28  249.13  -28.15 (VIOLATED)
    CLOCK clk 5469 registers, insertion 160.7 to 254.8 ps, mean 235.9 ps

=================================== ============ ============ ============
figure                              func SS      func FF      shift SS
=================================== ============ ============ ============
WNS                                 -3,020.4 ps  -2,899.9 ps  +1,130.5 ps
WNS without scan port setup         +95.7 ps     +180.8 ps    +1,130.5 ps
WHS                                 -28.1 ps     -24.1 ps     -21.9 ps
=================================== ============ ============ ============

Causes and fixes:

* The constraints gave ``scan_in`` and ``scan_out`` the 4 ns shift budget in
  func and mbist too, against the 1.25 ns clock. With ``scan_en`` held low no
  flop takes its scan input and the tester reads ``scan_out`` only in shift,
  so their setup is now checked in shift alone. The gate-level scan
  simulation asserts that captured state does not depend on ``scan_in`` with
  ``scan_en`` low.
* Hold failed on input ports (``rd_data`` to ``read_data``) because the
  extracted clock arrives at those registers later than the placement
  estimate, and the port's minimum delay counts from the mean arrival. Hold
  is now repaired again on global-route parasitics with a 15 ps margin.
* Hold buffers for the register files went on the functional leg only, since
  repair saw func alone. Repair now runs in func and then in mbist by
  switching the BIST select case analysis, with the mux-to-SRAM nets held
  untouched, so that mbist buffers land on the BIST leg.
* ``scan_en`` and ``test_mode`` had no port buffer, because ``buffer_ports``
  skips inputs under case analysis. The stitching stage buffers them.

Not checked in this trial: GDS, sign-off, the timing views and the top above
it. SLVT was 0.1% of cells, with 1,148 hold buffers.
