Polyhalite-MCFE interface
=========================

Polyhalite-MCFE is seen from outside through eight AXI4 slave ports, the
valid/ready interface to the DRAM controller of one LPDDR5 x16 channel, a
16-bit configuration ring and the scan ports. This note gives every port and
register of the top (``mcfe_top``) and of the port partition (``mcfe_port``),
the ring frame, the bench figures, and the outcome wherever two requests can
meet on one address or resource. Times are in core clock cycles (``clk``,
1.25 ns) unless a ring cycle (``ring_clk``, 10 ns) is named.

Address map
-----------

Every port sees the same 32-bit channel-local byte address.

========= ======= ==============================================
bits      field   use
========= ======= ==============================================
5:0       byte    byte within the 64-byte line
10:6      column  ``dram_cmd_col``
14:11     bank    ``dram_cmd_bank``
31:15     row     ``dram_cmd_row``
========= ======= ==============================================

The line address is bits 31:6. Beat k of a line (k = 0 to 3) carries bytes
16k to 16k+15 of it, in the byte lanes where AXI places them.

Top ports
---------

All ports are on ``clk`` except the ring and the two resets. AXI port n
(``axi0_*`` to ``axi7_*``) has the signals below, with ``axiN_`` in place of
``axi_``.

===================== ===== ====== ===========================================
port                  dir   width  notes
===================== ===== ====== ===========================================
clk                   in    1      core clock, 800 MHz
rst_n                 in    1      channel reset, active low, asynchronous
ring_clk              in    1      ring clock, 100 MHz, asynchronous to clk
ring_rst_n            in    1      ring reset, active low, asynchronous
axi_awid              in    6
axi_awaddr            in    32
axi_awlen             in    8
axi_awsize            in    3      0 to 4 (1 to 16 bytes)
axi_awburst           in    2      FIXED and the reserved code act as INCR
axi_awvalid           in    1
axi_awready           out   1
axi_wdata             in    128
axi_wstrb             in    16
axi_wlast             in    1
axi_wvalid            in    1
axi_wready            out   1
axi_bid               out   6
axi_bresp             out   2      always OKAY
axi_bvalid            out   1
axi_bready            in    1
axi_arid              in    6
axi_araddr            in    32
axi_arlen             in    8
axi_arsize            in    3      0 to 4
axi_arburst           in    2      FIXED and the reserved code act as INCR
axi_arvalid           in    1
axi_arready           out   1
axi_rid               out   6
axi_rdata             out   128
axi_rresp             out   2      always OKAY
axi_rlast             out   1
axi_rvalid            out   1
axi_rready            in    1
dram_cmd_valid        out   1
dram_cmd_ready        in    1
dram_cmd_write        out   1
dram_cmd_bank         out   4
dram_cmd_row          out   17
dram_cmd_col          out   5
dram_cmd_class        out   2      0 low-latency read, 1 video, 2 best effort
dram_cmd_urgent       out   1
dram_cmd_tag          out   8      port number in 7:5, buffer slot in 4:0
dram_wd_valid         out   1
dram_wd_ready         in    1
dram_wd_data          out   128
dram_wd_mask          out   16     a set bit masks its byte (not written)
dram_wd_last          out   1      fourth beat of a line
dram_rd_valid         in    1
dram_rd_ready         out   1      low only in core reset
dram_rd_data          in    128
dram_rd_tag           in    8      the tag of the read command
dram_rd_last          in    1      fourth beat of a line
dram_free_rd          in    7      free read entries, 0 to 64
dram_free_wr          in    7      free write entries, 0 to 64
ring_in_valid         in    1      ring_clk
ring_in_data          in    16     ring_clk
ring_out_valid        out   1      ring_clk
ring_out_data         out   16     ring_clk
scan_en               in    1      shift enable
test_mode             in    1      scan test mode, holds clock gates open
scan_in               in    125    scan chain inputs
scan_out              out   125    scan chain outputs
===================== ===== ====== ===========================================

Scan chains 0 to 111 are the partitions' (chain j of ``u_portN`` is top chain
14N + j), 112 to 123 are the top's core chains and 124 is the top's ring chain.
Chain 14N + 13 of each partition and chain 124 shift on ``ring_clk``, every
other chain on ``clk``.
In the RTL every ``scan_out`` is low, since scan is inserted after synthesis.

Partition ports
---------------

``mcfe_port`` has the AXI signals of one port as ``axi_*`` (table above) on its
outer edge, and the ports below on its spine side. Every input goes straight to
a register and every output comes from one. R and B are the exception, as their
outputs are read from two-entry slices through a multiplexer whose select is a
register, and ``axi_rready`` and ``axi_bready`` reach only the slices' valid
bits and read pointers. The partition is reset by ``rst_n`` and ``ring_rst_n``
as distributed by the top, which are synchronous active-low resets on ``clk``
and ``ring_clk``.

=============== ===== ====== ==================================================
port            dir   width  notes
=============== ===== ====== ==================================================
clk             in    1      from the top's root clock gate of this partition
rst_n           in    1      synchronous core reset
ring_clk        in    1
ring_rst_n      in    1      synchronous ring reset
req_valid       out   1      a request is presented
req_write       out   1
req_class       out   2      as ``dram_cmd_class``
req_urgent      out   1      some entry of the port is urgent
req_credit      out   1      the token bucket is not empty
req_bank        out   4
req_row         out   17
req_col         out   5
req_slot        out   5      read or write buffer slot
gnt_valid       in    1      the presented request is granted
gnt_pull        in    1      send the oldest granted write's data
wd_valid        out   1
wd_data         out   128    zero when ``wd_valid`` is low
wd_mask         out   16     zero when ``wd_valid`` is low
wd_last         out   1
rd_valid        in    1      a read beat for this port
rd_data         in    128    broadcast to all ports
rd_slot         in    5      broadcast
rd_last         in    1      broadcast
orow_valid      in    1      a grant's bank and row, for every grant
orow_bank       in    4
orow_row        in    17
bist_active     in    1      BIST owns the SRAM inputs
bist_write      in    1
bist_read       in    1
bist_addr       in    7
bist_data       in    1      pattern value of this operation
bist_checker    in    1      checkerboard background
bist_clear      in    1      clear the fail flags
port_enable     in    1      from the top's ``PORT_ENABLE`` register
sleep_req       in    1      the top asks to stop this partition's clock
sleep_ack       out   1      readies are low and the partition may stop
port_idle       out   1      no transfer, request or data held
bist_fail       out   1      some macro of this partition failed the march
clk_req         out   1      ``ring_clk``, the ring node needs ``clk``
ring_in_valid   in    1      ``ring_clk``
ring_in_data    in    16     ``ring_clk``
ring_out_valid  out   1      ``ring_clk``
ring_out_data   out   16     ``ring_clk``
scan_en         in    1
test_mode       in    1
scan_in         in    14     chains 0 to 12 on clk, chain 13 on ring_clk
scan_out        out   14
=============== ===== ====== ==================================================

AXI slave behaviour
-------------------

A port accepts INCR and WRAP bursts of 1 to 256 beats and sizes of 1 to 16
bytes. Each burst is split into 64-byte line requests. A read returns, for each
beat, the 16-byte beat of the line that holds the beat's address, on all 128
data bits. A write merges its strobed bytes into the line's write buffer slot,
so several narrow beats to one line become one request.

* ``awready`` and ``arready`` are low while the port is in core reset, until
  the configuration has been loaded after a core reset, while the port is
  disabled (``arready`` only once every accepted write burst has its data),
  while its clock is stopped or a sleep handshake is in progress, and while
  the splitter or the queue has no room. A port holds at most 20 write bursts
  whose B has not been taken: 16 in its response queue, two B responses
  waiting for ``bready`` and two in the AW buffer. At most two write lines
  wait in the queue for their W data, so a port accepts at most four bursts
  ahead of their W data when each is one line (two queued, two in the AW
  buffer), three when each is two lines and two when they are longer.
* ``wready`` is high only while W beats are owed to write lines that are
  already in the command queue. The first W beat of a burst can therefore be
  taken three cycles after its AW handshake at the earliest. W beats of
  accepted bursts are taken even after the port has been disabled.
* R beats of one ID come in AR order. Bursts of different IDs may interleave
  at line boundaries (a line returns all its beats together). ``rresp`` is
  always OKAY.
* B responses come in AW order, which keeps ID order. The B of a burst is sent
  only when every line of it has been granted and its data has left the port
  towards the DRAM controller. ``bresp`` is always OKAY.

Port classes
------------

``PORT_TYPE`` sets the class of each request.

================ =================== ===================
port type        read class          write class
================ =================== ===================
0 low latency    0 low-latency read  2 best effort
1 video          1 video             1 video
2 best effort    2 best effort       2 best effort
================ =================== ===================

A video entry becomes urgent when it has waited in the queue for more than
``READ_TIMEOUT`` (reads) or ``WRITE_TIMEOUT`` (writes) units of 16 cycles. An
entry of any class becomes overdue after ``AGE_LIMIT`` units of 16 cycles. A
timer with a resolution of 16 cycles measures the wait, so an entry turns
urgent or overdue between 16T and 16T + 20 cycles after its queue write, for a
setting of T. ``req_urgent`` is high while any entry of the port that may leave is urgent
(a write whose data is not complete does not count).

Request order within a port
---------------------------

The batch selector of a port picks, among the entries that may leave:

1. the oldest entry that is urgent or overdue,
2. else the oldest entry whose row is open in its bank,
3. else the oldest entry.

An entry may leave unless it is a write whose data is not complete, or it is
blocked by an older entry of the same port to the same line. The splitter
keeps reads and writes apart, so a write line that waits for room or for its
W data never holds back a read. Within each direction a port queues its line
requests in the order of their address handshakes. A write burst is split
only after every read burst whose AR handshake came before its AW or in the
same cycle, so those reads are queued ahead of it.

A read of a line whose youngest older entry in the port is a write still
waiting for its W data is the one exception. It is queued unblocked and
outside the line's order, because a master may hold that W data until the
read returns. A read returns the newest data if its AR handshake is in a later
cycle than the last W beat of every earlier write of that line on the same
port. Otherwise it may return the line as it was before any of those writes
or after any of them, and after any later write of the line (a write whose
AW came after the AR).

Writes can fill at most ``CQ_DEPTH`` minus 8 entries, so reads always find
room. A row is open in a bank from the grant of a request to that row until a
grant to another row of the bank, counting every port's grants. A port whose
clock is stopped misses the grants of that time, which costs it row hits and
never order.

Requests of different ports have no order. Two writes to one line from two
ports reach the DRAM controller in grant order, which the arbiter decides. A
read and a write of one line from two ports likewise. A master that needs an
order across ports must wait for the B response of the write first; the read
then returns the new data.

Arbitration
-----------

The top grants at most one request in every fourth cycle (a slot boundary).
The 64-slot table advances by one slot at each boundary. A port is eligible
when it presents a request, its clock is running and no sleep handshake is in
progress, a best-effort request is not throttled, and for a write the south
write FIFO has four free entries that no earlier grant has reserved. The
command register must also be free to take the grant.

1. The slot's reserved port, if the slot is valid and that port is eligible.
2. Else the eligible ports with ``req_urgent``, in round-robin order.
3. Else the eligible ports with ``req_credit``, in round-robin order.
4. Else any eligible port, in round-robin order.

The round-robin pointer moves past the winner after every grant of steps 2 to
4. Throttling works by direction. A request of class 2 from a port whose bit is
set in ``THROTTLE_ENABLE`` is held back while it is a read and ``dram_free_rd``
is below ``THRESHOLD[6:0]``, or while it is a write and ``dram_free_wr`` is
below ``THRESHOLD[14:8]``. A disabled port is still granted until it has
drained.

The token bucket of a port gains one token every ``CREDIT_PERIOD`` cycles up to
``CREDIT_MAX`` and loses one at every grant of the port. It is full after a
reset and when the port's clock restarts.

DRAM controller interface
-------------------------

Each channel is valid/ready. A command, a write beat or a read beat moves in a
cycle where both are high, and the sender holds its signals while valid is high
and ready is low.

* Every command is one 64-byte line. A write command has four beats on
  ``dram_wd_*``, and the beats of all writes come in command order, four per
  write, ``dram_wd_last`` on the fourth. A write's beats may come before or
  after its command.
* ``dram_wd_mask`` masks the bytes that no AXI strobe set. A beat that no
  strobe reached has a mask of all ones.
* Every read command is answered by four beats on ``dram_rd_*`` with the
  command's tag, ``dram_rd_last`` on the fourth. Beats of different tags never
  interleave within these four. ``dram_rd_ready`` is high except in core
  reset, because read buffer space is reserved before a read is issued.
* The front end relies on the controller to keep the order of commands to one
  line among those it has accepted.
* ``dram_free_rd`` and ``dram_free_wr`` are used only for throttling.
* ``rst_n`` also resets the controller, so no command, beat or tag crosses the
  interface across a core reset.

Without contention a read command leaves (``dram_cmd_valid`` rises) at most
12 cycles after its AR handshake. One command can leave every four cycles, so
the channel carries a data beat in every cycle under sustained load.

Configuration ring
------------------

The ring carries 16-bit words with a valid bit on ``ring_clk``. The input
reaches the top's node first, then ``u_port0`` to ``u_port7``, then a last
top register that drives ``ring_out_*``. Each node delays the frame by two
``ring_clk`` cycles, one at its input and one at its output.
A frame is two consecutive valid words, a header and a data word, and frames
are separated by at least one cycle with ``ring_in_valid`` low.

========= ======================================================================
bits      header word
========= ======================================================================
15:14     operation: 1 write, 2 read, 0 and 3 no operation
13:10     node: 0 the top, 1 to 8 ``u_port0`` to ``u_port7``
9         acknowledge: set by the addressed node as the frame passes
8         reserved, zero
7:0       register address
========= ======================================================================

No node takes a no-operation frame, and it leaves with acknowledge clear and
its data word unchanged.

The eight partitions are identical hardened copies, so each counts the node
field down by one as the frame passes, and a partition takes a frame whose
field reads 1 on arrival. The last top register adds the eight back, so a frame
leaves with the node field it entered with. A write loads the data word into
the addressed register. A read replaces the
data word with the register's value. The frame leaves on ``ring_out_*`` with
the acknowledge bit set, or clear if no node took it. Registers outside the
maps below read as zero and ignore writes. A ring reset returns every register
to its reset value.

Configuration registers live on ``ring_clk``. The core works from shadow copies,
which are loaded by an update. Writing 1 to ``CONTROL[0]`` of a node starts the
update: the node raises a request to its core half, the core loads every
shadow register of that node and captures its status registers, and
acknowledges. Writes to a node's configuration registers are ignored while its
handshake is in progress. ``STATUS[0]`` reads 1 from the write until the handshake has
finished, and the held status registers are valid once it reads 0. The bits of
``CONTROL`` clear themselves when the handshake ends.

* After a core reset, the core loads every shadow from the ring registers
  before any port raises a ready.
* The boot load captures the status too. After a core reset with ``rst_n``
  low for at least 16 cycles, while the ring is out of reset and no update is
  in progress, it does so before the ports report idle, so ``PORT_STATUS``
  reads 0xff00 and each partition's ``STATUS[1]`` reads 0 until the next
  update. After a shorter core reset, or at power-on, it can find the ports
  idle already.
* From at most four ``ring_clk`` cycles after ``rst_n`` falls until its boot
  load ends, ``STATUS[0]`` of every node reads 1 and configuration writes to
  it are ignored.
* At power-on the ring side must have been reset first: ``ring_rst_n`` low
  for at least 8 ``ring_clk`` cycles, and ``rst_n`` released no earlier than
  ``ring_rst_n``.
* A ring reset alone leaves the shadows and traffic as they were, until
  software updates again.
* A reset of either side during a handshake can neither fake an update nor
  lose one. An update requested before the reset is either done or still
  pending after it, and never half done.
* A partition whose clock is stopped is woken for the handshake through
  ``clk_req``.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

============ =============== ===== ===== ======================================================
address      name            bits  reset use
============ =============== ===== ===== ======================================================
0x00         PORT_ENABLE     7:0   0xff  bit n enables port n
0x01         THROTTLE_ENABLE 7:0   0x00  bit n throttles port n's class 2
0x02         THRESHOLD       6:0   16    read threshold on ``dram_free_rd``
\            \               14:8  16    write threshold on ``dram_free_wr``
0x03         IDLE_GATE       15:0  0     idle cycles before a port's clock is stopped, 0 never
0x04         CONTROL         0     0     update
\            \               1     0     start MBIST with this update
0x05         STATUS          0     0     handshake in progress (live)
\            \               1     0     MBIST running (held)
\            \               2     0     MBIST done (held)
\            \               3     0     last start refused (held)
\            \               4     0     some macro failed (held)
0x06         PORT_STATUS     7:0   0     port idle flags (held)
\            \               15:8  0     port clock running (held)
0x07         MBIST_CYCLES    15:0  0     core cycles of the last march (held)
0x40 to 0x7f SLOT            3     0     slot valid
\            \               2:0   0     reserved port
============ =============== ===== ===== ======================================================

Partition registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ============= ======= ======= =====================================
address      name          bits    reset   use
============ ============= ======= ======= =====================================
0x00         PORT_TYPE     1:0     2       0 low latency, 1 video, 2 best effort
0x01         READ_TIMEOUT  7:0     16      video read timeout, 16-cycle units
0x02         WRITE_TIMEOUT 7:0     16      video write timeout, 16-cycle units
0x03         AGE_LIMIT     7:0     64      overdue age of any entry, 16-cycle
                                           units, 0 never
0x04         CREDIT_PERIOD 11:0    32      cycles per token
0x05         CREDIT_MAX    3:0     8       bucket depth, 1 to 15
0x06         CONTROL       0       0       update
0x07         STATUS        0       0       handshake in progress (live)
\            \             1       0       port idle (held)
0x08         BIST_FAIL     5:0     0       fail flag per macro (held)
============ ============= ======= ======= =====================================

The BIST_FAIL bits are, from bit 0: command queue, write data low, write data
high, write strobes, read data low, read data high. Status registers ignore
writes.

Port disable, clock stop and wake
---------------------------------

Clearing a port's bit in ``PORT_ENABLE`` (and updating) disables it in order.
The port drops ``awready`` two cycles after ``port_enable`` falls at its pin,
since both the input and the ready are registered. It keeps ``arready`` until
every burst it has accepted has all its W beats, because a copying master may
hold its W data until a read returns, and then drops it. It drains its queue
and buffers through the normal grants, returns every R and B, and raises
``port_idle``. The top then stops its clock. Setting the bit again restarts the clock and the port raises its
readies.

With ``IDLE_GATE`` set, an enabled port whose ``port_idle`` has been high for
that many cycles is stopped too. The top raises ``sleep_req``. The partition
lowers every ready, and raises ``sleep_ack`` once its readies are low and it is
still idle (a transfer taken in the meantime keeps it awake). Only then does
the top stop the clock. When the top sees ``awvalid``, ``wvalid`` or
``arvalid`` of the port, or ``clk_req``, it restarts the clock and drops
``sleep_req``. The partition drops ``sleep_ack`` and raises its readies, so a
transfer is accepted only a few cycles after the valid. While ``rst_n`` is
asserted and until the partitions have loaded their configuration, every clock
runs.

Memory BIST
-----------

Writing ``CONTROL = 3`` to the top starts the march test with the update. It
starts only if every port was already disabled by an earlier update and is
idle. A port disabled by the same update could still take a transfer in the
cycles before its readies drop, which the test would then destroy. Otherwise
the start is refused, ``STATUS[3]`` is set and nothing else changes. A start
while a march runs is refused and does not disturb it. The test runs March C-
with a solid and a checkerboard background on all 48 macros at once, then sets
``STATUS[2]``, with ``STATUS[4]`` if any macro failed and the core cycles from
start to done in ``MBIST_CYCLES``. The sequence is a wait of 8 cycles, one
clear cycle, 1,280 operations for each background, 8 cycles of drain and 8 of
flush, so ``MBIST_CYCLES`` reads 2,585. The fail flag of each macro is read
from its partition's ``BIST_FAIL`` after an update of that node. The queues and
buffers are empty when the test ends, and a port can then be enabled again.

Bench figures
-------------

The top-level testbench prints these lines, which sign-off reads.

============================================ ===================================
line                                         measured in
============================================ ===================================
``FIGURE channel_util_pct X``                sustained workload, share of cycles
                                             carrying a data beat, four beats
                                             for each accepted command
``FIGURE read_issue_latency_cycles N``       uncontended run, most cycles from
                                             an AR handshake to
                                             ``dram_cmd_valid`` of that read
``FIGURE march_cycles N``                    MBIST run, ``MBIST_CYCLES``
============================================ ===================================
