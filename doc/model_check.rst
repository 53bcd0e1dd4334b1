Model check of the port ordering rules
======================================

The port partition keeps AXI order, same-line order and write response
order while its batch selector reorders requests for row hits. We checked
these rules in two small Murphi models. The message model covers the
transfers between one port, the top's arbiter and the DRAM controller. The
pipeline model covers the command queue, the batch selector, the grant loop
and the read return buffer cycle by cycle. Both models live in
``model/murphi`` and run with ``make model``, which calls
``model/murphi/run.sh``.

The models found three faults or gaps in the rules as planned and confirmed
three faults that the design review had raised. Once the splitter's waits for
read slots, write slots and queue room were added, they also found two ways in
which a read could be served ahead of a write whose W data came before the
read's AR. The rules below are the ones the models pass with, and the
specification takes them over as written here.

Running the models
------------------

``run.sh`` builds each model with rumur for four threads
(``MODEL_THREADS``), compiles the verifier with ``cc -O2 -mcx16`` and runs it
under a limit of 300 s (``MODEL_TIME_LIMIT``). The thread count is fixed when
the verifier is generated, since the verifier takes no options. ``run.sh``
exits non-zero unless every verifier finishes and reports no error. The
generated C, the binaries and the logs go to ``build/model`` (``MODEL_BUILD``).
A model file can be named on the command line to check a single model or a
modified copy. An error prints the failing property, and the log holds the
trace.

Two constants at the top of each model select the ordering rules.
``W_AFTER_QUEUE`` takes W data only for queued writes, and
``READS_SPLIT_FIRST`` splits a write only after every read whose AR came
before its AW. Both are true in the checked models. A copy with either set to
false checks the port as it was before the repair (see Sizes and results).

Both models check the same properties.

* R data of one AXI ID comes back in request order, four beats per 64-byte
  line, with rlast on the last beat of the burst.
* B comes in AW order per ID, after the last W beat, and only when every
  request of the burst has been granted and its data handed to the top.
* Order of a read against the writes of its port. At the AR handshake the
  model notes whether every earlier write of each line of the read has had
  its last W beat in an earlier cycle. If so, it counts those writes that are
  not yet granted, and a read granted while its count is not zero is an error.
  Writes of one line are granted in AW order, so each write grant of the line
  lowers the count by one.
* Data. Every write changes the line's value. A read of the same port whose
  AR came after the last W beat of every earlier write of the line returns
  the newest value, or the value of a write whose AW came after the AR. Any
  other read of the port may return any value. A read of another port returns
  the newest value if it is granted after the write's B.
* Messages. Read data for a slot that is not waiting, R or B with nothing
  outstanding on its ID, W data taken by the wrong request and write data with
  no write command waiting for it are errors.
* Progress. At any point the masters may stop issuing. A DMA-style master
  that holds the W data of a copy until its next read returns still sends that
  read, and owed W data is still sent. From then on everything must drain,
  and a state in which nothing can change is a hang. The same step stands for
  a port disable. Every state reached after the masters stop is also reached
  while they run, so each model checks this in every state instead of storing
  the states of a drain, as described below. A loop that changes state
  without draining is not detected.

Message model
-------------

``messages.m`` has one master on one port, the arbiter, and a DRAM
controller.

* The master issues AR and AW bursts of one or two lines on two AXI IDs. A
  burst of two lines crosses from one bank to the other. It may hold the W
  data of a write until its next read returns.
* The AR, AW and W handshakes are separate steps. The port holds one AR and
  one AW burst in its split registers and takes the next address when the
  register is free.
* The port splits AR and AW into 64-byte requests with separate read and
  write split state, queues them, assigns a read buffer slot to each read and
  keeps a count of ungranted and unhanded requests per write burst. Each step
  may wait for any other, so a burst can wait in its split register for any
  time, which stands for read slots, write slots and response entries held
  by bursts outside the model. A write burst also waits while a read burst
  whose AR came before its AW, or with it, is still being split. Each entry
  waits for the entry queued before it on the same line, as described under
  the pipeline model.
* W data is taken only for the oldest queued write without data.
* The arbiter grants any eligible entry, so every order the selector could
  choose is tried. A write is eligible only when its data is complete, and
  only when the write data FIFO has room.
* The DRAM controller holds two commands in grant order and completes them
  in any order except that commands to one line stay in order. A write waits
  for its data.
* Another port's read of a line may be granted while the DRAM controller
  still holds a write of that line, and must return the new value if the
  write's B came first.

The four beats of a DRAM return and the four R beats of a line are one step
each, since the interface keeps them together.

Progress is an invariant. In every state with a transfer outstanding some
step other than a new AR or AW, or another port's read, must be enabled. The
steps counted are the same guard functions that the rules use, and the
master's read counts only if it is owed to a copy and an accepted write lacks
W data, as for a disabled port.

Pipeline model
--------------

``pipeline.m`` steps one partition and the parts of the top that it talks to
one clock at a time. It keeps these tables as in the plan.

* Entry flops with valid, line, data-complete, picked and overdue flags, an
  age matrix, and the same-line block flag with the index of the entry waited
  for and a flag marking the youngest entry of each line. The command word is
  read through the pick register.
* The request register (link) and the command behind it.
* The split registers of AR and AW, one burst each, with the AW marked while a
  read burst whose AR came before it or with it is still being split.
* The write burst counts, and the write data pull.
* The read buffer slots, with a head and tail per AXI ID, a next pointer per
  slot and one R output register. The two-entry R slice of commit 343e1c5,
  made after the model was checked, is not in the model.
* In the top, the slot counter, the arbiter input register, the grant
  register and the open rows.

A cycle does the following.

.. list-table::
   :header-rows: 1

   * - cycle
     - action in the model
   * - A (slot boundary)
     - arbiter grants from its input register, command goes to the DRAM controller
   * - every cycle
     - selector picks when fewer than two commands are held, counting the pick in flight
   * - pick + 1
     - command word loads the link, or the register behind it
   * - A + 1
     - gnt_valid registered in the partition
   * - A + 2
     - entry freed, burst count decremented, behind moves to the link, write data pull starts
   * - A + 3
     - arbiter input register takes the new link, in time for A + 4
   * - every cycle
     - at most one queue write from the splitter, AR, AW and W handshakes, one read data beat, one R beat, one B

The splitter writes a read when a queue entry and a read slot are free, and a
write when an entry is free, the write share has room and no earlier read
waits to be split. Each cycle the model chooses freely which of the ready
requests is written, or writes none. Holding a request stands for read slots,
write slots and response entries taken by bursts that the model leaves out,
so a read may wait while later writes come in, and a write may wait while
later reads pass it. W is taken for the oldest queued write without data and
completes its entry at the same edge, so the entry is complete before a read
whose AR is in the next cycle can be queued.

The entries of one line form a chain. A new entry waits for the youngest
queued entry of its line and becomes the youngest itself, and it is unblocked
in the cycle that entry's grant is registered. The one exception is a read
whose line ends in a write still without data. That read waits for nothing
and does not join the chain, so a copy whose W data waits for the read cannot
hang. A read whose AR came after the last W beat of every earlier write of
its line never meets the exception. Those writes were queued before their W
data was taken, and any write queued later with its AW after the AR waits
until the read is queued. The selector picks the oldest overdue entry, else
the oldest row hit, else the oldest entry. An entry is eligible when it is
valid, not yet picked, not blocked and not a write without data.

The age limit is modelled as one overtaking. An eligible entry that a younger
pick overtakes becomes overdue, and an overdue entry that is overtaken again
is an error. Other ports' grants open or close our rows at each boundary. The
DRAM controller completes at most one command a slot.

For progress, the model runs one slot from every state at a slot boundary as
it would run after the masters stop: the top grants the port whenever it
can, the DRAM controller completes the oldest command it can and the
splitter writes a read before a write. If that slot changes nothing, the port
is not empty and no master can still send an owed read or W data, the model
reports a hang. The slot is then undone, so the check stores no states.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - size
     - message model
     - pipeline model
   * - AXI IDs, lines (one per bank)
     - 2, 2
     - 2, 2
   * - queue entries, reserved for reads
     - 3, 1
     - 3, 1
   * - read buffer slots
     - 2
     - 2
   * - outstanding bursts (reads, writes, in all)
     - 2, 2, 3
     - 2, 2, 2
   * - burst length
     - 1 or 2 lines
     - reads 1 or 2 lines, writes 1 line
   * - commands held by the DRAM controller
     - 2
     - 2
   * - beats per line
     - 4, as one step
     - 4
   * - W buffer before the repair
     - 1 line
     - 1 line
   * - state size
     - 261 bits
     - 404 bits

Idle fields are undefined, and the IDs, lines and slots are scalarsets, as
are the queue entries of the pipeline model, so symmetric states are stored
once. Both runs below are from ``run.sh`` at commit 782c991 with four
threads, on the 15-core development machine (AMD EPYC, 48 GB) while other
jobs kept its load average between 5 and 9.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - messages.m
     - no error
     - 28,067,907
     - 99,792,534
     - 211 s
   * - pipeline.m
     - no error
     - 6,254,008
     - 24,927,960
     - 133 s

Other runs of the same models took up to 251 s and 149 s, and ``run.sh``
takes about 7 minutes with the builds. The message model needs about 2.5 GB.

Copies with the rules before the repair gave the results below. Each failure
came within a second, with "read granted ahead of a write whose W data came
before its AR".

.. list-table::
   :header-rows: 1

   * - copy
     - result
     - trace
   * - messages.m, both constants false
     - fails
     - 5 steps
   * - messages.m, ``W_AFTER_QUEUE`` false
     - fails
     - 5 steps
   * - messages.m, ``READS_SPLIT_FIRST`` false
     - fails
     - 8 steps
   * - pipeline.m, both constants false
     - fails
     - read granted in cycle 9
   * - pipeline.m, ``W_AFTER_QUEUE`` false
     - fails
     - read granted in cycle 9
   * - pipeline.m, ``READS_SPLIT_FIRST`` false
     - no error, 8,481,836 states in 195 s
     - none, see Counterexamples

Copies of both models whose reads always join the line's chain, without the
exception for a write without data, fail at once with the hang of a copy
onto its own line ("every transfer finishes once the masters stop" and "port
hangs once the masters stop").

``run.sh`` was also run on a copy of ``messages.m`` in which the DRAM
controller may complete commands to one line out of order. It failed at once
with "read returned stale data" and exited 1. In the trace a write of line 0
is granted, its data handed over and its B sent, another port's read of line
0 is granted after the B, and the controller completes the read first.

What the models leave out
-------------------------

* Throughput. The models check order, data and progress, not bandwidth.
* The token bucket, the slot table, urgency, classes and throttling. The
  arbiter's choice is free in the models, which covers every policy.
* Write buffer slot allocation. A queued write holds its data directly.
* The AXI skid buffers beyond one burst of each address channel. The pipeline
  model hands an accepted AR or AW to its split register at once, one cycle
  sooner than the plan. The W beats of a line are one transfer, and the W
  credit is the set of queued writes without data.
* Two-line writes in the pipeline model, which would take it past the time
  limit. The message model has them.
* The top's command skid buffer, dram_cmd_ready, the south write data FIFO and
  the spine delays of read data and open-row updates.
* Three entries of one line in the pipeline model, which needs three bursts.
  The message model reaches it. Nor can the pipeline model reach the read
  that passes an earlier write through the exception, which needs four
  entries of one line (see Counterexamples).
* Other ports as partitions. They appear as grants and as reads of our lines.
* Resets, clock gating, MBIST and the register ring.
* Starvation in the message model. Only the pipeline model has the selector's
  priority and the age limit.

Counterexamples
---------------

Each fault below was found with the rule as planned, the last two with the
rules of the port before the repair, and the models pass with the rule that
follows. The same cases are written as testbench cases in
``tests/cases/model_counterexamples.txt``.

Read held behind a write without data
  The master sends AW for line X and holds its W data until its next read
  returns, then sends AR for line X. The read is queued behind the write of
  the same line and is blocked until the write is granted. The write waits for
  its data, and the data waits for the read. Both models hang. We now require
  that a read whose line ends in a write without complete data is queued
  unblocked and does not join the line's chain. Such a read returns the old or
  the new data. A read that finds a complete write, or a read, at the end of
  its line's chain still waits for it.

Splitter shared by reads and writes
  The master sends a two-line copy (W held until its read returns), which
  takes both entries that writes may use, then a one-line write. A splitter
  that handles one burst at a time waits for write space with the second
  burst, and the copy's AR is never accepted. Reads and writes are now split
  independently, and a write burst that waits for queue space never delays
  AR.

Port disable during a copy
  The master sends AW for a copy and holds the W data. Software disables the
  port before the AR arrives. If the disable closes AR at once, the read is
  never accepted, W never arrives and the port never drains. A disable now
  closes AW at once and keeps W and AR open until every accepted write has all
  its W data. Then it closes AR and the port drains.

Queue full of writes without data
  A two-line copy, whose W data the master holds, and a one-line write whose
  data must follow it fill a queue of three, and the copy's read finds no
  entry. This confirms the read reserve from the design review. Writes may
  hold at most CQ_DEPTH minus the read reserve entries, and the reserve is at
  least one.

Picked write without data
  The write of a copy is picked before its data arrives and sits on the link,
  where it cannot be granted. A read picked behind it cannot leave either. This
  confirms the data-complete flag from the design review. A write is eligible
  only when all its data is in the write buffer. The request register then
  never holds an incomplete write, so the top's own check of write data can
  never stall the link.

Row hits starving an older entry
  An entry whose row is closed is overtaken by a younger row hit, just after
  another port opened that row, and then by a second row hit. With row hits
  first and a timeout for video entries only, nothing limits how often this
  repeats. This confirms the age limit from the design review. Every class
  now has an age limit, and the selector picks the oldest overdue entry before
  any row hit.

W taken before its write is queued
  A one-line write of line X waits in the splitter for a write slot or a
  response entry, and the port takes its W data into the W input buffer. An
  AR of X in a later cycle is queued first, finds no entry of X and is granted
  ahead of the write. Both models fail with ``W_AFTER_QUEUE`` false. W beats
  are now accepted only for writes already in the queue, in AW order, and a
  write that waits holds its W data back.

Read queued after a later write
  Write WA of line X is queued and has all its W data. An AR of X is taken
  and waits for a read slot. The AW of a second write WB of X comes after it,
  and WB is queued at once without data. The read, queued next, finds WB
  without data at the end of X's chain, takes the exception and is granted
  ahead of WA. The message model fails with ``READS_SPLIT_FIRST`` false. The
  pipeline model cannot reach this case, because its oldest-first selector
  passes WA only while WA is blocked by an older entry of X, and that makes
  four entries. A write burst is now split only after every read burst whose
  AR came before its AW, or with it, and reads never wait for writes.

Three further cases are not faults of the plan, but the RTL can easily get
them wrong.

Block cleared by any grant of the line
  Each entry must wait for exactly the entry that was youngest on its line
  when it was queued. If instead any grant of the line clears the flag, a read
  overtakes a complete write. The message model has a read and then a write of
  line X queued, the W data sent, and a second read of X queued behind both.
  Granting the first read clears both flags, the second read is granted before
  the write and returns the old value although its AR came after the last W
  beat. A read that skips every write, complete or not, fails the same way.

Late update of the request register
  If the partition updates its request register at the end of A + 3 instead
  of A + 2, the arbiter sees the granted command again at the next boundary
  and grants it twice. The grant loop has no spare cycle.

Read buffer list emptied and refilled in one cycle
  The last R beat of the only slot of an ID leaves in the same cycle that a
  new read of that ID is given a slot. If the new slot is linked to the tail
  read before the edge, it is linked behind a freed slot and never returned.
  The new slot must become the head of the list.

Decisions the specification must state
---------------------------------------

We had to decide the following, and the models check them as stated.

* Same-line order within a port. Every entry waits for the youngest entry of
  its line queued before it, except a read whose line ends in a write without
  complete data, which waits for nothing and is not waited for. Writes to one
  line therefore take effect in AW order. The W and split rules below keep a
  read whose AR came after the last W beat of every earlier write of its line
  out of this exception.
* Outcomes seen at the AXI port. A read returns the newest data if its AR
  handshake is in a later cycle than the last W beat of every earlier write of
  that line on the same port. Otherwise it may return the line as it was
  before any of those writes or after any of them, and after any later write
  of the line (a write whose AW came after the AR). A read of another port
  granted after the B of a write returns that write's data or newer. Reads and
  writes of different ports have no other order.
* A W beat taken in cycle w is in the write buffer, and its entry is complete,
  by the time a read whose AR is in cycle w + 1 or later is queued.
* Writes are eligible only with complete data. Incomplete writes should not
  count toward req_urgent either, which the models do not cover.
* Writes hold at most CQ_DEPTH minus the read reserve entries, with a reserve
  of at least one. The reserve size beyond one is a throughput choice.
* W beats are accepted only for write lines already in the command queue, in
  AW order, as a credit of the beats those lines still lack. A write that
  waits for queue space, a write slot or a response entry holds its W data
  back.
* The splitter keeps separate read and write state and never lets a waiting
  write burst stop AR. A write burst is handed to the splitter only after
  every AR taken before its AW, or in the same cycle, has been split into the
  queue. A read is therefore queued ahead of every write whose AW came after
  its AR, and reads never wait for writes.
* Port disable closes AW at once, keeps W and AR open until every accepted
  write has its data, then closes AR and drains.
* Selector priority is oldest overdue, then oldest row hit, then oldest. Every
  class has an age limit.
* The selector picks only while fewer than two commands are held, counting
  the one being read from the SRAM. Picked commands leave in pick order. A
  pick in the cycle the partition takes a grant, when two are held, was also
  checked and may be added.
* The partition registers gnt_valid at the end of A + 1 and frees the entry,
  decrements the burst count and reloads the request register at the end of
  A + 2. A freed entry or read buffer slot can be reused from the next cycle.
* Write data pulls may run back to back, one grant every slot.
* B is sent once every request of the burst is granted and its data handed
  to the top, oldest burst of the ID first, one B per cycle.
* A read buffer slot is reserved at the split and returned to AXI only when
  all four beats are in. A slot whose ID list empties and refills in one cycle
  becomes the head.
* We assume that the DRAM controller keeps same-address order among the
  commands it has accepted, including a write whose data has not arrived, and
  returns the four beats of a tag back to back. The data checks fail without
  the first assumption.
