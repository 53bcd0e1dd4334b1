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
