16. Stale reads, the idle count, a repeatable top, and release 1.0.1
====================================================================

Release 1.0 (commit c6e2946) signed off in run 21, but two faults came to
light afterwards. Its RTL returned stale read data in two orderings of
reads and writes on one port, and restarted the idle count of every running
port at each update of the top node. Its top, built again from a clean
checkout, failed sign-off's transition check, where run 21 had passed. This
record gives the causes, the fixes, the builds of release 1.0.1 (runs 22
and 23) and what was not checked.

Stale reads
-----------

The interface note's rule is that a read returns the newest data when its
AR handshake comes after the last W beat of every earlier write of its line
on the same port. Two paths broke it.

* W beats were taken whenever an accepted AW still lacked W data. A write
  that waited in the AW buffer or the splitter for a response entry, a write
  slot or queue room had up to two of its beats handshaken there, while the
  queue's same-line check saw only queued entries. A read taken after those
  beats was queued first, with nothing of its line ahead of it.
* A read that waited for a read slot was queued after a later write of its
  line whose W data the master still held. The read then took the
  read-behind-incomplete-write exception, was queued unblocked, and passed
  an older write whose data was complete before its AR.

Both are mended in ``mcfe_port`` (commit 0cb8bbf). W ready follows a credit
of the beats owed to write runs already in the queue, so a write holds its
W data back until its line is queued, and a beat taken in cycle w completes
its entry before a read with its AR in w+1 or later is inserted. Each
buffered AW counts the ARs taken before or with it that are not yet split,
and goes to the splitter only when that count is zero, so reads enter the
queue in handshake order against later writes. Reads never wait for writes,
which keeps the copying master free of deadlock.

Idle count
----------

The gate FSM reloaded its idle down-counter at every shadow load of the top
node, so software that updated the top more often than every ``IDLE_GATE``
cycles kept every idle partition clocked. The counter now counts the cycles
a port has been idle in OPEN and is compared with ``IDLE_GATE`` as it
stands (commit 201e92d). Only the end of idleness in OPEN clears it.

Tests
-----

The bench checks the rule in every run: a read whose AR follows the last W
beat of every earlier write of its line on its port must reach the DRAM
controller after those writes. The ordering run now begins with the two
stale-read cases and the idle run with the polling case. On the released
RTL both runs fail; on this RTL all 16 bench items pass::

    (RTL of c6e2946)
    fail run/test=idle: BENCH FAIL PORT_STATUS ffff at an update 4500 cycles
      into the idle spell, IDLE_GATE 3000, expected 00ff
    fail run/test=ordering: BENCH FAIL port 2: read ID 6 of line 01f4067,
      AR in cycle 812, reached DRAM before write ID 5 of the line, AW in
      cycle 709 and last W beat in cycle 710
    (RTL of 0cb8bbf and 201e92d)
    PASS  bench        16 of 16 items passed, 113 s

The slot case fails on the released RTL as well when run on its own (the
read is granted between the two complete writes). With the new RTL the
first five write shapes of the first case pass without testing the order,
since W is now held back past the read's AR; the sweep that follows, with
the read 1 to 140 cycles after the last W beat, does test it.

Model check
-----------

Both Murphi models now let a read wait for a read slot and a write for a
write slot, queue room or a response entry, and keep the AR, AW and W
handshakes as separate steps in their order. Two constants choose the old
or the repaired rules. With the repaired rules both pass within the
300 s limit at four threads (``make model``)::

    messages: pass, 28067907 states, 99792534 rules fired in 211s.
    pipeline: pass, 6254008 states, 24927960 rules fired in 133s.

With W taken before its line is queued, both models fail with the stale
read; with reads not split ahead of later writes, the message model fails
after 8 steps. The pipeline model cannot reach the second case, since it
needs four entries of one line and the model has three. The model check
note has the details and the two new counterexamples.

Transition at the top
---------------------

Release 1.0 built again from a clean checkout gave SIGNOFF FAIL at the top
on the transition check alone::

    slew/func/SS   1 pins over; worst u_write_data/g_entry[15].value[6]$_DFF_P_/SI 0.3209 ns (at most 0.32)
    slew/func/FF   7 pins over; worst u_read_data/in_data[102]$_SDFF_PN0_/SE 0.323 ns (at most 0.32)

and the ECO stage had printed those pins and passed. Run 21 had read
310.9 ps at worst, and the partition 318.6 ps. Three causes were read from
the flow:

* repair_design at global route ran with the SDC's case analysis on
  ``scan_en``, ``test_mode`` and the BIST select, and leaves constant nets
  alone, while sign-off checks their transition. After the tree the case
  analysis was lifted, at global route it was not, so the ``scan_en`` net
  was last repaired on placement parasitics;
* the partition repaired transition to the limit itself, with no margin;
* the ECO printed the pins it could not mend and went on.

The fixes (commit be19d3f):

* repair_design runs 20% under the limit (256 ps) after the tree and at
  global route, at both levels, with the test constants lifted at both
  stages. The margin is the one the top already used at global route. The
  gap between the flow's estimate and extraction on the nets that missed
  was not measured: the layouts of runs 19 and 21 and of the clean build
  were no longer at hand, and the ``scan_en`` nets had not been repaired at
  global route at all;
* ``scan_en`` gets a planned tree at both levels: a BUFx4 for the loads of
  each 16 um square, at most 24 loads each, and a BUFx12 for each 64 um
  square of those. A scan input more than 24 um from its QN driver gets a
  BUFx2 beside the driver (``flow/scan_buffers.tcl``);
* a new stage after the ECO (``5_6_limits_SS`` and ``_FF``) extracts the
  ECO's database and fails the flow on any transition, capacitance, setup
  or hold miss at either corner, printing the pins. ``make
  eco-limits-fails`` puts 150 fF on one scan-enable leaf of the partition's
  ECO result and must see it fail.

Hold on the AXI inputs
----------------------

Builds of the top have read +0.3 to +1.3 ps of hold on its AXI valid inputs
after the ECO (run 19, run 21 and the clean build, flat and through the
views), and -5.8 to +10.0 ps before it. The thin end was set by the
partition's own input paths (two AO21 cells from ``axi_wvalid`` to the W
buffer's write pointer, record 15), which the partition repaired only to
its own 10 ps margin against a minimum input delay of zero. The partition
now repairs hold on its AXI inputs as if they arrived 20 ps earlier
(``axi_hold_margin`` in its settings), so the margin lies inside the
partition's short paths, where a buffer costs no other path its setup, and
reaches the top through the views. It does not rest on the top's ECO and
its threshold steps.

Run 22: the partition at the new RTL
------------------------------------

``make signoff`` from a fresh clone of commit 968e112 (the RTL and flow
changes above, with later commits that touch only the bench, documents and
``tools/`` pulled in before the stages that read them), on a 15-core AMD
EPYC machine with 48 GB, eight threads a stage.

============================== ==========================================
stage (own STA)                run 22
============================== ==========================================
synthesis                      27,203 cells, 5,460 um2, 5,602 flops
scan-enable tree               5,602 loads, 258 leaf and 25 trunk buffers;
                               69 scan hops over 24 um buffered
after the tree, func           WNS +7.9 ps, WHS +9.0 ps; 1,852 hold
                               buffers
global route                   WNS +1.2 ps, WHS +11.0 ps, overflow 0,
                               594 hold buffers, utilization 54%
detailed route                 8 rounds to 0 violations, about 100 min
routed, func SS                WNS -11.9 ps (selector to ``raddr_in[1]``;
                               ``u_w_skid/in_ready`` -9.4 ps)
routed, func FF                WHS +9.3 ps
ECO                            28 LVT swaps for setup, WNS +2.9 ps
============================== ==========================================

Detailed routing went as run 17's did up to its fourth round (11,171,
1,817, 1,182 and 75 violations against run 17's 11,855, 1,794, 1,329 and
75), then took four more rounds over 15 violations at the read buffer's
slot clock gates, where the tree's double-spaced nets meet, each round on
one thread for 5 to 20 minutes.

The new limits stage stopped the flow. Its first form failed on its own
nested log redirect; run by hand on the ECO's database once that was
mended, it read at SS no transition or capacitance miss, setup +0.4 ps and
hold +29.4 ps, and at FF::

    LIMITS transition: 34 pins over
      u_read_buffer/u_high/_167_/B -12.68
      u_read_buffer/u_high/_166_/B -12.68
      ...
    LIMITS capacitance: 0 pins over
    LIMITS setup: worst slack 136.0 ps
    LIMITS hold: worst slack 9.3 ps

The 34 pins share one net, driven by a single TIEHI cell in the read
buffer's high register file wrapper (332.7 ps at FF). The ECO had printed
the same pins, as it did for the top in the clean build of release 1.0.
repair_design leaves a constant net alone, and only the top placed a tie
cell beside each load. The partition now does so too (commit 9db1a6b),
which needs a new placement, so the partition was built again (run 23).

The limits stage was also seen to fail on a bad input: ``make
eco-limits-fails`` loads the first scan-enable leaf of run 22's ECO
database with 150 fF, and the stage stopped with::

    LIMITS transition: 25 pins over
      scan_en_leaf0/Y -199.69
      ...
    Error: eco_limits.tcl, 62 the ECO leaves sign-off limits broken at SS: transition on 25 pins

Run 23: the partition with split tie cells
------------------------------------------

``make signoff`` again in the same checkout at commit 9db1a6b, from the
floorplan on, since the partition's settings are an input of every layout
stage. The tie cells went in (151 TIELO and 192 TIEHI), and the
scan-enable tree took 255 leaf and 25 trunk buffers with 65 hops buffered.
After the tree func read WNS +17.6 ps and WHS +7.9 ps with 1,475 hold
buffers; at global route WNS -11.1 ps (the selector to ``raddr_in[0]``, and
``sleep_ack``) and WHS -1.5 ps (``u_queue/g_entry[28].line_q[23]``), with
647 hold buffers, no overflow and 54% utilization. Detailed routing read
11,897 and then 1,938 violations in its first two rounds, and was stopped
at the end of the session, so run 23 has no routed figures.

Run 24: a trial of the top on run 22's partition
------------------------------------------------

To try the top's flow changes at full size while the partition was built
again, a second checkout laid out the top with views written from run
22's ECO database (``make -o eco-port views-port``, then ``make -o
views-port lib eco-top``), at eight threads and a lower priority than run
23. It is a trial only: its partition views are not those of any release.

Placement read WNS +51.9 ps. The scan-enable tree took 5,042 loads on
251 leaf and 23 trunk buffers, and 125 scan hops over 24 um were buffered.
After the tree, func at SS read WNS -45.7 ps, all of it on the partitions'
``axi_wvalid`` pins, and WHS +9.2 ps at FF, with 787 hold buffers::

    u_port7/axi_wvalid (mcfe_port)       1279.83 1325.52  -45.69 (VIOLATED)
    u_port0/axi_wvalid (mcfe_port)       1280.05 1315.31  -35.26 (VIOLATED)
    u_port2/axi_wvalid (mcfe_port)       1315.45 1344.36  -28.91 (VIOLATED)

The top's side of that path is its port buffer alone (an SLVT ``BUFx12f``,
18.6 ps); the partition's view asks for 221.6 ps of setup at
``axi_wvalid``. In release 1.0 the top's worst setup was +11.2 ps on
``axi0_wvalid``. The new W credit takes ``axi_wvalid`` through the credit's
select and the registered W ready (``u_w_skid/in_ready`` was the
partition's second-worst endpoint in run 22, -9.4 ps before its ECO), and
the partition's extra hold on its AXI inputs may have put buffers on the
shared part of that net; which of the two costs the 50 ps was not read
before the session ended. The trial was stopped in global routing at the
end of the session. Its picture after the tree is
``pictures/mcfe_top_cts_run24.png``; run 22's routed partition is
``pictures/mcfe_port_final_run22.png``.

Machine and CI
--------------

Every run here was on one machine of 15 AMD EPYC cores and 48 GB. A CI dry
run (``bash .ci/run`` from a fresh clone of commit b9bacde, an empty HOME
and a copy of the shared folder beside it) passed 9 of 9 steps in 32 min 51
s, beside run 23's global and detailed routing on eight threads; the
earlier dry runs of release 1.0 took 14 minutes on an idle machine. At
commit 034e509, with every run stopped, it passed 9 of 9 in 25 min 52 s. The
bench now runs 16 items, the ordering, idle and disable runs being longer,
and mutants and coverage run on it at both levels.

Stage keys
----------

The flow's stage keys held the checkout's path, so two checkouts of one
commit could never be compared by key, and a second checkout rebuilt every
stage. The keys now leave the path out (commits 968e112 and a0d2d09). A
first form that removed only the path followed by a slash still differed on
``PROJECT_ROOT=...`` in every OpenROAD stage's command, which a second
checkout of run 22's commit showed by running the partition's floorplan
again; the form at this commit removes every occurrence.
``tools/compare_builds.sh`` walks the stages of two builds in run order and
prints, for each, whether its key and its outputs agree, and the first
stage whose outputs differ. Run over one build against itself it reports
every stage the same; no second build of the top has run yet, so the
question of where run 21 and the clean build of release 1.0 parted stays
open.

What was not checked
--------------------

* The top was not laid out at release 1.0.1's RTL, so neither level is
  signed off at this commit, and flat timing, idle power, the gate-level
  checks, the hand-off and ``signoff run --release`` did not run on it.
* No second build of the top ran, so the spread of the top's figures over
  builds of one commit was not measured; the margins above rest on the
  spread that run 19, run 21 and the clean build of release 1.0 showed.
* The partition's 20 ps of extra hold on its AXI inputs was not yet
  measured at the top.
* The gap between the flow's transition estimate and extraction on the
  nets that missed was not measured.
