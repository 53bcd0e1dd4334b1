Partition views with the partition's OCV
========================================

The top times each partition through its Liberty views, one a corner,
which ``flow/abstract.tcl`` writes with ``write_timing_model`` on the
routed and extracted partition. We wrote the three views again in a build
area of their own (``build/scratch/views_ocv``) from a copy of
``build/mcfe_port/final/mcfe_port.odb`` with the flow of this change. The
old flow's views of that database are identical to those in
``build/mcfe_port/views``, bar the comment line. The views in
``build/mcfe_port/views`` were not rewritten, and the top was not run on
the new ones.

Cause
-----

The record "Top sign-off pass" (section Sign-off) found the slow view's
setup time on ``axi_rready`` (falling) at 139.2 ps, where the partition
alone with its 5% OCV needs 174.0 ps. The cause is that
``write_timing_model`` leaves the SDC's derates out of the views.

How the top reads a view decides what the view must hold. A netlist with
one ``mcfe_port`` instance and the slow view, in an OpenSTA session with
the top SDC's four derates (cell and net delay, 0.95 early and 1.05 late)
and without them:

================================= ============= =============
arc of the slow view              no derate     top's derates
================================= ============= =============
``clk`` to ``axi_arready``, 4 fF  433.19 ps     454.85 ps
``axi_rready`` setup, falling     139.16 ps     139.16 ps
``axi_rready`` hold, rising       189.82 ps     189.82 ps
================================= ============= =============

OpenSTA applies the top's cell delay derate to the view's delay arcs and
leaves its check arcs alone, as those take a ``-cell_check`` derate only,
which the top does not set. So the views' input checks must carry the
partition's OCV themselves, while each output arc must give the
partition's derated arrival once the top has applied its own 1.05 (late)
or 0.95 (early).

Timing the output arcs against the partition showed two more faults of
``write_timing_model``, neither of them a derate:

* It counts each output's SDC load twice, once in the arrival it measures
  at the port and again in the driver delay it adds for each point of the
  table. At the SDC's load the slow view read 4.3 to 24.1 ps above the
  partition's own arrival without derates (433.19 ps against 426.74 ps on
  ``axi_arready``). With the output loads set to zero in a copy of the
  SDC, the arrival at ``axi_arready`` fell to 420.11 ps and the tables
  came within -5.3 to -0.2 ps of the arrivals at the SDC's load.
* Every view holds the late arrival. The fast view, which the top uses
  for hold, thus gave the partition's outputs 9.4 to 19.3 ps later than
  their derated early arrival, the double count included.

Note that ``set_load`` after the SDC has been timed did not change the
arrival at ``axi_arready`` (426.74 ps at 0, 2.88 and 4 fF), so the load
cannot simply be taken off before the model is written.

Fix
---

``flow/abstract.tcl`` still writes the model (now
``mcfe_port_<view>_model.lib``), and then in the same session:

* Each input other than a clock is timed from each edge, with the derates
  and again without, through the five worst paths to each capturing clock.
  Setup is the data delay plus the setup time less the capturing
  register's clock delay, and hold is that clock delay less the data delay
  plus the hold time. Without derates this gives the model's own values to
  within 0.001 ps on all 1,810 check arcs of every view. Each check moves
  by the difference.
* Each output's derated arrival after its clock edge is taken at the SDC's
  load, late for the slow and typical views and early for the fast one.
  Each delay table moves as a whole so that, at the SDC's load plus the
  pin's own wire, it reads that arrival divided by the top's derate. The
  transition tables stay.
* Every signal pin (463 inputs, 368 outputs) gets ``max_transition`` 320
  ps, the kit libraries' ``default_max_transition``. Each output gets the
  ``max_capacitance`` of the cell pin that drives it inside the partition,
  which is 184.32 fF for the 350 outputs on ``BUFx4_ASAP7_75t_L`` and
  92.16 fF for the 18 on ``BUFx2_ASAP7_75t_L``. Both are converted to the view's units
  (ps and fF).

``flow/view_derate.py`` makes these edits from the session's measures
(``mcfe_port_<view>_ocv.tsv``) and stops on any arc without a measure, any
measured check without an arc, a port missing from the view or a line it
cannot parse. The ECO's "PARTITION INPUT SETUP" pass, a 35 ps setup margin
on paths into partition inputs that stood in for the missing OCV, is
removed from ``flow/eco.tcl``.

How far each view moved:

======== ================== ===========================
view     input checks       output arcs
======== ================== ===========================
slow     +6.1 to +34.9 ps   -24.1 to -4.3 ps (late)
typical  +4.6 to +24.8 ps   -15.4 to -3.0 ps (late)
fast     +3.7 to +19.3 ps   -20.3 to -9.9 ps (early)
======== ================== ===========================

The largest check moves are on ``axi_rready`` (falling), the smallest on
``ring_rst_n``.

Check
-----

``make view-check`` (``tools/view_check``) times the partition alone with
its SDC and derates, and reads each view in a netlist of its own with the
top SDC's derates. It compares every input check and output arc, setup
and late arrivals at SS and hold and early arrivals at FF, and fails on a
difference over 2 ps, a missing view, a pin missing on either side, an
arc on one side only, or a line it cannot parse. The 2 ps lies below the
smallest difference on any arc of the raw views (3.8 ps, a hold at FF) and
well above the 0.01 ps to which the new views match. ``make
view-check-fails`` writes raw views with
``tests/cases/view_check_raw_views.tcl``, as the old flow did, and expects
the check to fail on them.

Ten worst of each kind, partition alone against the view as the top reads
it, before (raw views) and after:

====== ======= ===================== ===== ======== ========= ========= =========
corner kind    pin                   edge  clock    partition raw view  new view
====== ======= ===================== ===== ======== ========= ========= =========
SS     setup   ``axi_rready``        fall  clk      174.03    139.16    174.03
SS     setup   ``axi_arvalid``       rise  clk      127.28    95.82     127.28
SS     setup   ``axi_rready``        rise  clk      124.86    92.59     124.86
SS     setup   ``axi_awvalid``       rise  clk      120.72    89.89     120.72
SS     setup   ``axi_wvalid``        rise  clk      104.40    74.23     104.40
SS     setup   ``axi_awvalid``       fall  clk      83.65     54.03     83.65
SS     setup   ``axi_arvalid``       fall  clk      81.27     52.22     81.27
SS     setup   ``axi_wvalid``        fall  clk      66.92     38.73     66.92
SS     setup   ``ring_in_data[3]``   fall  ring_clk 56.39     48.79     56.39
SS     setup   ``ring_in_data[3]``   rise  ring_clk 56.35     49.14     56.35
SS     late    ``scan_out[7]``       fall  clk      676.71    696.04    676.71
SS     late    ``scan_out[7]``       rise  clk      664.78    687.83    664.78
SS     late    ``scan_out[8]``       fall  clk      605.43    624.61    605.43
SS     late    ``scan_out[12]``      fall  clk      588.70    608.05    588.70
SS     late    ``scan_out[11]``      fall  clk      587.17    606.35    587.17
SS     late    ``scan_out[8]``       rise  clk      585.55    608.54    585.55
SS     late    ``scan_out[9]``       rise  clk      579.56    604.82    579.56
SS     late    ``scan_out[12]``      rise  clk      578.85    601.93    578.85
SS     late    ``scan_out[11]``      rise  clk      568.00    591.00    568.00
SS     late    ``scan_out[9]``       fall  clk      562.79    584.50    562.79
FF     hold    ``rd_data[56]``       fall  clk      154.74    143.52    154.74
FF     hold    ``rd_data[26]``       fall  clk      149.09    137.58    149.09
FF     hold    ``rd_data[56]``       rise  clk      148.45    137.39    148.45
FF     hold    ``rd_data[2]``        fall  clk      146.46    134.65    146.46
FF     hold    ``rd_data[11]``       fall  clk      145.49    133.72    145.49
FF     hold    ``rd_data[24]``       fall  clk      145.28    133.59    145.28
FF     hold    ``rd_data[12]``       fall  clk      144.73    132.89    144.73
FF     hold    ``rd_data[61]``       fall  clk      144.62    132.79    144.62
FF     hold    ``rd_data[26]``       rise  clk      143.50    132.19    143.50
FF     hold    ``rd_data[33]``       fall  clk      143.37    131.54    143.37
FF     early   ``ring_out_data[15]`` rise  ring_clk 94.66     104.83    94.66
FF     early   ``ring_out_data[4]``  rise  ring_clk 94.83     104.63    94.83
FF     early   ``ring_out_data[14]`` rise  ring_clk 95.29     105.51    95.29
FF     early   ``ring_out_data[9]``  rise  ring_clk 95.40     105.48    95.40
FF     early   ``ring_out_data[5]``  rise  ring_clk 95.59     105.14    95.59
FF     early   ``ring_out_data[15]`` fall  ring_clk 95.65     105.51    95.65
FF     early   ``ring_out_data[4]``  fall  ring_clk 95.70     105.18    95.70
FF     early   ``ring_out_data[6]``  rise  ring_clk 96.08     105.81    96.08
FF     early   ``ring_out_data[9]``  fall  ring_clk 96.23     106.10    96.23
FF     early   ``ring_out_data[5]``  fall  ring_clk 96.25     105.61    96.25
====== ======= ===================== ===== ======== ========= ========= =========

All in ps. Over every arc compared:

======================= ====== =================== =================
kind                    arcs   raw view less       new view less
                               partition           partition
======================= ====== =================== =================
setup, SS               892    -34.86 to -6.12 ps  0.00 ps
late arrival, SS        728    +4.52 to +25.25 ps  0.00 ps
hold, FF                918    -13.12 to -3.78 ps  0.00 ps
early arrival, FF       728    +9.36 to +19.29 ps  0.00 ps
======================= ====== =================== =================

The raw views failed on all 3,266 arcs (``view check: FAIL``), the new
ones passed on all of them::

    SS: PASS, 0 faults, tolerance 2.0 ps
    FF: PASS, 0 faults, tolerance 2.0 ps
    view check: PASS

Commands
--------

Each view session ran at four threads, in 4.3 to 4.9 minutes and 1.0 to
1.2 GB::

    env PROJECT_ROOT=/work/main LEVEL=mcfe_port STAGE_DIR=$S/views \
      INPUT_DB=$S/mcfe_port.odb SIGNOFF_MODE=func CORNER=SS|FF|TT \
      openroad -exit -no_init -threads 4 flow/abstract.tcl
    make view-check VIEW_CHECK_DIR=$S/check VIEW_CHECK_VIEWS=$S/views \
      VIEW_CHECK_DB=$S/mcfe_port.odb VIEW_CHECK_SPEF=$S/views/mcfe_port.spef
    make view-check-fails VIEW_CHECK_DIR=$S/check VIEW_CHECK_DB=$S/mcfe_port.odb \
      VIEW_CHECK_SPEF=$S/views/mcfe_port.spef

with ``S=build/scratch/views_ocv``. The check took 2.6 minutes and its
failing case 3.3 minutes. The check also failed, as it must, on a missing
view folder, on a view with one line of text that is no Liberty, and on a
view without the ``axi_rready`` pin.

Not checked
-----------

* The output arcs are compared at the SDC's load, where they are set. At
  the top's own loads they follow the driver's table, which leaves out
  the resistance of the partition's output wire (up to 5.3 ps on
  ``req_bank[2]`` in the zero-load model above).
* The slow view's hold arcs and the fast view's setup arcs carry the
  derates too, but the check compares neither, nor the typical view.
* Each view holds one arrival per output. At SS the top's hold on paths
  from the partition's outputs reads the late arrival with its 0.95, which
  is 7.9 to 20.3 ps later than the partition's early arrival, so hold at
  SS across the boundary stays optimistic by that much.
* The clock insertion arcs (``min_clock_tree_path``, ``max_clock_tree_path``)
  are left as written, without derates.
* The input checks are scalars at zero input slew, as before. A slow edge
  from the top reaches the partition's first cells later than the view
  assumes.
* The placed partition's views (``abstract-port``) run the same script.
  Only the slow one was written, on a copy of
  ``build/mcfe_port/place/mcfe_port.odb`` with ideal clocks, where its
  1,780 input checks moved by +1.1 to +19.5 ps. It was not checked.
* The top was not timed or signed off with the new views, and the ECO was
  not rerun without its input setup pass. Flat timing was not run.
* The partition's RTL has since changed (register slices on the R and B
  channels), so its views must be written again from the rebuilt
  partition. ``views-port`` and ``abstract-port`` list
  ``flow/view_derate.py`` among their inputs, so they rerun.
