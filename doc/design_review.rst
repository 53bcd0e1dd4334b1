Polyhalite-MCFE design review
=============================

Before design work the specification was reviewed against the requirements by
working concrete cases through it, and each fault that a case could show is
listed here with its fix and the run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With an 8-beat south FIFO, three writes granted four cycles apart put 12
       beats in flight, and the pull path cannot stall. If ``dram_wd_ready``
       stays low for 12 cycles, four beats are lost and all later writes carry
       the wrong data. Reserving space in 8 entries halves the write rate.
     - high
     - 16-beat FIFO. A write grant reserves four entries, counting beats
       granted but not yet arrived.
     - ``test=backpressure`` (ready held low under sustained writes, data
       checked), ``test=workload`` (utilization with ready high)
   * - 2
     - A 128-byte write at 0x7FC0 splits across banks 15 and 0. The second
       line is a row hit, is granted first and carried the burst-end flag, so
       B went out while the first line was still queued. A read of that line
       from another port after B returned old data.
     - high
     - B only when every line of the burst has been granted and its data has
       left the port, using a count of unsent lines per burst.
     - ``test=ordering``
   * - 3
     - A core reset alone left the DRAM controller holding our tags and write
       commands. After the reset slot 0 is reused and stale read beats land in
       it, and the lost write data shifts all later writes.
     - high
     - ``rst_n`` is the channel reset and also resets the DRAM controller, and
       the controller model of the bench resets with it.
     - ``test=reset_core`` (reset in mid-traffic, AR in the first cycle after)
   * - 4
     - An MBIST start while ports hold traffic moves all SRAM inputs to the
       BIST bus. Read beats are lost, the selector sends pattern words to DRAM
       as commands, and stale entries issue garbage afterwards.
     - high
     - MBIST starts only with all ports disabled and idle, otherwise the start
       is refused and flagged. Queues and buffers are empty when it ends.
     - ``test=mbist`` (start refused with traffic pending, then a passing
       march after draining, then traffic again)
   * - 5
     - Closing a root gate while port 7 is pulling freezes its write data,
       which is then ORed into all later beats. An idle port stopped with
       ``awready`` at 1 completes a handshake that no flop captures.
     - high
     - Disable in order: readies low, drain, ``port_idle``, then the gate. The
       top masks a stopped port at its OR-chain input.
     - ``test=disable`` (disable in mid-traffic, AR while disabled, enable
       again)
   * - 6
     - Shadows copied on the edge of a toggle depend on its parity after a
       reset of one domain. A core reset can leave the slot table empty while
       the ring reads back programmed values, and a first-cycle AR can take
       the default class.
     - medium
     - The core loads its shadows after a core reset before any ready rises. A
       ring reset alone keeps the core copies. The update is a request and
       acknowledge handshake.
     - ``test=reset_core``, ``test=reset_ring`` (each in mid-traffic, with an
       access in the first cycle after)
   * - 7
     - Six-bit ``dram_free_rd`` and ``dram_free_wr`` cannot carry 64 free
       entries, so an empty controller reads as 0 and throttles all best-effort
       ports.
     - medium
     - Seven-bit fields.
     - ``test=qos`` (throttling at 64 free entries)
   * - 8
     - A same-line check on bank and row alone holds each line of a sequential
       stream behind the previous line, so one port alone gets one grant every
       eight cycles.
     - medium
     - The column is kept in entry flops and the whole 26-bit line address is
       compared.
     - ``test=ordering`` (one port streaming sequential reads, one grant every
       four cycles)
   * - 9
     - An expired video entry behind two picked row hits waits about 64 cycles
       before it is even picked, because ``req_urgent`` showed only the head.
     - medium
     - ``req_urgent`` is the OR of all urgent entries of the port.
     - ``test=qos`` (bound on the grant time of an expired video entry)
   * - 10
     - A read-only best-effort port was throttled while ``dram_free_wr`` was
       low, although read entries were free.
     - low
     - Throttling by direction.
     - ``test=qos`` (read and write throttling separately)
   * - 11
     - The macro Liberty charges 1.345 pJ on every clock edge (4.4 mW per
       macro at 800 MHz), and sign-off adds 1.5 mW on top, so IR analysis
       would see about 5.9 mW per SRAM.
     - high
     - SRAM clocks gated by their enables in the wrappers. Power and IR read a
       copy of the Liberty without its placeholder power groups, so each
       active SRAM counts 1.5 mW.
     - signoff power and ir at both levels. Run 10: the partition's macro
       power is 9.01 mW, 1.5 mW for each of its six register files plus
       15 uW from their Liberty, and its IR drop 0.17%. Runs 13 and 14: the
       top's VDD drop is 1.02% and VSS 0.96% against its 2.0%, with M8 and
       M9 pairs every 12.5 um (2.22% in run 12 at 25 um)
   * - 12
     - With the root gates open, the clock gates, SRAM clock pins and tree wire
       of eight partitions come to about 2.9 pJ a cycle, so idle power cannot
       reach 15% of full load.
     - high
     - Idle partitions stop their clock at the root gate and wake on
       ``awvalid``, ``wvalid`` or ``arvalid`` seen in the top, with readies low
       while stopped.
     - ``test=idle`` and ``test=workload``, signoff power and ir of each run on
       the final netlists, and their ratio (``make idle-power``). Runs 10
       and 11: the whole design's standard cells draw 2.29 mW idle against
       55.67 mW under load (4.1%), a partition's 0.06 mW against 6.14 mW.
       Run 13: 2.10 mW against 55.43 mW (3.8%); run 14: 2.08 mW against
       55.41 mW (3.7%)
   * - 13
     - The selector path is about 1,470 ps in RVT at SS with OCV, uncertainty
       and the derated SRAM setup, and hold buffers on the shared mux output
       would use up the LVT margin.
     - medium
     - Selector cone in LVT, SLVT only where needed. Hold repair for mbist on
       the BIST leg ahead of the mux.
     - placed timing at SS in func and mbist. Run 10: after routing, setup
       at SS is met by 3.9 ps in func and 44.0 ps in mbist, with 0.1% of cells
       SLVT, and hold repair in mbist ran with the mux-to-SRAM nets held
       untouched
   * - 14
     - The outline left out the SRAM hold buffers and taps, so 128 x 90 um
       lands at 56 to 58% utilization.
     - low
     - Start at 130 x 92.5 um (about 12,000 um2), die about 310 x 426 um,
       corrected after the first synthesis.
     - floorplan check in CI. Runs 10, 13 and 14: 50.7% on 133.27 x 97.20 um

Second review
-------------

A second review worked six more cases through the specification. All six held
for it as it stood, the sixth in the sign-off limits of the top.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 8 25 16

   * - #
     - failing case
     - severity
     - held
     - fix
     - covered by
   * - 15
     - An enabled port idle for the programmed count has ``arready`` at 1. The
       top closes its root gate, the master completes an AR handshake in the
       next cycle, and no clock edge captures it. Masking the ready in the top
       does not help, because the partition still believes it was high.
     - high
     - yes
     - Sleep request and acknowledge. The partition lowers its readies,
       checks that it is still idle and acknowledges, and only then does the
       gate close. Readies rise after the request falls.
     - ``test=idle`` (AR in the cycles around a stop), ``test=random``
   * - 16
     - A DMA master issues AW for a copy, then AR for the source, and holds its
       W data until the read returns. The write is picked into the link, cannot
       be granted without its data, and the read behind it never leaves. At a
       depth of 32, writes without data can also fill the queue.
     - high
     - yes
     - Data-complete flag per entry, and writes without complete data are not
       picked. Writes hold at most CQ_DEPTH minus 8 entries.
     - ``test=deadlock``
   * - 17
     - A port is disabled after accepting AW for a four-line burst and five W
       beats. With ``wready`` low the other three lines never get their data,
       so the queue never empties, B is never sent, the gate cannot close and
       every MBIST start is refused.
     - high
     - yes
     - On disable only AW and AR stop. ``wready`` stays up until all W beats
       of accepted bursts have arrived, then the port drains.
     - ``test=disable`` (disable in the middle of a write burst)
   * - 18
     - A stopped idle port cannot finish an update, because the core half of
       the handshake has no clock. Disabling it for MBIST never completes, a
       status read gets no answer, fail flags cannot be read after a march, and
       an ``rst_n`` pulse misses the partition and its shadow load.
     - high
     - yes
     - The ring node raises ``clk_req`` while its handshake is busy, and the
       top keeps or restarts that clock. All root gates are open in core reset
       and until the boot load is done.
     - ``test=idle`` (update and status read of a stopped port), ``test=mbist``,
       ``test=reset_core`` (reset with gates closed)
   * - 19
     - On a low-latency port one ID streams from an open row while another ID
       waits with one read to a closed row. The oldest row hit is always
       picked first and only video entries have a timeout, so the second read
       waits for as long as the stream lasts.
     - medium
     - yes
     - An age limit for entries of every class, held as a registered overdue
       flag. The oldest overdue entry is picked before any row hit, without
       raising ``req_urgent`` for non-video entries.
     - ``test=qos`` (starved read with a bound on its grant time)
   * - 20
     - In the top IR analysis each partition is an abstract, and the limits of
       the top give no power for it. The 2.0% check then sees only the spine
       cells and passes with a grid too weak for the partitions (72 mW of SRAM
       alone), while the partition check assumes good supply at its M6 pins.
     - high
     - yes, in the top limits
     - A ``power.macro_mw`` entry for ``mcfe_port`` in the sign-off
       configuration of the top, set to the measured full-load power of the
       partition plus 9 mW for its six SRAMs once that power is measured.
     - signoff power and ir (partition current present at the M6 pins in the
       top report)

Review of the R and B register slices
-------------------------------------

The R output and stage registers and the B register of the port partition were
replaced by two-entry slices, so that ``axi_rready`` and ``axi_bready`` reach
only valid bits and a read pointer. A third review worked thirteen cases cycle
by cycle through ``mcfe_port_read_buffer``, ``mcfe_port_bresp`` and their
connections in ``mcfe_port``, against the specification and the interface note.
It read the RTL and ran no simulation. No case showed a functional fault. The
output timing of R stays open until the partition is synthesized and timed
again. A bench run is named only where it exercises the case, and none of them
has been run on this RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 7 35 16

   * - #
     - case
     - severity
     - fault
     - why it holds, or what is open
     - covered by
   * - 21
     - ``axi_rready`` is high in every cycle while slots stream. R must carry
       one beat a cycle, and a beat whose SRAM read is enabled in cycle N must
       be on R in cycle N+2.
     - medium
     - no
     - With one entry valid the slice is not full, so ``data_taken`` and
       ``issue`` are high in every cycle and one entry is written as the other
       is popped. After a stall the full slice pops once without a take and
       then runs at one beat a cycle with ``axi_rvalid`` held high. A read in
       N gives ``data_valid`` in N+1 and a valid entry in N+2, as the old
       output register did.
     - none. ``test=workload`` measures channel use, which one port at half
       rate would not lower, and no run measures the R rate or delay of a
       port
   * - 22
     - ``axi_rready`` toggles every cycle, or follows a random pattern, while
       beats stream.
     - high
     - no
     - The valid bit at the read pointer is cleared only by ``axi_rready``,
       and the pointer moves only on a handshake. An entry is written only
       while the slice is not full, which with one valid entry is always the
       other entry. The beat on R therefore keeps its ID, data and ``rlast``
       while ``axi_rready`` is low, and beats leave in the order they were
       taken.
     - ``test=random`` (``rready`` high on 60 to 100% of cycles at random, the
       master fails a changed or dropped beat, the scoreboard checks order
       and data)
   * - 23
     - ``axi_rready`` is high with ``axi_rvalid`` low in the cycle a beat
       enters the empty slice, where the write and read pointers are equal.
     - high
     - no
     - ``entry_valid_next`` clears the bit at the read pointer first and sets
       the bit at the write pointer after it, so the new beat is kept. The
       read pointer does not move, because its update is qualified with
       ``axi_rvalid``. The B slice is built the same way.
     - every bench run, since the masters hold ``rready`` and ``bready`` high
       by default (``test=ordering``, ``test=latency``)
   * - 24
     - The slice is full with ``axi_rready`` low, a third beat waits at the
       SRAM output, and read data for other slots is written meanwhile.
     - high
     - no
     - With ``data_valid`` high and the slice full, ``issue`` is low, so the
       read clock gate stays closed and the macro holds its output. Writes use
       the macro's other port. ``data_id`` and ``data_last`` load only on
       ``issue`` and stay with the held beat. A slot is freed at its last SRAM
       read, earlier than the specification words it, but a refill of that
       slot cannot reach a beat held in an entry or in the output latch.
     - ``test=random``, by chance only. No run counts the cycles with the
       slice full
   * - 25
     - ``rlast`` and the ID at a line boundary, where one slot finishes and
       the next slot, of another ID, issues in the following cycle while
       ``axi_rready`` stalls around it.
     - high
     - no
     - The ID and last flag are captured with each SRAM read and copied into
       the entry with the data, so they cannot slip against it. The slice
       keeps order, so a line leaves whole and the ID changes only after
       ``rlast``.
     - ``test=ordering`` and ``test=random`` (the scoreboard checks ``rlast``
       on every beat and that no beat of another ID falls inside a line)
   * - 26
     - Core reset with both R entries full, a beat at the SRAM output and two
       B responses in the B slice.
     - medium
     - no
     - ``clear`` resets the valid bits, both pointers of each slice,
       ``entry_last`` and ``data_valid`` at one edge. ``axi_rvalid`` and
       ``axi_bvalid`` are low from the next cycle and the slices start again
       from entry 0. The held beats are dropped, as the old output and stage
       registers dropped theirs.
     - ``test=reset_core`` (reset in mid-traffic). Its ``rready`` is high, so
       at most one entry is held at the reset
   * - 27
     - MBIST is started while beats sit in the R slice or at the SRAM output of
       a disabled port whose master holds ``rready`` low.
     - high
     - no
     - The start needs every port disabled and ``port_idle`` high. The read
       buffer is empty only with no slot allocated, no entry valid and no beat
       at the SRAM output, so the start is refused until the master has taken
       the beats. ``bist_select`` then clears the slices. Entries are flops,
       so BIST reads of the macros cannot change them.
     - none. ``test=mbist`` refuses a start under traffic with ``rready``
       high, and no run holds a beat in the slice at a start
   * - 28
     - A sleep request, a disable or a root-gate stop while a beat or a B
       response sits in a slice. A handshake with the clock stopped would send
       the beat again after the wake.
     - high
     - no
     - ``idle`` contains the valid bits of both slices and ``data_valid``, and
       ``sleep_ack`` needs ``idle`` in the cycle it is set. In the cycle of the
       last handshake the entry is still valid, so ``idle`` rises only in the
       cycle after it. The top requests a stop only on ``port_idle``, which is
       this term registered.
     - none. ``test=idle`` and ``test=disable`` stop ports with ``rready`` and
       ``bready`` high, and no run holds a response through a sleep request
   * - 29
     - ``axi_bready`` is low for hundreds of cycles while bursts complete.
     - medium
     - no
     - Two responses fill the B slice and ``pop`` stops. Completed bursts stay
       in the 16-entry queue until ``burst_room`` falls and AW stalls. An entry
       is released when its response enters the slice, so up to 18 bursts can
       wait for B instead of 17, which the interface leaves open. ``axi_bid``
       is copied at ``pop`` and every line of the popped burst has left, so a
       new burst in that entry changes nothing. Once ``axi_bready`` is high, B
       leaves one response a cycle.
     - none. ``test=random`` holds ``bready`` low on at most 40% of cycles at
       random, so long stalls and a full B slice occur by chance only
   * - 30
     - Unknown outputs after reset. ``axi_bid`` is no longer reset, and
       ``axi_rid`` and ``axi_rdata`` are read from entries without reset.
     - low
     - no
     - ``axi_rvalid``, ``axi_bvalid`` and ``axi_rlast`` come from valid bits,
       ``entry_last`` and pointers that are all reset, so they are known. IDs
       and data are payload in the four-state reset simulation and free under
       AXI while valid is low. ``axi_bid`` read 0 before the change and is
       unknown now. No rule forbids this, but the claim of unchanged behaviour
       after reset does not hold for that output.
     - none yet. ``make reset-x-port`` checks ``rvalid``, ``bvalid`` and
       ``rlast`` but has run only on netlists of the earlier RTL
   * - 31
     - Four-state reset at the top. The partition reset arrives through the
       top's synchronizer and ``core_rst_n``, and the masters may hold
       ``rready`` and ``bready`` high from the start.
     - medium
     - no
     - ``clear`` is high in every cycle with ``core_rst_n`` low, whatever
       ``bist_select`` holds, so the valid bits and pointers are known from
       the first edge in reset, as the old ``axi_rvalid`` was. A ready that is
       high with valid low leaves the pointers alone.
     - none yet. ``make reset-x-top`` holds both readies at 1 but has not run
       on this RTL
   * - 32
     - Scan shift and test mode.
     - low
     - no
     - The slices have no clock gate and no ``test_mode`` term. The partition
       gains 11 flops (275 against 273 in R, 16 against 7 in B), so its 13
       core chains stay at about 430 flops against the limit of 500. In test
       mode the SRAM read clock gate is open, but the macro still reads only
       with its enable, which keeps a held beat.
     - none yet. The scan shift simulation has not run on a netlist with the
       slices
   * - 33
     - Output timing of R. ``read_pointer`` now selects every R output bit,
       about 140 loads, on the path from the entries to the ``axi_r*`` pins.
     - medium
     - open
     - ``axi_rready`` and ``axi_bready`` now reach three flops each through a
       few gates, which frees the input path. The wide fanout moves to the
       output side, where the pointer's buffer tree and a 2:1 multiplexer
       must fit within the 0.675 ns AXI output budget of the partition and the
       40 ps setup uncertainty. This path has not been timed.
     - none yet. Partition and flat timing on a netlist with the slices
