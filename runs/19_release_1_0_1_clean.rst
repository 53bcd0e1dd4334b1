19. Release 1.0.1 from an empty build folder
============================================

Both levels were built by ``make signoff`` (``tools/signoff_all.sh``) in a
fresh clone of commit 1512b5e, whose flow inputs are those of commit
20ba1b6, into an empty build folder on a new machine: 15 AMD EPYC cores
(family 25, model 1, stepping 1, microcode 0x1000065) and 48 GB. No stage
was copied from an earlier run. The partition is run 31 and the top run
32; run 33 is a second build of the top on the same machine, from copies
of run 32's stages up to the tree. Every layout stage ran at eight
threads, the partition's detailed route at 14.

Run 31: the partition
---------------------

Synthesis took 40 s and the whole layout 69 minutes of stages, from 18:51
to 19:59 UTC, the detailed route 38 of them at 14 threads (81 minutes in
run 28, beside two top builds). Every figure the flow prints equals run
28's:

=========================== =============== ============== ============================
stage                       setup (SS)      hold (FF)      notes
=========================== =============== ============== ============================
after the tree              +15.7 ps        +8.6 ps        1,367 hold buffers, as in
                                                           run 28
global route                +6.0 ps         +14.4 ps       543 + 2 hold buffers, no
                                                           overflow
detailed route              -2.8 ps         +11.1 ps       0 violations after 7 rounds:
                                                           11,191, 1,819, 1,163, 38, 2,
                                                           2 and 0, as in run 28
ECO                         +8.2 ps         +11.1 ps       23 LVT swaps for setup, no
                                                           hold buffers
limits, SS / FF             +8.2 / +143.6   +34.7 / +11.1  0 transition, 0 capacitance
=========================== =============== ============== ============================

The final DEF's sha256 begins 14989804ff3ec502 and the netlist's
0974972c082b83c8; run 28 recorded neither. Its picture, drawn by
``tools/layout_picture.tcl`` at 0.2 um a pixel, is byte for byte
``pictures/mcfe_port_final_run28.png``.

Sign-off (``signoff run signoff/mcfe_port.toml --record -j 6``, beside the
top's layout)::

    SIGNOFF PASS mcfe_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``signoff.csv``'s partition rows with the same values
that run 28 had written: git saw no change to the file. Setup +8.2 ps
(func, SS), hold +11.1 ps (FF), 15.20 mW, IR drop 0.219%, 54.1%
utilization, die 130.248 x 92.88 um.

Then, with ``signoff/pending`` empty in the working tree, ``signoff run
signoff/mcfe_port.toml --release -j 6 --out
build/signoff/mcfe_port_release``, beside the top's detailed route::

    SIGNOFF PASS mcfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks in the same run::

    view_check       SS: PASS, 0 faults; FF: PASS, 0 faults
    scan_shift_port  14 chains: PASS
    reset_x_port     23 control outputs, 0 failed: PASS
    figures_port     SLVT 49 cells (0.2%), utilization 54.1%: PASS

Run 32: the top
---------------

``make final-top`` in the same run, from 19:59 to 21:24 UTC (85 minutes of
stages, beside the partition's sign-off and its release run). Up to global
route every figure equals run 29's; from detailed route on, they do not:

=========================== =============== ============== ============================
stage                       setup (SS)      hold (FF)      notes
=========================== =============== ============== ============================
after the tree              +10.1 ps        +10.0 ps       799 hold buffers, as in
                                                           run 29
global route                +10.8 ps        +15.0 ps       398 hold buffers, as in
                                                           run 29
detailed route              +16.1 ps        +7.8 ps        0 violations after 9 rounds
                                                           (9,021, 1,113, 550, 7, 3, 3,
                                                           1, 1, 0), 46 minutes; run
                                                           29 left 1 after 12
ECO                         +16.5 ps        +7.8 ps        no swaps, no hold buffers;
                                                           456 route-check markers,
                                                           their 162 nets routed again
                                                           to 0 violations (run 29: 436
                                                           and 158)
limits, SS / FF             +16.1 / +276.5  +9.3 / +7.8    0 transition, 0 capacitance
=========================== =============== ============== ============================

The final DEF's sha256 begins 7449086cadaa961f and the netlist's
7f176905c763baa3, where runs 29 and 30 gave d6b23eeba4a85eb2 and
8eb3fbc371ba89dc.

Sign-off (``signoff run signoff/mcfe_top.toml --record -j 10``, beside the
gate-level checks), from 21:27 UTC::

    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================================ ====================
figure                           run 32                           run 26 (record 17)
================================ ================================ ====================
setup, func, SS                  +16.1 ps (``axi6_wvalid`` to     +4.1 ps
                                 ``u_port6``)
hold, FF                         +7.8 ps (``scan_in[115]`` to     +1.6 ps
                                 ``u_registers``)
hold, SS                         +9.3 ps                          +9.9 ps
worst transition                 275.5 ps (SS)                    280.5 ps
IR drop, VDD / VSS               1.10% / 1.21%                    1.10% / 1.22%
power, workload, TT              129.1 mW                         129.5 mW
port skew, clk, func, SS         33.9 ps                          44.7 ps
clock slew, TT                   44.3 ps                          37.1 ps
utilization                      80.6%                            80.6%
================================ ================================ ====================

``--record`` rewrote the top's rows of ``signoff.csv``.

Our gate-level checks on run 32, in the same run::

    scan_shift_top   125 chains: PASS
    reset_x_top      73 control outputs, 0 failed: PASS
    figures_top      SLVT 4 cells (0.0%), utilization 80.6%, clk insertion
                     324.6 to 672.5 ps at SS: PASS

On sign-off's netlists and parasitics, in the same run::

    design     mode   corner   setup ps       TNS ps    hold ps  boundary setup   boundary hold  unconstrained  unannotated  result
    mcfe_top   func   SS            8.2          0.0       -1.0            28.5            26.3              0            0  FAIL(hold)
    mcfe_top   func   FF          278.8          0.0        5.2           278.8             9.6              0            0  PASS
    mcfe_top   shift  SS          539.2          0.0       -1.0          1021.6            26.3              0            0  FAIL(hold)
    mcfe_top   shift  FF          832.4          0.0        5.2          1135.4             9.6              0            0  PASS
    mcfe_top   mbist  SS           28.5          0.0       -1.0            28.5            26.3              0            0  FAIL(hold)
    mcfe_top   mbist  FF          278.8          0.0        5.2           278.8             9.6              0            0  PASS
    flat timing: FAIL

                partition    top own      total
    load mW         6.187      7.468     56.967
    idle mW         0.061      1.611      2.099
    idle_power_pct 3.7 (limit 15)
    idle power: PASS

    signoff: failed steps: flat_timing
    signoff: 12 passed, 1 failed

So ``make signoff`` failed, and the design is not signed off. The failing
path lies inside the top, from the scan input ``scan_in[115]`` through its
hold buffer and input buffer to ``u_registers/slot_port[91]``'s SI pin::

    564.7  564.7   clock network delay (propagated)
      0.0  564.7 v input external delay
      1.3  566.0 v scan_in[115] (in)
     26.7  592.7 v hold9020/Y (BUFx2_ASAP7_75t_R)
     34.8  627.5 v scan_input115/Y (BUFx4_ASAP7_75t_L)
     23.4  650.9 v u_registers/slot_port[91]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
    638.1  638.1   clock network delay (propagated)
      8.0  646.1   clock uncertainty
      5.8  651.9   library hold time
           -1.0   slack (VIOLATED)

The top's sign-off reads the same path at +9.3 ps (SS) and +7.8 ps (FF),
and the flow's routed timing at +9.1 ps (SS). The two part at the
reference of the port budget. The SDC times the scan inputs from the
register whose clock arrives nearest the mean arrival of the level's
registers (``at_mean_arrival``). Sign-off at the top picks
``u_write_data/g_entry[14].value[133]``, clocked at 574.9 ps at SS. Timed
flat, the partitions' 44,816 registers join that mean, and the register
chosen is clocked at 564.7 ps, 10.2 ps earlier; the capture clock is the
same in both (638.1 ps). The top's hold repair aims 10 ps above zero
against its own reference, and ECO hold repair runs only when the level
misses hold, so a port path left at +9.3 ps has no room for the shift.
Run 26's flat timing had read +17.3 ps at SS; its routing left more on this
path.

Where runs 29 and 32 part
-------------------------

Run 32's top matches run 29's stage by stage up to global route: the same
799 hold buffers after the tree, +10.1 ps and +10.0 ps there, the same 398
hold buffers at global route and +10.8 ps and +15.0 ps after it. Its
detailed route then took 9 rounds to 0 violations where run 29's took 12
and left one, and every figure after it differs. Run 29's databases were
lost with its machine, so where its global route and run 32's differ, if
they do, could not be compared.

On this machine the detailed route repeats. Run 34 (below) ran global and
detailed routing again from copies of run 32's tree stage: its global route
database differs from run 32's in 102 bytes, in two lists of object ids
where one id stands one place earlier, while a DEF and the routing guides
written from each, and every net's pin order and every instance's id, are
the same; its routed database is the same file as run 32's
(``route/mcfe_top.odb``, sha256 294b21ab9835cfb8). The same held between
runs 29 and 30 on the machine before. So two builds on one machine agree,
and the builds of two machines part in detailed routing. Run 32's machine
is a family 25, model 1 AMD EPYC; the processor of runs 28 to 30 was
recorded only as 15 AMD EPYC cores, so whether the two differ in model was
not established, and the cause was not found.

Run 33: the ECO with a port margin
----------------------------------

Commit c7f2c57 changes the ECO stage alone. At a level that holds
partitions, every pin that an input port reaches under 15 ps of hold has
its driver stepped to a slower threshold of the same size, as partition
pins' drivers already were, whether or not the level misses hold. The 15
ps cover the 10.2 ps by which the flat reference came earlier at SS.

``make final-top`` in a fresh clone of c7f2c57 (checkout ``relC``), whose
build folder held copies of run 32's stages up to the route check. The
partition's ECO stage ran again, since its script changed, found no port
path under the margin at the partition and wrote the same database as run
31's, so every later partition stage was up to date. At the top::

    ECO 4 endpoints reached from input ports under 15 ps of hold
    ECO u_registers/slot_port[91]$_SDFF_PN0_/SI: 1 threshold steps on its driver, hold 11.3 ps, setup inf ps
    ECO 1 drivers of partition pins and port paths swapped to a slower threshold for hold

The driver is ``scan_input115``, a BUFx4 stepped from LVT to RVT; the other
three endpoints' drivers had no slower twin or no setup to spare. The
limits stage then read setup +16.1 ps (SS) and hold +8.3 ps (FF) and +21.5
ps (SS), with no transition or capacitance miss. The final DEF's sha256
begins ac785ca18cbf2281 and the netlist's 14f4a615140d3cd1.

Sign-off (``signoff run signoff/mcfe_top.toml --record -j 10``)::

    SIGNOFF PASS mcfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +16.1 ps (``axi6_wvalid`` to ``u_port6``), hold +8.3 ps at FF
(``u_port2/wd_mask[2]`` into ``u_write_data``) and +21.5 ps at SS on
``scan_in[115]``; every other figure of run 32's table is unchanged to the
digits shown. Our checks on it::

    make scan-shift-top   125 chains: PASS
    make reset-x-top      73 control outputs: PASS
    make figures-top      SLVT 0.0%, utilization 80.6%: PASS

Flat timing and idle power, on its sign-off's netlists and parasitics::

    design     mode   corner   setup ps       TNS ps    hold ps  boundary setup   boundary hold  unconstrained  unannotated  result
    mcfe_top   func   SS            8.2          0.0       11.2            28.5            26.3              0            0  PASS
    mcfe_top   func   FF          278.8          0.0        8.8           278.8             9.6              0            0  PASS
    mcfe_top   shift  SS          539.2          0.0       11.2          1021.6            26.3              0            0  PASS
    mcfe_top   shift  FF          832.4          0.0        8.8          1135.4             9.6              0            0  PASS
    mcfe_top   mbist  SS           28.5          0.0       11.2            28.5            26.3              0            0  PASS
    mcfe_top   mbist  FF          278.8          0.0        8.8           278.8             9.6              0            0  PASS
    flat timing: PASS

    idle_power_pct 3.7 (limit 15)
    idle power: PASS

=============================== ============== ==============
figure                          run 32         run 33
=============================== ============== ==============
flat hold, SS                   -1.0 ps        +11.2 ps
flat hold, FF                   +5.2 ps        +8.8 ps
sign-off hold, SS / FF          +9.3 / +7.8    +21.5 / +8.3
sign-off setup, SS              +16.1 ps       +16.1 ps
cell area                       4,060.5 um2    4,067.7 um2
=============================== ============== ==============

The cell areas are the figures that ``--record`` wrote.

Run 34: the top again
---------------------

``make final-top`` in a second fresh clone of c7f2c57 (checkout ``relB``),
whose build folder held copies of run 32's stages up to the tree, at nice
10 beside run 33's sign-off and the hand-off. The clone was first started
at 1512b5e as a repeat of run 32 and stopped by hand after detailed
routing; its ECO script was then brought to c7f2c57, whose other stages'
inputs are the same. A second try was killed by the kernel in the route
check for want of memory (20 GB, beside run 33's sign-off); the third ran
through.
``tools/compare_builds.sh`` against run 33:

* global route: the databases differ as files (102 bytes, above), the
  stage's reports are the same;
* detailed route, its timing reports and the route check: the same files;
* the ECO, limits and final stages: the same databases and reports, and
  the final DEF (sha256 ac785ca18cbf2281) and netlist (14f4a615140d3cd1)
  are the same files. The GDS files differ, as in runs 29 and 30; what in
  them differs was not examined.

Hand-off and release
--------------------

``make handoff`` in run 32's checkout wrote the views of 1512b5e, and
``make handoff-check`` read them back and passed. They are superseded.

In run 33's checkout, ``make handoff`` (with every flow stage up to date)
wrote the views of c7f2c57; its manifest names the commit as "not clean, 1
changed or untracked paths", which is ``runs/signoff.csv``, rewritten by
the top's ``--record`` just before the manifest was written and read by no
view. ``make handoff-check`` read every view back::

    PASS: mcfe_top.gds: outline layer 235/0 (0.0000, 0.0000) to (309.3120, 408.2400) matches the LEF
    handoff check: PASS

``signoff run signoff/mcfe_top.toml --release`` ran on run 32 (before the
port margin)::

    SIGNOFF PASS mcfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and on run 33 (release 1.0.1)::

    SIGNOFF PASS mcfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the partition's at c7f2c57, on run 31's files (its ECO stage at
c7f2c57 wrote the same database, so no later partition stage ran again)::

    SIGNOFF PASS mcfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

A dry run of ``bash .ci/run`` from a fresh clone of 1512b5e, with an empty
HOME and a copy of the shared folder beside it, passed 9 of 9 steps in 8
min 24 s, beside run 31's placement and tree. A second, from a fresh clone of
dea86ef (release 1.0.1 and its record; c7f2c57 changes no file that CI
reads), passed 9 of 9 in 8 min 5 s on an otherwise idle machine.

What was not checked
--------------------

* No single ``make signoff`` has run at c7f2c57 from an empty build
  folder. Run 33 took run 32's stages up to the route check, built from an
  empty folder at 1512b5e, whose inputs c7f2c57 does not change, and run
  34 shows that global and detailed routing repeat from the tree on this
  machine.
* Why the top's detailed route parts between this machine and the one of
  runs 29 and 30 was not found, and the processor model of that machine
  was not recorded.
* Which bytes of the two global route databases differ, beyond their
  place in two lists of object ids, was not found.
* Three port paths under 15 ps at the top kept their drivers (no slower
  twin, or no setup to spare); flat timing passes on them.
* ``make hold-causes`` did not run.
