Polyhalite-MCFE integration notes
=================================

Polyhalite-MCFE is one hard macro (``mcfe_top``, 309.312 by 408.24 um in
run 33) that the SoC places beside each LPDDR5 x16 DRAM controller. Inside it,
eight copies of the port partition (``mcfe_port``) stand in two columns either
side of a spine that holds the arbiter, the data paths to the controller and
the memory BIST controller. The ports, registers and the behaviour seen at
them are in the interface note (*Polyhalite-MCFE interface*), and the design
itself is in the specification (*Polyhalite-MCFE specification*).

These notes are for the engineer who places the block in the SoC. They
describe release 1.0.1 (commit c7f2c57), whose partition was built in run 31
and whose top was built on it in runs 32 and 33. The partition is 130.248 by
92.88 um (12,097 um2, run 31) and the block 309.312 by 408.24 um (0.1263 mm2,
run 33). A few figures
are still those of release 1.0 (run 21), because the check behind them has not
run on the new build, and they say so.

Placement and pins
------------------

We expect the block to be placed with:

* the eight AXI ports on its west and east edges, port n beside ``u_portN``
  (``u_port0`` to ``u_port3`` west from north to south, ``u_port4`` to
  ``u_port7`` east from south to north), so the interconnect reaches each port
  from the side it sits on;
* the DRAM controller abutted to the south edge at the spine, where the
  ``dram_*`` pins, ``clk`` and ``rst_n`` are;
* the ring, scan and test pins on the north edge.

The pins were read from the hand-off LEF of release 1.0.1 (run 33). Positions are pin centres along the edge, from the block's lower
left corner.

=============================== ===== ====== =============== =========================
interface                       pins  edge   layers          position (um)
=============================== ===== ====== =============== =========================
AXI port 0 (``axi0_*``)         402   west   M4, M6          y 309.0 to 369.0
AXI port 1                      402   west   M4, M6          y 209.5 to 269.5
AXI port 2                      402   west   M4, M6          y 136.8 to 203.0
AXI port 3                      402   west   M4, M6          y 37.3 to 103.6
AXI port 4                      402   east   M4, M6          y 37.3 to 103.6
AXI port 5                      402   east   M4, M6          y 136.8 to 203.0
AXI port 6                      402   east   M4, M6          y 209.5 to 268.1
AXI port 7                      402   east   M4, M6          y 309.0 to 367.6
DRAM controller (``dram_*``)    340   south  M5, M7          x 140.4 to 166.6
``clk``                         1     south  M5              x 154.64
``rst_n``                       1     south  M5              x 153.37
ring (``ring_in_*``,            34    north  M7              x 151.6 to 157.0
``ring_out_*``)
``ring_clk``                    1     north  M5              x 154.64
``ring_rst_n``                  1     north  M7              x 157.26
``scan_in``                     125   north  M7 (chains 0 to  x 129.2 to 194.6
                                             55), M5 (56
                                             to 124)
``scan_out``                    125   north  M7 (chains 0 to  x 129.5 to 170.8
                                             55 and 112 to
                                             124), M5 (56
                                             to 111)
``scan_en``, ``test_mode``      2     north  M5              x 164.60, 164.51
``VDD``, ``VSS``                2     die    M8, M9          straps every 12.5 um
=============================== ===== ====== =============== =========================

Signal routing of the block stays on M1 to M7, and its LEF obstructs M1 to M7
over the whole die. M8 and M9 hold nothing but the block's supply straps, which
are its supply pins (section Power). The SoC can route across the block on M8
and M9 between the straps, and must not cut or move them.

Clocks
------

Both clocks enter on M5 at the spine, ``clk`` at the south edge and
``ring_clk`` at the north edge. They are asynchronous to each other, and every
crossing inside the block goes through a two-stage synchronizer or is
qualified by a synchronized signal.

============ ============ ============================ ================ =====================
clock        pin          period                       uncertainty,     insertion to the
                                                       setup / hold     top's registers,
                                                                        mean at SS / FF
                                                                        (run 33)
============ ============ ============================ ================ =====================
``clk``      south, M5    1.25 ns (func, mbist),       40 / 8 ps        628.6 / 368.2 ps
                          10 ns (shift)
``ring_clk`` north, M5    10 ns in every mode          300 / 8 ps       354.8 / 217.4 ps
============ ============ ============================ ================ =====================

The insertion figures come from ``make figures-top`` on run 33, which read
28.2 to 28.9 ps of slew at the partitions' ``clk`` pins and 20.7 to 22.6 ps at
their ``ring_clk`` pins at TT, against the 60 ps clock-slew limit. The same run
signed off a port skew of 33.9 ps on ``clk`` at SS, against 62.5 ps, and a clock
slew of 44.3 ps at TT.

* ``clk`` is the 800 MHz core clock and is shared with the DRAM controller. The
  block's tree starts at its south pin, with a trunk of our own up the spine
  to the root clock gate of each partition.
* ``ring_clk`` is the 100 MHz configuration clock. It must run whenever the
  core leaves reset, because the core loads its configuration over the ring
  before any AXI ready rises.

Resets
------

Both resets are active low and asynchronous at the pins. The top synchronizes
each with two stages on its own clock and uses the result as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The core reset
is stretched to 16 cycles inside the top, so it lasts at least 8 cycles at
each partition.

=============== ============ ======================================================
reset           pin          what it does on its own
=============== ============ ======================================================
``rst_n``       south, M5    Channel reset. Clears the queues, buffers, link,
                             south FIFO, open-row tables and arbiter state, fills
                             the token buckets and stops a running march test.
                             The ring registers keep their values, and the core
                             reloads its shadows from them before any AXI ready
                             rises. Transactions the ports had accepted get no
                             response.
``ring_rst_n``  north, M7    Returns every ring register, the held status copies
                             included, to its reset value. The shadows and the
                             traffic carry on with the configuration the core
                             holds until software updates again. A frame inside
                             a node during the reset is dropped.
=============== ============ ======================================================

``rst_n`` must also reset the DRAM controller, so that no command, beat or tag
crosses the interface across a core reset, and the interconnect must hold no
transaction to the channel when it is asserted.

At power-on:

1. Start ``clk`` and ``ring_clk`` with both resets low.
2. Hold ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles, and ``rst_n``
   low for at least 20 ``clk`` cycles.
3. Release ``ring_rst_n`` first. ``rst_n`` may follow at any time after it,
   never before.
4. Wait for the boot load, after which the AXI readies rise.

The order matters because the core's first load reads the ring side's update
request, which has no known value until the ring reset has acted. Released the
other way round, the four-state reset simulation leaves every AXI ready
unknown.

Bring-up
--------

The reset values enable every port as best effort with no reserved slots, so
traffic can start without programming. A typical bring-up:

1. Release ``ring_rst_n`` and ``rst_n`` with both clocks running.
2. Wait until ``STATUS[0]`` of every node reads 0 (the boot update has ended).
3. Write each partition's ``PORT_TYPE``, timeouts and credit, and the top's
   slot table, throttling and ``IDLE_GATE``.
4. Write ``CONTROL[0]`` of each node and wait for its ``STATUS[0]`` to clear.

DRAM controller
---------------

The controller must keep the order of commands to one 64-byte line among those
it has accepted, pair write beats with write commands in command order, return
four beats for every read command with its tag and without interleaving other
tags inside them, and report its free read and write entries (0 to 64) on
``dram_free_rd`` and ``dram_free_wr``.

Timing budgets
--------------

The block was closed against the budgets below, from ``constraints/mcfe_top.sdc``
and the port limits of ``signoff/mcfe_top.limits.toml``. A budget is the share
of the period that the SoC side takes at the pin, counted from the mean clock
arrival at the top's registers. The minimum delay at every pin is 0 ps.

==================================== ================= ========== ==============
ports                                func, mbist       shift      clock
==================================== ================= ========== ==============
AXI (``axi*``), in and out           625 ps            4 ns       ``clk``
DRAM controller (``dram_*``)         440 ps            4 ns       ``clk``
``scan_en``, ``test_mode``, scan     4 ns              4 ns       ``clk``
chains on ``clk``
ring, and the scan chains on         4 ns              4 ns       ``ring_clk``
``ring_clk`` (124 and 14N + 13)
``rst_n``, ``ring_rst_n``            1.25 ns to the    1.25 ns    ``clk``,
                                     synchronizer                 ``ring_clk``
==================================== ================= ========== ==============

Outside shift ``scan_en`` is held low, so the scan inputs and outputs have no
setup check in func and mbist. The two resets are bounded by a maximum delay
with no hold check, since they are asynchronous at the pins. The func and
mbist constraints of the top are the same, because the BIST select that
separates them is held in each partition.

What the top assumes of the SoC side at each interface, from the same SDC:

================================ ============================= ================
interface                        driver of each input          load on each
                                                               output
================================ ============================= ================
AXI                              ``BUFx4_ASAP7_75t_R``, pin Y  8 fF
DRAM controller                  ``BUFx4_ASAP7_75t_R``, pin Y  4 fF
ring, scan, test, clocks and     ``BUFx4_ASAP7_75t_R``, pin Y  4 fF
resets
================================ ============================= ================

Every pin is held to a transition of 320 ps, and cell and net delays carry a
5% early and late derate in every mode.

The hand-off SDC of each mode carries these budgets as numbers. Each input or
output delay names the register whose clock arrival is nearest the mean
(``-reference_pin``): ``u_write_data/g_entry[14].value[133]$_DFF_P_`` for
``clk`` and ``u_registers/ring_read_threshold[6]$_SDFFE_PN0P_`` for
``ring_clk`` in release 1.0.1 (run 33).

The partition's views are part of the hand-off as well, so its budgets
inside the top are listed here. They come from ``constraints/mcfe_port.sdc``
and the partition's port limits.

================================== ======================= =====================
ports                              func, mbist             shift
================================== ======================= =====================
spine-side inputs                  arrive by 60% (750 ps)  60% (6 ns)
spine-side outputs                 leave by 25% (312 ps)   25% (2.5 ns)
AXI inputs                         725 ps                  4 ns
AXI outputs                        675 ps                  4 ns
ring ports, ``clk_req``            arrive by 60% and leave the same
                                   by 25% of 10 ns
scan chains 0 to 12, ``scan_en``,  4 ns on ``clk``         4 ns
``test_mode``
scan chain 13                      4 ns on ``ring_clk``    4 ns
================================== ======================= =====================

The partition's inputs are driven by ``BUFx4_ASAP7_75t_R``, its spine-side
outputs see 8 fF and its AXI outputs 4 fF, the top's port buffer. The AXI
budget is the top's 625 ps plus 50 ps for that buffer and its wire across the
strip. Inputs keep 50 ps more: the top's budget counts from the mean clock
arrival of its own registers, which came 47 ps after the partitions' in a
trial of the top after its clock tree (run 24). The partition's SDC holds its spine-side ports in shift, and its ring
ports in every mode, to 60% and 25% of the period, which is stricter than the
4 ns of its limits.

Power
-----

The block's grid ends in M8 and M9 straps over the whole die, each 1.8 um wide,
VDD and VSS paired every 12.5 um. M9 runs vertically and M8 horizontally.

============ ===== ============= ====================================
net          layer straps        centre of the first strap (um)
============ ===== ============= ====================================
VDD          M9    24            x 8.64
VSS          M9    25            x 5.44
VDD          M8    33            y 8.64
VSS          M8    33            y 5.44
============ ===== ============= ====================================

The straps were counted in the top's final DEF of run 26, the M9 straps from its
pins and the M8 straps from its special nets. The northmost VDD strap on M8
(y 403.16) is 0.45 um wide and is broken between x 144.1 and 165.1 um.

The M9 straps are the block's supply pins in its database. The hand-off LEF
lists the M8 straps as pins of the same nets as well, since they join the M9
straps through the block's own vias.

The IR analysis of the top fed the grid from points that model the SoC's
flip-chip bumps (``tools/bump_sources.py``, ``[power]`` of
``signoff/mcfe_top.toml``). Each 16 um bump lands on the M9 strap of its net,
taken as five points 3 um apart over 12 um of that strap.

===== ======= ============================ ============ =============
net   bumps   strap columns x (um)         rows y (um)  points
===== ======= ============================ ============ =============
VDD   48      33.64 + 50k, k = 0 to 5       25 to 375    240
VSS   48      55.44 + 50k, k = 0 to 5       50 to 400    240
===== ======= ============================ ============ =============

Both grids have a 50 um pitch and are offset 25 um from each other. The SoC's
bumps must feed the M9 straps at least as densely, or the IR figures below do
not hold.

The specification's static IR limit of 3% per rail is split between the levels,
because their drops add. The SoC grid's own drop down to the block's M9 straps
is outside this budget.

=========== ======= ================================== =====================
level       budget  measured (static, 0.7 V)           run
=========== ======= ================================== =====================
partition   1.0%    VDD 0.165% (1.15 mV), VSS 0.204%   25 (sign-off)
top grid    2.0%    VDD 1.10% (7.7 mV at u_port2),     26 (sign-off)
                    VSS 1.22% (8.51 mV at u_port3)
=========== ======= ================================== =====================

Estimates
---------

The kit's register file views are typical only and carry placeholder power, so
the following figures are estimates:

* every timing figure on a path into or out of a register file, at every
  corner, since the macros are timed on their typical view with a 10% derate;
* the block's power of 129.1 mW at TT under the sustained workload
  (run 33), of which 121.6 mW is the eight partitions at 15.20 mW
  each (run 31), each counting its six SRAMs at the specification's 1.5 mW;
* the IR drops above, which rest on the same power.

Test
----

Scan is full, with 125 chains at the top. The partitions' chains run straight
to the top's scan pins on the north edge, so chain j of ``u_portN`` is top
chain 14N + j.

=============================== ==================== ============ =========
top chains                      flops of             clock        flops
=============================== ==================== ============ =========
14N + 0 to 14N + 11, N = 0 to 7 ``u_portN``          ``clk``      423 each
14N + 12                        ``u_portN``          ``clk``      418
14N + 13                        ``u_portN``          ``ring_clk`` 108
112 to 122                      the top              ``clk``      385 each
123                             the top              ``clk``      382
124                             the top              ``ring_clk`` 417
=============================== ==================== ============ =========

The flop counts come from the chain tables of run 31 for the partitions and
run 33 for the top. Nine chains shift on ``ring_clk`` and the longest chain
holds 423 flops. ``make scan-shift-port`` (run 31) and ``make scan-shift-top``
(run 33) shifted every chain at gate level with these lengths, on each level's
own final netlist: the top's run loads the partitions' final netlists inside
it, not their views.

To shift:

* hold ``test_mode`` high for the whole test, which opens every clock gate,
  the partitions' root gates included;
* raise ``scan_en`` to shift and lower it to capture;
* pulse ``clk`` and ``ring_clk`` at 10 ns, as the shift constraints time them,
  with the scan pins at 4 ns of that period on their own clock;
* shift 423 cycles to load or unload every chain.

Every SDFH drives the next flop's scan input from QN, so each ``scan_out``
repeats its ``scan_in`` after the chain's flop count, inverted when that count
is odd. Outside test, ``test_mode`` and ``scan_en`` must be held low, as the
func and mbist constraints assume.

The memory test runs over the ring. A frame is a header word and a data word.
The header carries the operation in bits 15:14 (1 write, 2 read), the node in
bits 13:10 (0 the top, 1 to 8 ``u_port0`` to ``u_port7``) and the register
address in bits 7:0.

==== ============================================================== ==================
step ring access                                                    header, data
==== ============================================================== ==================
1    write ``PORT_ENABLE`` = 0 to the top                           0x4000, 0x0000
2    write ``CONTROL`` = 1 to the top, then read ``STATUS`` until   0x4004, 0x0001;
     bit 0 is 0                                                     0x8005
3    repeat step 2 and read ``PORT_STATUS`` until it reads 0x00ff   0x8006
     (every port idle, every partition clock stopped)
4    write ``CONTROL`` = 3 to the top and wait for ``STATUS[0]`` =  0x4004, 0x0003
     0. ``STATUS[3]`` set means the start was refused
5    update the top (step 2) and read ``STATUS`` until bit 2 (done) 0x8005
     is set. Bit 4 set means some macro failed
6    read ``MBIST_CYCLES``                                          0x8007
7    write ``CONTROL`` = 1 to nodes 1 to 8, wait for each node's    0x4406 to 0x6006;
     ``STATUS[0]`` to clear, then read each node's ``BIST_FAIL``    0x8407 to 0xa007;
     (one bit per macro)                                            0x8408 to 0xa008
8    write ``PORT_ENABLE`` = 0xff to the top and update it          0x4000, 0x00ff
==== ============================================================== ==================

The march takes 2,585 core cycles (3.2 us at 800 MHz) from start to done: a
wait of 8 cycles, one clear cycle, 1,280 operations for each of two
backgrounds, 8 cycles of drain and 8 of flush. ``MBIST_CYCLES`` read 2,585 in
the bench's ``+test=mbist`` run at both levels (sign-off of run 31 and of
run 33), with all 48 macros passing.

Known weaknesses
----------------

These stay open in the hand-off:

* Hold on the AXI valid inputs, whose nets reach both a partition pin and
  the spine's wake-up registers, was thin in release 1.0: +1.3 ps at FF
  through the views and +0.6 ps flat (run 21). In run 33 every path across
  the partition boundary holds by at least +9.6 ps flat at FF, and the
  top's sign-off reads at least +8.3 ps through the views. Timed flat, hold
  on those pins read about 1.2 ps less than through the views in run 19;
  the cause of that gap was not traced.
* The top's worst hold at FF through the views in run 33, +8.3 ps, is from
  ``u_port2/wd_mask[2]`` into the write data chain
  (``u_write_data/g_chain[2].stage[130]``).
* The Liberty views carry the 5% OCV inside the block on every input check
  and output arc, but their input checks are single values taken at zero
  input slew with an ideal clock edge at the clock pins, their output arcs
  are set at the SDC's load, and the slow view holds only the late arrival.
  At the block's own pins the SoC must keep its own margin or time the block
  flat with its netlist and SPEF.
* The Liberty views declare ``VDD`` and ``VSS`` as plain inputs rather than
  supply pins, so a tool that expects ``pg_pin`` groups must be told of them.
* The R outputs leave the partition through a two-way mux on a registered
  pointer, behind the R register slice.
* ``axi_rdata``, ``axi_rid`` and ``axi_bid`` have no reset and stay unknown
  while their valid is low until the first beat.
* A port's two picked commands leave in order, so a throttled read holds back
  that port's writes behind it.
* The first configuration load after power-on depends on the ring reset having
  acted first (section Resets).
* Repair before routing judges slew on estimated wires, which read long nets
  from x1 drivers 20 to 45% low, and both levels rely on their ECO for the
  rest.
* The router's checker, run by the flow over the routed top, lists markers at
  its own region edges that sign-off's run of the same checker does not; the
  ECO routes their nets again.
* The top has 27,312 placed standard cells of its own (run 26). In release
  1.0, hold repair added 2,881 buffers to run 21's 28,356 (``make
  hold-causes``), which has not run for run 26.
* The register files have no layout in the kit, so their cells in both GDS
  files are empty and must be filled with the memories' own layout before the
  SoC's stream is complete.

Hand-off views
--------------

``make handoff`` brings both levels' layouts up to date through the flow and
writes the views into ``build/handoff/``, with ``manifest.txt`` beside the two
folders. ``make handoff-views`` writes the same views from the layouts that are
in ``build/`` without asking the flow, and says so in the manifest. Neither
runs in CI.

The views of release 1.0 were written by ``make handoff`` at commit c6e2946
from the layouts of run 21, with every flow stage up to date, and ``make
handoff-check`` passed on them (record 15). Both Liberty views of the top
and of the partition carry the 5% OCV inside the block, the top's reset
arcs included. The views of release 1.0.1 were written by ``make handoff``
at commit c7f2c57 from runs 31 and 33, with every flow stage up to date,
and ``make handoff-check`` passed on them (record 19).

================================ ===============================================
file (in ``mcfe_port/`` and      content
``mcfe_top/``)
================================ ===============================================
``LEVEL.gds``                    the final stream, with filler cells
``LEVEL.lef``                    the abstract: the partition's view LEF, and the
                                 top's with supply pins on M8 and M9 and
                                 obstructions on M1 to M7
``LEVEL_slow.lib``,              timing views at SS, TT and FF, one corner a
``LEVEL_typical.lib``,           session of ``flow/abstract.tcl``
``LEVEL_fast.lib``
``LEVEL.v``                      the netlist with scan, fillers and taps
``LEVEL.spef``                   the extracted parasitics
``LEVEL_func.sdc``,              the constraints of each mode, written out flat
``LEVEL_shift.sdc``,             with the port budgets as numbers
``LEVEL_mbist.sdc``
================================ ===============================================

The kit has one set of extraction rules, so the three corners extract to the
same parasitics and each level has one SPEF. The manifest lists every file with
its size, SHA-256 and the build stage it came from, and names the commit and
whether the working tree was clean.

``make handoff-check`` reads the views back. OpenROAD reads each LEF and
Liberty, compares their pins with each other and with the netlist's ports,
links the netlist against the kit and the partition's hand-off views, reads the
SPEF, and reads the SDC of each mode against the linked netlist. KLayout reads
each GDS and compares its top cell and outline with the LEF. Any error or
warning fails the check, but for the kit's own Liberty warnings and the
fillers and taps, which have no Liberty. ``make handoff-check-fails`` runs it
on a partition with a truncated Liberty and a GDS 1 um narrower than its LEF,
and succeeds only when both are caught.
