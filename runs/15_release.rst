15. Hold at the AXI valid inputs, the top's own view, and release 1.0
=====================================================================

Run 19 signed the top off, but flat timing, in which both netlists are
timed together with the derates, missed hold by 0.4 ps at FF on
``axi7_wvalid`` into ``u_port7/u_w_skid/write_pointer``, where the top's
sign-off through the partition views read +0.8 ps (record 14). The top's
own Liberty view for the hand-off did not build either. This record gives
the cause and fix of both, the trial that judged the fix (run 20), and the
release run (run 21).

Cause of the flat hold miss
---------------------------

The ECO's ``repair_timing -hold`` works to a 10 ps margin, and leaves
endpoints where a buffer on the net would cost another load its setup
(RSZ-0064). Run 19's ECO then gave a buffer of its own only to the
partition pins it had left under zero, and left those above zero where
repair had put them. Run 19's ECO log, and sign-off's hold report of the
same layout, show them::

    ECO WHS -5.7 ps before on 83 endpoints, 0.6 ps after on 0, SS and FF
    (sign-off, func, FF)  axi7_wvalid -> u_port7   0.8 ps
                          axi1_wvalid -> u_port1   1.3 ps
                          axi7_awvalid -> u_port7  1.4 ps
                          axi6_wvalid -> u_port6   6.7 ps
                          axi0_wvalid -> u_port0   8.2 ps

Timed flat, ``axi7_wvalid`` read -0.4 ps. Its path is the top's input
buffer (an SLVT ``BUFx6f``, chosen by setup repair), the partition's input
buffer and two AO21 cells to the W skid buffer's write pointer. The 1.2 ps
between the two timings was not traced to a single cause. Read from the two
reports: flat timing refers the input delay to a top register whose clock
it reads at 363.4 ps, where sign-off reads 366.2 ps, and it times the
partition's side of the check through the partition's own clock tree
(422.8 ps at the register, 4.7 ps of library hold), where sign-off reads
the view's single hold value of 142.8 ps at ``u_port7/clk`` (234.8 ps). A
thin hold at these pins is the cause that the fix below acts on: the gap
between the two timings stays.

Fix
---

``flow/eco_hold.tcl`` (commit f074e41):

* every partition pin left under the ECO's 10 ps margin is taken, not only
  those under zero;
* a pin under zero gets a BUFx2 LVT of its own while its setup keeps
  30 ps, as in run 19; a pin above zero gets one only while its setup
  keeps 40 ps, since the buffer takes about 30 ps of setup at SS (a first
  try with 30 ps left ``u_port7/axi_awvalid`` at 0.9 ps of setup);
* a pin still under the margin has the top's driver of its net swapped to
  the next slower threshold of the same size, SLVT to LVT and LVT to RVT,
  which keeps its pins, footprint and routed wire, while every path
  through that driver keeps 15 ps of setup; a swap that breaks this is
  undone.

The gap between flat timing and timing through the views is not mended,
and stays listed among the weaknesses.

Run 20: the fix on run 17's routed top
--------------------------------------

The ECO of commit f074e41 ran on run 17's routed top (the input of run
19's ECO), at four threads, with run 17's partition views; its database
was then extracted and timed flat at FF in func with run 17's partition
netlist and parasitics. The ECO's own lines::

    ECO u_port0/axi_wvalid: 1 pin buffers, hold 8.3 ps, setup 11.5 ps
    ECO u_port0/axi_awvalid: 1 pin buffers, hold 7.9 ps, setup 16.2 ps
    ECO u_port7/axi_wvalid: 0 pin buffers, hold 0.6 ps, setup 29.1 ps
    ECO u_port7/axi_awvalid: 0 pin buffers, hold 1.3 ps, setup 33.2 ps
    ECO u_port1/axi_wvalid: 1 pin buffers, hold 15.1 ps, setup 14.4 ps
    ECO u_port6/axi_wvalid: 0 pin buffers, hold 6.6 ps, setup 35.2 ps
    ECO u_port0/axi_arvalid: 0 pin buffers, hold 9.3 ps, setup 33.7 ps
    ECO u_port7/axi_wvalid: 2 threshold steps on its driver, hold 4.9 ps, setup 15.2 ps
    ECO u_port7/axi_awvalid: 2 threshold steps on its driver, hold 3.8 ps, setup 24.2 ps
    ECO u_port6/axi_wvalid: 2 threshold steps on its driver, hold 10.6 ps, setup 22.0 ps
    ECO u_port0/axi_arvalid: 1 threshold steps on its driver, hold 10.3 ps, setup 30.2 ps
    ECO 4 drivers of partition pins swapped to a slower threshold for hold
    ECO WHS -5.7 ps before on 83 endpoints, 3.8 ps after on 0, SS and FF
    ECO detailed route: 0 violations, 0 unrouted nets

Flat timing (``make flat-timing`` with ``FLAT_MODES=func FLAT_CORNERS=FF``
and the trial's netlist and parasitics)::

    mcfe_top   func   FF   282.4   0.0   3.2   282.4   3.2   0   0  PASS

The worst hold is now +3.2 ps on the same register, against -0.4 ps in
run 19. Only func at FF was timed in this trial; shift and mbist, and SS,
were left to the release run.

The top's own Liberty view
--------------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins and bounded
to their synchronizers by ``set_max_delay`` alone. ``write_timing_model``
still writes a setup arc for each against the synchronizer's clock, and the
OCV step, which measured only register checks, found nothing to move it by::

    view_derate: 4 arcs have no measurement, first [('ring_rst_n', 'max',
    'rise', 'ring_clk'), ...]

``flow/view_ocv.tcl`` (commits f074e41 and c6e2946) now measures an input
from its path-delay paths when no register check has the same input, edge
and clock, in the same terms as a register check (data less the capturing
clock's delay). On run 19's top the slow view then built, with model and
plain timing agreeing within 0.001 ps on every input; a first form that
left out the clock's delay differed from the model by 651 ps on the reset
arcs. The partition's slow and fast views came out byte for byte as run
17's, since every partition input has a register check.

Run 21: the release run
-----------------------

``make signoff`` (``tools/signoff_all.sh``) ran from a fresh clone of
commit f074e41 into an empty build folder, each layout at eight threads.
Commit c6e2946, which changes only ``flow/view_ocv.tcl``, was pulled into
that checkout during the partition's detailed routing, before any stage
that reads the file had run, so every stage from the partition's views on
ran at c6e2946 and every stage before them has the same inputs at both
commits. Wall time, 01:30 to 04:34 UTC, 3 h 4 min::

    signoff: layout_port passed in 4470 s
    signoff: view_check passed in 91 s
    signoff: layout_top passed in 4537 s
    signoff: signoff_port passed in 4537 s     (joined with the top layout)
    signoff: scan_shift_port passed in 95 s
    signoff: scan_shift_top passed in 206 s
    signoff: reset_x_port passed in 11 s
    signoff: reset_x_top passed in 81 s
    signoff: figures_port passed in 35 s
    signoff: figures_top passed in 47 s
    signoff: signoff_top passed in 1617 s
    signoff: flat_timing passed in 411 s
    signoff: idle_power passed in 411 s
    signoff: 13 passed, 0 failed

with::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition came out as run 17's: its netlist, DEF and three timing
views are byte for byte the same (the GDS differs only in its header's
date). The top took its layout through the flow in 75.6 minutes: tree WNS
-19.1 ps, global route WNS +0.3 ps and WHS +0.9 ps, eight rounds of
detailed routing to 0 violations, routed WNS -8.8 ps at SS and WHS -5.8 ps
at FF, then the ECO::

    ECO 10 cells swapped for setup, WNS 14.0 ps, WHS -5.8 ps (-5.8 ps before)
    ECO u_port0/axi_wvalid: 1 pin buffers, hold 8.3 ps, setup 11.1 ps
    ECO u_port0/axi_awvalid: 1 pin buffers, hold 7.8 ps, setup 15.9 ps
    ECO u_port7/axi_wvalid: 0 pin buffers, hold 0.5 ps, setup 28.7 ps
    ECO u_port7/axi_awvalid: 0 pin buffers, hold 1.1 ps, setup 32.8 ps
    ECO u_port1/axi_wvalid: 1 pin buffers, hold 15.4 ps, setup 13.5 ps
    ECO u_port7/axi_wvalid: 1 threshold steps on its driver, hold 2.1 ps, setup 23.4 ps
    ECO u_port7/axi_awvalid: 2 threshold steps on its driver, hold 3.7 ps, setup 23.9 ps
    ECO WHS -5.8 ps before on 84 endpoints, 2.1 ps after on 0, SS and FF
    ECO detailed route: 0 violations, 0 unrouted nets

Here ``axi7_wvalid``'s driver took one threshold step, not two: the second
would have left less than 15 ps of setup through it, and was undone.

Figures
~~~~~~~

================================ ===================== =====================
check                            limit                 run 21
================================ ===================== =====================
setup, every mode, SS            0                     partition +1.1 ps,
                                                       top +11.2 ps
                                                       (``axi0_wvalid``)
hold, every mode, FF             0                     partition +10.8 ps,
                                                       top +1.3 ps
                                                       (``axi7_wvalid``)
hold, SS                         0                     top +34.8 ps
flat timing, setup / hold        0                     +1.1 ps (SS) /
                                                       +0.6 ps (FF, func and
                                                       shift)
slew, every pin                  320 ps                top 310.9 ps,
                                                       partition 318.6 ps
clock slew, TT                   60 ps                 top 40.8 ps, partition
                                                       36.0 ps; partition
                                                       pins: clk 27.9 to
                                                       29.7 ps, ring_clk
                                                       18.9 to 20.3 ps
port skew, clk, SS               62.5 ps               top 30.1 ps,
                                                       partition 9.9 ps
IR drop                          1% / 2%               partition 0.18% /
                                                       0.19%, top 1.11% /
                                                       1.22% (VDD / VSS)
partition die                    at most 12,200 um2    12,057 um2, 53.8%
top die                          reported              0.1259 mm2, 80.6%
power, workload, TT              reported              partition 15.09 mW,
                                                       top 128.2 mW
idle power / full load           at most 15%           3.6% (2.03 against
                                                       56.11 mW)
SLVT share                       at most 25%           partition 0.0% (14
                                                       cells), top 0.1% (16)
scan shift, gate level           every chain           14 and 125 chains
four-state reset                 no control output X   23 and 73 outputs
================================ ===================== =====================

Flat timing (``build/flat_timing/mcfe_top/summary.txt``)::

    mcfe_top   func   SS      1.1   0.0   14.6     33.7   21.2   0   0  PASS
    mcfe_top   func   FF    284.5   0.0    0.6    284.5    0.6   0   0  PASS
    mcfe_top   shift  SS    510.6   0.0   14.6   1019.7   21.2   0   0  PASS
    mcfe_top   shift  FF    809.3   0.0    0.6   1134.3    0.6   0   0  PASS
    mcfe_top   mbist  SS     14.3   0.0   14.6     33.7   23.3   0   0  PASS
    mcfe_top   mbist  FF    284.5   0.0    3.7    284.5    3.7   0   0  PASS

The worst hold flat is +0.6 ps, on ``u_port7/u_w_skid/write_pointer``
again, and the top's sign-off reads +1.3 ps on the same input through the
views. Hold on this input is met, but thinly; it is listed among the
weaknesses.

Hold buffers by cause (``make hold-causes``): 856 after the tree, 1,366 at
global route and 659 in the ECO, 2,881 in all; the ECO's are 645 on
partition AXI inputs and 14 on register inputs, none on scan paths.

Hand-off and release sign-off
-----------------------------

In the same checkout, still at c6e2946:

* ``make handoff`` (04:28 to 04:57 UTC) found every flow stage of both
  levels up to date and wrote the hand-off views; the top's three Liberty
  views took 8.4 minutes a corner or more, at four threads beside the
  release sign-off. ``make handoff-check`` then read every view back::

      INFO: mcfe_port.lef: BLOCK, 129.816 x 92.88 um, 831 signal pins, VSS on M6, VDD on M6
      INFO: mcfe_top.lef: BLOCK, 308.448 x 408.24 um, 3846 signal pins, VSS on M8 M9, VDD on M8 M9
      PASS: mcfe_top.gds: outline layer 235/0 (0.0000, 0.0000) to (308.4480, 408.2400) matches the LEF
      handoff check: PASS

  The manifest names the commit "not clean, 2 changed or untracked paths":
  ``runs/signoff.csv``, rewritten by the top's ``--record`` in this run,
  and the top's picture, written into ``runs/pictures/`` from the final
  database. Neither is read by any view.
* ``signoff run signoff/mcfe_port.toml --release``, once the partition's
  sign-off in ``make signoff`` had ended, and ``signoff run
  signoff/mcfe_top.toml --release`` once flat timing and idle power, which
  read the top's sign-off folder, had ended::

      SIGNOFF PASS mcfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS mcfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The release runs judged the same figures as the runs in ``make
  signoff``, with ``record`` now compared against ``runs/signoff.csv``.

Release 1.0 is therefore commit c6e2946, with run 21's figures. The
commits that record it change only the README, ``doc/`` and ``runs/``.

What was not checked
--------------------

* Run 21's layouts were not rebuilt a second time to show that the top's
  ECO repeats: the partition repeated run 17 byte for byte, but the top's
  routed database before the ECO differs a little from run 17's (597 route
  check markers against 555, hold before the ECO -5.8 ps against -5.7 ps);
  where it parts from run 17 was not looked into.
* The trial of run 20 timed only func at FF flat; the release run timed
  every mode and corner.
* The gap of about 1.2 ps between flat timing and timing through the views
  on the AXI valid inputs was measured, not explained.
