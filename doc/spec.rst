Polyhalite-MCFE specification
=============================

Polyhalite-MCFE is the front end of one LPDDR5 x16 memory channel in an
automotive camera and display SoC, which has four instances, one per channel.
Eight AXI4 ports from the interconnect enter eight copies of one hardened port
partition (``mcfe_port``). A partition splits bursts into 64-byte line requests,
classes and queues them, and presents one request at a time to the top
(``mcfe_top``). The top grants one request every four cycles to the DRAM
controller, moves write data to it and returns tagged read data to the ports.
At 800 MHz one 64-byte request every four cycles is one 128-bit beat per cycle,
or 12.8 GB/s, which is the rate of a x16 channel at 6400 MT/s. Configuration
and memory BIST are reached over a 16-bit register ring clocked at 100 MHz.

We build in ASAP7. OpenROAD-flow-scripts runs synthesis and our Tcl stages run
the rest. The core clock is 800 MHz at SS, 0.63 V, 100 C.

Ports, registers, the ring frame and the behaviour seen at the ports are given
in the interface note (*Polyhalite-MCFE interface*), which this specification
refers to by section and does not repeat. Nothing has been measured yet. Figures
marked *planned* are derivations and estimates, and are replaced by measured
figures in the run records as the flow reaches them.

============== ========== ================== ================ ======================
level          module     instances          cells (planned)  sign-off configuration
============== ========== ================== ================ ======================
port partition mcfe_port  u_port0 to u_port7 26,000           signoff/mcfe_port.toml
top            mcfe_top   one                16,000 (spine)   signoff/mcfe_top.toml
============== ========== ================== ================ ======================

The clocks are ``clk`` and ``ring_clk`` at both levels, and the modes are
``func``, ``shift`` and ``mbist``.


Port partition
--------------

================== ============================================== ==========================
unit               function                                       storage
================== ============================================== ==========================
AXI slave          AW, W and AR skid buffers, R and B slices      flops
burst splitter     bursts into line requests, decode, class       flops
command queue      CQ_DEPTH entries                               1 x fakeregfile_64x64
                                                                  and entry flops
batch selector     open-row match and oldest-first pick           flops (age matrix)
open-row table     open row of each of the 16 banks               flops
credit regulator   token bucket                                   flops
write buffer       32 slots of 4 beats, data and byte strobes     3 x fakeregfile_128x64
read return buffer 32 slots of 4 beats, returned in AXI ID order  2 x fakeregfile_128x64
link               spine-side input and output registers          flops
ring node          configuration and status registers, one hop    flops on ring_clk
BIST collar        BIST legs and comparators of the six macros    flops
================== ============================================== ==========================

Splitting and classes
~~~~~~~~~~~~~~~~~~~~~

The splitter cuts INCR and WRAP bursts into 64-byte line requests, using the
address map of the interface note (section Address map). FIXED and the reserved
burst code are split as INCR. Each line takes a buffer slot when the splitter
emits it, a read slot for a read and a write slot for a write. If no slot or
queue entry is free, the splitter holds the burst and the AXI ready stays low.

The class follows the port type (interface note, section Port classes). The
three classes and the video timeout follow the DDR controller described in
*Isolation QoS Setups to Control Memory Contention on MPSoCs*, section 3.3
(Memory Controller), and the two-step pick (priority, then row hits) follows
*In-Depth Understanding of QoS Systems in SoC Chips*, section 3, under QoS
Scheduling in Memory Controllers.

Command queue
~~~~~~~~~~~~~

The queue has CQ_DEPTH entries (32, from the accepted range of 32 to 64). The SRAM word
holds the whole command: bank, row, column, write, class, AXI ID, buffer slot
and burst-end flags. The SRAM stays 64x64 at every depth. Flops hold what the
selector needs in the cycle it decides:

* valid, bank, row and column
* the row-hit flag
* the 8-bit time stamp and the urgent and overdue flags (see Timers and counters)
* the data-complete flag of a write
* the same-line block flag
* the age matrix, one bit per pair of entries

The column is kept in flops so that a new request is compared on its whole
26-bit line address. A request to the same line as an older valid entry of the
port is blocked until that entry is granted. A sequential stream is then not
blocked by its previous line, and one port alone can take a grant every four
cycles.

A write becomes complete when the last W beat that falls in its line has been
written to the write buffer. W beats are accepted only for write lines already
in the queue, in AW order, against a credit of the beats those lines still
lack. A write that waits for queue space, a write slot or a response entry
therefore holds its W data back. A W beat taken in cycle w is in the write
buffer, and its entry is complete, by the time a read whose AR is in cycle
w + 1 or later is queued. Writes may hold at most CQ_DEPTH minus 8 entries,
so that writes waiting for their data cannot shut reads out of the queue.

Reads and writes reach the queue through separate split paths, and a read
never waits for a write. A write burst is handed to the splitter only after
every read burst whose AR was taken before its AW, or in the same cycle, has
been split into the queue. A read is therefore queued ahead of every write
whose AW came after its AR.

A DMA master may hold its W data until a read returns, and the read can be of
the very line that the waiting write targets. The model check of the ordering
rules (*Model check of the port ordering rules*) found that a read blocked behind such
a write hangs the port. A read whose youngest older entry of its line is a
write without complete data is therefore queued unblocked. It does not become
the line's youngest entry, so a later write of the line still waits for the
earlier write, and write order on the line is kept. The same trace showed
that a port disable must not close AR while an accepted write still waits for
its W data, so AR closes only once every accepted burst has its data.

The W and split rules above keep a read whose AR follows the last W beat of
every earlier write of its line out of this exception, and the port keeps
this rule. A read returns the newest data if its AR handshake is in a later
cycle than the last W beat of every earlier write of that line on the same
port. Otherwise it may return the line as it was before any of those writes
or after any of them, and after any later write of the line (a write whose AW
came after the AR). AXI allows this for a read and a write that the master
has not ordered by waiting for B.

Batch selector
~~~~~~~~~~~~~~

The selector applies the pick order of the interface note (section Request
order within a port). An entry may be picked when it is valid, not blocked,
not already picked, and not a write whose data is incomplete. In one cycle the
selector compares the open-row update of that cycle against all entries,
merges the result with the registered row-hit flags, picks the oldest urgent
or overdue entry, else the oldest row hit, else the oldest entry, and drives
the SRAM read address through the BIST input mux of the wrapper. The picked command is read
into the link in the next cycle.

This path is fixed by the architecture and is not pipelined. Our estimate is
about 1,470 ps in RVT at SS with OCV, uncertainty and the derated SRAM setup,
against a period of 1,250 ps. The selector cone is therefore mapped to LVT, with
SLVT only where placed timing needs it. Hold repair for the mbist mode goes on
the BIST leg ahead of the mux and never on the shared net from the mux to the
SRAM, since hold buffers there would sit in the func setup path.

The partition keeps two picked commands, one in the link request register and
one behind it, so that it can win consecutive slots. They leave in the order
they were picked. ``req_urgent`` is the OR of the urgent flags of the entries
that may leave, so the commands ahead of an expired video entry drain at urgent
priority. A video write that is still waiting for its data does not count,
since no grant could serve it. Overdue entries of other classes do not raise
``req_urgent``.

Open-row table
~~~~~~~~~~~~~~

The table holds a valid bit and a 17-bit row for each of the 16 banks. It is
cleared by a core reset and written by each ``orow_*`` update, whichever port
the grant went to. A new entry takes its row-hit flag from the table and from
the update of the same cycle. Each update sets the flag of the entries that
match its bank and row, and clears it for the other entries of that bank.
A partition whose clock is stopped misses the grants of that time. Its table
can then name a row that another port has since closed, which only costs row
hits until the next grant to that bank corrects it. Order is never affected,
since the table only ranks entries.

Credit regulator
~~~~~~~~~~~~~~~~

The token bucket gains a token every ``CREDIT_PERIOD`` cycles up to
``CREDIT_MAX`` and loses one in the cycle the partition sees its grant.
``req_credit`` is high while the count is not zero. The bucket is full after a
reset and is refilled when ``sleep_req`` falls, because the clock has then
restarted. The reset value of ``CREDIT_PERIOD`` is 32 cycles, which is eight
ports times four cycles, so each port is credited with its fair share of the
channel.

Write buffer
~~~~~~~~~~~~

The write buffer has 32 slots of four beats. Two macros hold data bits 63:0 and
127:64, and the third holds the byte strobes in 16 of its 64 bits. W beats are
merged into their slot under their strobes, so several narrow beats to one line
become one request. A beat that no strobe reached is sent with a mask of all
ones (``wd_mask`` is the inverted strobes). A slot is freed when its four beats
have left on ``wd_*``.

Read return buffer
~~~~~~~~~~~~~~~~~~

The read buffer has 32 slots of four beats in two macros (data bits 63:0 and
127:64). A slot is allocated when the splitter emits the line, so space is
reserved before the read is issued and ``dram_rd_ready`` stays high outside
reset. Slots are linked per AXI ID, each behind the previous slot of its ID,
and only the head slot of an ID is returned. A slot is returned whole on R and
freed when its last beat has been read from the macros. Up to three beats of
its line (one at the SRAM output and two in the R slice) can then still wait
for ``axi_rready``, and they no longer need the slot, so its tag can go out on
a new read before they are taken.

Beats leave through a two-entry R slice. The SRAM output holds a beat until the
slice takes it, and the slice takes it whenever an entry was free at the start
of the cycle, so three beats can wait and R carries one beat per cycle while
``axi_rready`` is high. The R outputs are read from the entry at a registered
read pointer. ``axi_rready`` only updates the entries' valid bits and that
pointer, which keeps it off every wide enable. The slice adds no cycle, and a
beat whose SRAM read is enabled in cycle N can be on R in cycle N+2.

Order rules
~~~~~~~~~~~

The rules seen at the ports are those of the interface note (sections AXI slave
behaviour and Request order within a port). Inside the design they are kept as
follows:

* Line order within a port is kept by the same-line block.
* Read data returns in ID order through the per-ID slot lists.
* B responses leave in AW order. A count of lines not yet sent is kept with
  each burst, because the selector can send the lines of a burst out of order.
  A burst gets its B when the count is zero, that is when all its lines have
  been granted and their beats have left on ``wd_*``. It then moves into a
  two-entry B slice built like the R slice, so ``axi_bready`` too reaches only
  valid bits and a read pointer.
* The top passes commands and write data to the DRAM controller in grant order,
  and the controller keeps the order of commands to one line that it has
  accepted.
* Requests of different ports have no order.


Top
---

=================== ================================================= ============
unit                function                                          place
=================== ================================================= ============
slot table          64 slots, each a valid bit and a port number      south spine
arbiter             reserved port, urgent, credit, round robin        south spine
command path        command register, two-entry skid buffer behind it south spine
write data path     OR chain with one register per row, 16-beat FIFO  spine
read data path      input register, one mid-spine register            spine
open-row broadcast  bank and row of each grant, to every port          south spine
MBIST controller    March C- on all 48 macros at once                 mid spine
ring node           top registers, slot table, shadows                north spine
clock and reset     reset synchronizers, eight root clock gates       spine
=================== ================================================= ============

Slot table and arbiter
~~~~~~~~~~~~~~~~~~~~~~

A free-running 2-bit counter marks a slot boundary every four cycles and
advances the slot table. At each boundary the arbiter grants at most one
request, in the order and with the eligibility rules of the interface note
(section Arbitration). The table has 64 slots, so it repeats every 256 cycles
and one reserved slot gives its port 1/64 of the channel (200 MB/s).

The arbiter works only from registered inputs: the ``req_*`` input registers of
the eight ports, ``dram_free_rd`` and ``dram_free_wr`` for throttling, the FIFO
reservation count and the state of each root clock gate. A disabled port stays
eligible until it has drained. ``dram_cmd_urgent`` carries the registered
``req_urgent`` of the winner, and ``dram_cmd_tag`` is the port number with the
``req_slot`` of the winner.

Command path
~~~~~~~~~~~~

The command register drives ``dram_cmd_*`` and has a two-entry skid buffer
behind it. A grant registered at the end of A enters the command register if it
is free, so ``dram_cmd_valid`` can rise in A+1, and otherwise waits in the skid
buffer. Commands leave in grant order. The arbiter grants only when the command
will find room.

Write data path
~~~~~~~~~~~~~~~

The rows are numbered from north to south. The west column holds ``u_port0``
to ``u_port3`` in rows 0 to 3, and the east column holds ``u_port7`` to
``u_port4`` in rows 0 to 3. Write data runs down the spine in an OR chain with
one register per row. Each row register takes the OR of the chain above it and
the ``wd_*`` of the two ports of its row, and the register of row 3 feeds the
south FIFO. The chain takes the ports' ``wd_*`` unmasked: a partition
registers zeros on them in every cycle in which it sends no beat, and its
clock stops only after it has reported ``port_idle``, which it does no earlier
than the edge that registers those zeros after its last beat.

For a write granted in cycle A to a port in row r, the top sends ``gnt_pull``
so that it is at the partition pin in cycle A+1+r. Every write then reaches the
FIFO at the same time after its grant, whatever its row (see Grant loop), and
the beats of two writes cannot meet in the chain. The pull path cannot stall, so
a write is granted only when the FIFO has four free entries, counting the beats
of earlier grants that have not yet arrived.

The FIFO depth follows from the loop between a write grant and the arbiter
seeing its space freed. The last beat of a write granted in A leaves the FIFO
in A+13 at the earliest, and the arbiter sees the freed space in A+14. The
boundaries A+4, A+8 and A+12 fall inside this loop, so four writes (16 beats)
are reserved at once when writes are granted back to back. A 16-beat FIFO keeps
one write grant every four cycles while ``dram_wd_ready`` is high, and no beat
is lost when it drops, because each beat in flight already owns its entry.

Read data path
~~~~~~~~~~~~~~

``dram_rd_*`` goes into an input register, through one register in the middle
of the spine and then to all partitions. The top decodes ``rd_valid`` of each
port from tag bits 7:5 and broadcasts data, slot (tag bits 4:0) and last. The
partition captures a beat in its input register and writes it into the read
buffer in the next cycle. Nothing on this path can stall.

Open-row broadcast
~~~~~~~~~~~~~~~~~~

The bank and row of each grant are registered with the grant in cycle A and
are at all partition pins in A+1. Every partition takes every update, whichever
port was granted.

Ring and configuration update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring runs from the north pins through the top node, down the west column
(``u_port0`` to ``u_port3``), across the south, up the east column (``u_port4``
to ``u_port7``) and back to a last top register that drives ``ring_out_*``.
Each node registers the ring at its input and at its output, so a frame spends
two ``ring_clk`` cycles in each node and 19 cycles in the ring.

Configuration registers live on ``ring_clk`` and the core works from shadow
copies on ``clk``. An update is a four-phase request and acknowledge between
the two halves of a node, each direction through a two-stage ``mcfe_sync``. The
core half loads all shadows of the node and captures the status registers into
held registers, and the ring half copies the held status when the acknowledge
returns. Ring writes to configuration registers are ignored while the
handshake is busy, so the shadows copy stable data. After a core reset the core
half raises a boot request, and the ring half runs a handshake by itself, so
the shadows are loaded before any ready rises.

A partition node raises ``clk_req`` (a ``ring_clk`` register) while its
handshake is busy. The top synchronizes it and keeps or restarts the clock of
that partition, so an update or a status read of a stopped partition completes.

Clock gating, disable, sleep and wake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate is an instance of ``mcfe_clock_gate`` with ``test_mode`` on its
test enable. Inside a partition, each register group that holds still in
normal operation sits behind such a gate, and the top does the same for its
groups (the south FIFO entries and the slot table shadow).
One root gate per partition sits in the spine beside its ``clk`` pin.

Each root gate is controlled by a small state machine in the top.

======== =====================================================================
state    behaviour
======== =====================================================================
OPEN     gate open, ``sleep_req`` low, port eligible in the arbiter
REQUEST  gate open, ``sleep_req`` high, port masked
STOPPED  gate closed, ``sleep_req`` high
RESTART  gate open, ``sleep_req`` still high for one cycle
RELEASE  ``sleep_req`` low, back to OPEN once ``sleep_ack`` has been seen low
         after the round trip through the partition registers
======== =====================================================================

The top moves from OPEN to REQUEST when ``port_idle`` is high, no wake event is
present, and either the port is disabled or ``IDLE_GATE`` is not zero and
``port_idle`` has been high in OPEN for ``IDLE_GATE`` cycles. The gate closes
only on ``sleep_ack``. A wake event, or the port turning busy, sends REQUEST to
RELEASE, and a wake event sends STOPPED to RESTART. The wake events are:

* ``awvalid``, ``wvalid`` or ``arvalid`` of the port, registered at the top
  pins
* ``clk_req``, synchronized to ``clk``
* ``port_enable`` rising
* the core reset and the boot load that follows it, during which the gates
  are held open
* an MBIST run, during which the gates are held open

The idle count starts again from zero only when ``port_idle`` falls, which
takes a transfer, or when the top leaves OPEN. It is compared with
``IDLE_GATE`` as it stands, so a configuration update does not restart it, and
lowering ``IDLE_GATE`` below the count ends the wait at once.

The partition lowers all AXI readies (registered) when ``sleep_req`` rises. It
raises ``sleep_ack`` when all readies have been low for a full cycle,
``port_idle`` is high and the configuration has been loaded since the last
reset. A transfer taken in the cycle the readies were still high makes the port
busy, and the acknowledge waits until it is idle again. The partition drops
``sleep_ack`` and may raise its readies only after ``sleep_req`` has fallen.
Because ``sleep_ack`` is registered from the registered ``sleep_req``, it can
still rise in the first or second cycle with ``sleep_req`` low, and it is low
from the third. RELEASE ignores it, since it looks at ``sleep_ack`` only from
its fourth cycle.

A port is disabled in order. The partition drops ``awready`` two cycles after
``port_enable`` falls at its pin, since both the input and the ready are
registered. It still takes W beats and keeps ``arready`` until all W beats of
the bursts it has accepted have arrived, then drops ``arready`` too. It then
drains its queue and buffers through normal grants, returns all R and B
responses, and reports ``port_idle``. Only then can the gate close. W data is
not accepted ahead of its AW.

A wake costs the read issue budget nothing, because the readies rise before the
AR handshake from which the budget is counted.


Read issue pipeline
-------------------

Without contention, counted from the AR handshake:

===== ====================================================================
cycle stage
===== ====================================================================
0     AR captured in the partition skid buffer
1     first line request split, class and read slot assigned
2     command queue write (SRAM word and entry flops)
3     selector picks and addresses the SRAM
4     SRAM data loaded into the request register
5     ``req_*`` cross the spine into the arbiter input registers
6-9   arbitration at the next slot boundary (up to three cycles of alignment)
7-10  ``dram_cmd_valid`` from the command register
===== ====================================================================

The worst case is 10 cycles, against the 12 of the specification, so the
margin is two cycles. The SRAM written at the end of cycle 2 is read at the end
of cycle 3, so the rule of the macro model that a read in the cycle of a write
returns the old word does not apply.


Grant loop
----------

The grant must reach the token bucket of the winner, and the new request and
credit must come back, before the next boundary. The ``req_*``, ``gnt_*`` and
credit signals cross the spine in one cycle, with no pipeline register on the
way.

===== ==========================================================================
cycle event
===== ==========================================================================
A     arbiter decides from its input registers, which captured ``req_*`` at the
      end of A-1, and registers ``gnt_valid``, ``orow_*`` and the command at the
      end of A
A+1   ``gnt_valid`` and ``orow_*`` at the partition pins and captured at the end
      of A+1, ``dram_cmd_valid`` high
A+2   partition sees the registered grant, the selector compares the open-row
      update, and at the end of A+2 the partition takes a token and loads
      ``req_*`` with the next picked command or clears ``req_valid``
A+3   new ``req_*`` and ``req_credit`` at the pins, captured by the arbiter at
      the end of A+3
A+4   next arbitration
===== ==========================================================================

The load at the end of A+2 is required, because otherwise the arbiter would see
the granted request again at A+4. ``req_valid`` and the command fields do not
change before their grant. ``req_urgent`` and ``req_credit`` are port state and
may change in any cycle.

A write granted in A to a port in row r continues as follows (P = A+1+r):

============= ====================================================================
cycle         event
============= ====================================================================
P             ``gnt_pull`` at the partition pin (one-cycle pulse)
P+1 to P+4    write buffer SRAM read for the four beats
P+3 to P+6    beats on ``wd_*`` (registered, ``wd_last`` on P+6)
A+8 to A+11   beats leave the row 3 register into the south FIFO
A+10 to A+13  earliest beats on ``dram_wd_*``
A+14          arbiter sees the freed FIFO space
============= ====================================================================

Pulls reach a port in the order of its write grants and at least four cycles
apart, and each pull sends the oldest granted write that has not been pulled.
Outside its four beats a port drives ``wd_*`` to zero.


Timers and counters
-------------------

Wait times are counted in units of 16 cycles by a free-running 4-bit prescaler
and an 8-bit unit timer. The entries are checked in 16 groups, one group in
each prescaler cycle, so each entry is checked once per unit and four
comparators for each setting serve 64 entries. An entry stores as its stamp the unit of its first
check after the queue write. Its urgent or overdue flag is set at the check
where the unit timer has moved T units past the stamp. That check comes 16T+1
to 16T+16 cycles after the write, and the flag is visible one cycle later,
inside the window of the interface note (section Port classes). The flags are
sticky once set.

Because the wait is counted from the first check, a setting of 255 is reached
at a difference of 255 units, which 8 bits can hold. The difference wraps after
256 units and the flag is set at 255 units at the latest, so a wrap cannot make
an expired entry look fresh.

=========================== ======= =============================================
counter                     width   reason
=========================== ======= =============================================
prescaler                   4       16-cycle unit
unit timer and entry stamps 8       setting up to 255, counted from the first
                                    check
token count                 4       ``CREDIT_MAX`` up to 15
token period counter        12      ``CREDIT_PERIOD`` up to 4,095 cycles
idle counter, per port      16      ``IDLE_GATE`` up to 65,535 cycles
slot pointer                6       64 slots
boundary counter            2       one slot every four cycles
FIFO reservation count      5       0 to 16 beats
MBIST cycle counter         16      limit 20,000, counts to 65,535
=========================== ======= =============================================


Memories
--------

===================== ================== ============= ===== ============
use                   macro              per partition total size (um)
===================== ================== ============= ===== ============
command queue         fakeregfile_64x64  1             8     8.36 x 28.0
write buffer data     fakeregfile_128x64 2             16    8.36 x 33.6
write buffer strobes  fakeregfile_128x64 1             8     8.36 x 33.6
read return buffer    fakeregfile_128x64 2             16    8.36 x 33.6
===================== ================== ============= ===== ============

Each macro sits behind a wrapper (``mcfe_sram_64x64``, ``mcfe_sram_128x64``)
that holds its BIST input mux and its clock gates. The 128x64 wrapper gates
both clocks by their enables, because each clock pin has 25 fF. The 64x64
wrapper gates only its write clock, since a gate on the read clock would
lengthen the selector path. The kit's Verilog model of these macros has other
ports, so we simulate with models of ours that have the pins of the LEF. All
pins are on the west edge of the macro on M4, and the inputs need about 50 ps
of hold at every corner.

The macro Liberty is typical only. A timing figure on a path through a macro is
an estimate, and the macro arcs carry a 10% derate at every corner. The power
tables of the Liberty are placeholders (1.345 pJ on every clock edge, 4.4 mW per
macro at 800 MHz). The specification assumes 1.5 mW per active SRAM instead.
Power and IR analysis read a run-time copy of the Liberty without its power
groups, made by a committed script, and sign-off adds 1.5 mW to each macro.


Clocks
------

======== ============ ======================== ============= ===========================
clock    source       period                   setup / hold  reaches
                                               uncertainty
======== ============ ======================== ============= ===========================
clk      south edge   1.25 ns (func, mbist)    40 / 8 ps     top, 8 root gates,
                      10 ns (shift)                          partitions
ring_clk north edge   10 ns                    300 / 8 ps    9 ring nodes
======== ============ ======================== ============= ===========================

The two clocks are asynchronous. Each crossing goes through ``mcfe_sync``
(two stages) or is qualified by a synchronized signal:

* the configuration update handshake, both directions
* the MBIST start, which travels with an update
* the status read-back, held core data copied when the synchronized
  acknowledge arrives
* ``clk_req`` into the top
* the two resets, each into the domain of its clock


Resets
------

Both resets are active low and asynchronous at the pins. The top synchronizes
each with a two-stage ``mcfe_sync`` on its clock and uses the result as a
synchronous reset, since no ASAP7 scan flop has an asynchronous reset. The top
drives the ``rst_n`` and ``ring_rst_n`` of each partition from a register, and
the partition registers each once more. The core reset is stretched so that it
lasts at least 8 cycles at each partition. All root clock gates are open while
the core reset is asserted and until all partitions have loaded their
configuration, so that no partition misses its reset or its boot load.

No port accepts a transfer while the logic behind it is in reset:

* The AXI readies are low from the core reset until the boot load is done.
* ``dram_rd_ready`` is low in core reset, and ``dram_cmd_valid`` and
  ``dram_wd_valid`` are low.
* ``req_valid`` is low while a partition is in reset, so the top cannot grant
  it, and partitions leave reset after the top.
* A ring node in reset drops the frames that reach it, so none is taken.

A core reset alone clears the queues, the buffers, the link, the south FIFO,
the open-row tables and the arbiter state, fills the token buckets and stops a
running march test. ``rst_n`` is the channel reset and also resets the DRAM
controller, so no command, beat or tag crosses the DRAM interface across a core
reset and no stale read beat can land in a reused slot. Transactions that the
ports had accepted get no response, and the interconnect must not hold
transactions to the channel across a core reset. The ring registers keep their
values. When the reset ends, the core loads its shadows from the ring registers
through the boot handshake before any port raises a ready. An AXI access in
the first cycle after the reset is therefore held by its valid and accepted
once the readies rise.

A ring reset alone returns all ring registers to their reset values, including
the held status copies. The shadows and the traffic are left as they were until
software updates again. An update requested before the reset is either done or
still pending after it, and never half done. A node in reset clears its ring
registers, so a frame that is inside a node while it is in reset is dropped and
does not return. Each node leaves reset as if it had just seen a valid word,
and takes a header only after a cycle with valid low. The tail of a frame cut
by the reset is therefore passed on untouched and is not taken as a header. A
frame that enters before the top node has left reset (up to four ``ring_clk``
cycles after ``ring_rst_n`` rises at the pin) is dropped. The partition nodes
leave reset one cycle after the top node, ahead of any frame the top node has
taken, so a frame that enters later is handled normally. Software that sees no
frame return repeats the access.


Modes and case analysis
-----------------------

===== ============================================= ========== ================
mode  case analysis                                 clk period use
===== ============================================= ========== ================
func  test_mode 0, scan_en 0, BIST select 0         1.25 ns    mission mode
shift test_mode 1, scan_en 1                        10 ns      scan shift
mbist test_mode 0, scan_en 0, BIST select 1         1.25 ns    march at speed
===== ============================================= ========== ================

The BIST select is a register output in each collar, so its case analysis is
set on the output pin of that register, with a comment in the constraints. The
root gates and the other clock gates are held open by ``test_mode`` in shift, and
the root gates are forced open while MBIST runs. ``ring_clk`` is 10 ns in every
mode.


Test
----

Scan
~~~~

Scan is full, with ASAP7 SDFH flops swapped in after synthesis. A chain holds
at most 500 flops, and ``ring_clk`` flops are on chains of their own. The chain
numbering at the top is given in the interface note (section Top ports).

* A partition has 14 chains, 13 on ``clk`` and one on ``ring_clk``. Its first
  synthesis at CQ_DEPTH 32 has 5,571 flops (runs/ records the figure), so
  13 chains hold 429 each, with 10% headroom under 500.
* The top has 125 chains: 112 partition chains, which run straight to the top
  scan ports on the north edge, 12 chains for the top ``clk`` flops and one
  for its ``ring_clk`` flops. The first synthesis of ``mcfe_top`` has 5,035
  flops of its own, most of them on ``clk`` (the south FIFO alone is 2,320),
  so 12 chains hold about 420 each.
* The top ``ring_clk`` flops are about 410 (*planned*), mostly the 256 bits of
  the slot table, on one chain.

MBIST
~~~~~

MBIST starts only with all ports disabled and idle, as the interface note
states (section Memory BIST). A start at any other time would move the SRAM
inputs of ports holding traffic onto the BIST bus. Because the ports are
drained, all entries and slots are free in flops when the test starts, and the
test changes only SRAM words, which no valid entry refers to afterwards.

The controller sits in the middle of the spine and broadcasts its bus down the
spine with one register per row. Each collar registers the bus, drives the BIST
legs of its six wrappers, builds the expected word locally and keeps a sticky
fail flag per macro, which its ring node reads back. The 64x64 macro takes no
operation above address 63.

The test is March C- (ten operations per address) with a solid and a
checkerboard background, one operation per cycle on all 48 macros at once.
That is 10 x 128 x 2 = 2,560 cycles plus the bus registers, the collar and the
compare stage, about 2,600 cycles (*planned*) against the 20,000 of the
specification.


Floorplan
---------

Partition
~~~~~~~~~

The outline is derived from the planned cell count:

================================ ============ ==========================================
item                             area (um2)   basis
================================ ============ ==========================================
standard cells after synthesis   4,000        7,000 scan flops at 0.36 um2 and 19,000
                                              gates at 0.08 um2
with clock tree and repair       4,600
macros                           1,639        one 64x64 and five 128x64
hold buffers on SRAM inputs      170          about 5 per active input
tap cells                        80
total                            6,489
core area at 54% utilization     12,000
================================ ============ ==========================================

We start at 130 um wide and 92.5 um high (12,025 um2, aspect 1.41) and correct
the outline after the first synthesis. In the partition frame the spine side is
west and the AXI side east. The six macros stand in two rows flush with the north
and south core edges, pins facing west, each with an 8 um pin channel in front.
The write buffer is on the north edge and the read buffer on the south. The
command queue SRAM is on the south edge nearest the spine side, with the entry
flops of the selector in front of its pins. The clock pins are at the middle of
the spine-side edge. The 402 AXI pins on the 92.5 um east edge and about 430
spine-side pins on the west edge use a small part of the M4 and M6 tracks.

Top
~~~

Two columns of four partitions stand either side of a vertical spine. The west
column holds ``u_port0`` to ``u_port3`` from north to south, placed MY. The east
column holds ``u_port4`` to ``u_port7`` from south to north, placed R0. AXI port
n sits on the outer edge beside ``u_portn``. The DRAM controller interface and
``clk`` are on the south edge at the spine, and ring, scan and test on the north
edge.

* Two partitions of 130 um, a 40 um spine and a 5 um strip on each outer edge
  for the AXI port buffers make a width of 310 um. The first full pass
  overflowed in the west strip, so the strips are now 8 um (run 9's record),
  and the routed partition of 133.27 um gives a die of 323.136 um by
  444.96 um.
* Four partitions of 92.5 um, three 12 um channels and a 10 um strip on the
  north and south edges for the ring, scan and DRAM buffers make a height of
  426 um.
* The die is then about 310 um by 426 um (0.132 mm2, *planned*).

Partitions route M1 to M6, the top routes up to M7, and M8 and M9 carry power.
The top crosses partitions on M7 only, so its horizontal wires keep to the
channels and the spine, and repeaters for M7 wires over partitions are placed
in the channels.

The spine is busiest near its south end. There we expect about 330
point-to-point link wires (about 41 per port), 145 of write data, 135 of read
data, 22 of open row, 16 of BIST bus and 17 of ring, about 670 in all. A 40 um
spine has about 2,500 vertical tracks on M3, M5 and M7 (1,110, 830 and 620). We
fix the spine width from the global-route congestion map of the first full
pass.


Clock tree
----------

``clk`` enters at the south edge at the spine. The tool's tree clocks the top
registers and clock gates, and a buffered trunk of its own runs up the middle
of the spine, with one BUFx12 at each partition row. Each root gate sits in
the spine next to the ``clk`` pin of its partition and is fed from its row
through a BUFx4 beside it.

A partition's insertion delay lies inside its timing view, so its ``clk`` pin
must lead the top registers by about that delay (79 to 140 ps at FF). The
lead is set from the hold budget of the AXI inputs, which count from the top
registers' mean arrival: delay buffers at the root of the register tree hold
the latest partition's AXI input hold slack at 20 ps or more at FF, and delay
buffers ahead of each other root gate bring its own slack down to that margin
(``flow/mcfe_top/clock_plan.tcl``). ``ring_clk`` comes
from the north edge on the tool's tree. Flops and clock buffers use one
threshold flavour.


Power
-----

Grid
~~~~

* The partition grid has M1 and M2 rails, M5 and M6 straps and supply pins on
  M6. The macro supply pins on M4 are joined by M5 straps.
* The top grid has rails and M5 and M6 straps in the spine and channels, and M8
  and M9 straps over the whole die, joined to the M6 pins of the partitions
  through M7.
* Feed points model the flip-chip bumps of the SoC, VDD and VSS each on a 50 um
  grid, about six by eight of each over the die.

IR drop
~~~~~~~

The static IR limit of 3% per rail is split as 1.0% in a partition and 2.0% in
the top, because the drops of the two levels add. Each SRAM counts as active
at 1.5 mW. In the top analysis each partition is an abstract, so its current
must be given to the top explicitly. The sign-off configuration of the top
carries a ``power.macro_mw`` entry for ``mcfe_port``, set to the measured
full-load standard-cell power of the partition plus 9 mW for its six SRAMs. The
value is entered once the partition power has been measured, and until then
the top IR check is not valid.

Idle power
~~~~~~~~~~

Idle power (ports idle, clocks running) must stay within 15% of full load in
standard cells. With the root gates open, the clock gates, SRAM clock pins and
tree wire of the eight partitions alone come to about 2.9 pJ a cycle
(*planned*), too large a share of full load for that limit. Idle partitions
therefore stop their clocks at the root gate, and each register group that
holds still sits behind a clock gate. Idle power is then mostly the top trunk,
its counters and leakage.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers use one flavour and logic uses LVT or RVT. SLVT is used
only where a path needs it, on at most 25% of cells.


Partition port budgets
----------------------

Each partition input goes straight to a register and each output comes from
one. The budgets share each period between the two levels.

=================== ======================= =====================================
ports               budget at the pin       reason
=================== ======================= =====================================
spine inputs        arrive at 60% (750 ps)  the top gets 750 ps for its register,
                                            the spine wire and repeaters
spine outputs       leave by 25% (312 ps)   the top gets about 900 ps for the
                                            longest crossing, row 0 to the south
                                            arbiter (about 330 um)
AXI inputs          625 ps plus the port    the external 625 ps and the buffer in
                    buffer and its wire     the 5 um strip
AXI outputs         leave by 25% (312 ps)   the buffer, its wire and the external
                                            625 ps fit in the rest
ring and scan ports same shares of 10 ns    ``ring_clk``, and ``clk`` in shift
=================== ======================= =====================================

``rst_n`` and ``ring_rst_n`` of a partition come from top registers and are
treated as spine inputs. Timing is also closed flat with extracted parasitics
across both levels.


Sizes
-----

================================ ============= =========================================
item                             value         note
================================ ============= =========================================
partition cells                  26,000        *planned*
top cells (spine logic)          16,000        *planned*
flat total                       224,000       42,000 unique (*planned*)
cells setting, mcfe_port limits  52,000        twice the estimate
cells setting, mcfe_top limits   32,000        twice the estimate
================================ ============= =========================================

Sign-off allows a synthesized netlist of up to 1.5 times the cells setting. The
command queue depth moves the size most, because the age matrix grows as
D(D-1)/2 (2,016 flops at 64 entries, 496 at 32) and the entry flops and
comparators grow with D. CQ_DEPTH is the sizing parameter. The first synthesis of ``mcfe_port`` gave
38,905 cells at 64 entries, 32,638 at 48 and 26,913 at 32, so CQ_DEPTH is set
to 32, the value nearest 26,000. The channel sets the throughput, not the
depth.


Targets
-------

All targets are at the slow corner with OCV, and hold also at the fast corner.
The README holds the measured figures, each with the run that made it.

=========================== ==================================== ================= ===================================
target                      limit                                planned           checked by
=========================== ==================================== ================= ===================================
setup and hold              met in func, shift and mbist (SS     selector path in  sign-off timing at both levels
                            with 5% OCV, hold also at FF)        LVT               and flat
SLVT share                  at most 25% of cells                                   our script on the final netlists
idle power                  at most 15% of full load,            idle partitions   idle run against the sustained
                            standard cells                       stopped           workload run
static IR drop              at most 3% per rail, 1.0% partition                    sign-off power and IR at both
                            and 2.0% top                                           levels
march test                  within 20,000 cycles                 about 2,600       ``FIGURE march_cycles``
read issue latency          at most 12 cycles                    10                ``FIGURE read_issue_latency_cycles``
channel utilization         at least 95%                         one grant per     ``FIGURE channel_util_pct``
                                                                 slot
=========================== ==================================== ================= ===================================


RTL freeze
----------

The RTL is frozen at commit 27fe055. That commit made the last two changes
that the first full pass called for, both from the four-state reset
simulation: ``axi_rlast`` is reset, and the link register loads only with a
read in flight. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and the commit message states it.

One change was made after the freeze in commit 343e1c5: the R and B
slices of the partition. Our timing reports of the routed top named
``axi_rready`` as the top's worst setup path at global route (-16 ps, run 13),
its worst hold at FF (+0.3 ps, runs 14 and 15) and the flat-timing setup miss
(-2.6 ps, run 14). It reached the load enables of about 50 R output and stage
registers through one buffer, which left no window between hold and setup.
The slices take ``axi_rready`` and ``axi_bready`` to a few flops only, with the
same throughput and latency. The change was read against the requirements and
this specification for faults (*Polyhalite-MCFE design review*, section Review
of the R and B register slices).

Two more changes came from failing bench runs. Commit 0cb8bbf takes W beats
only for write lines already in the command queue and splits a write only
after every read taken before or with its AW (the ordering run's stale-read
cases), and commit 201e92d keeps the idle count across updates of the top
node (the idle run's polling case).

CQ_DEPTH is 32 and the chains are 13 + 1 per partition and 12 + 1 at the top,
from the first synthesis. The partition outline is sized from the
areas measured on the finished partition (runs 10 and 14) to the planned 54%
utilization, and sign-off holds it to a goal of at most 12,200 um2. The spine
width (32 um) comes from the routed top's track use in run 15.
