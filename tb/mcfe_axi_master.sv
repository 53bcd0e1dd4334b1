module mcfe_axi_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [5:0]   awid,
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [5:0]   arid,
  output logic [31:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready,
  input  int           rready_high,    // ready pattern in runs of high and low cycles,
  input  int           rready_low,     // a low run of 0 draws ready at random
  input  int           bready_high,
  input  int           bready_low,
  output int           steady_lines    // lines judged for back-to-back beats
);

  import mcfe_model_pkg::*;

  logic   aw_valid_q = 1'b0;
  logic   w_valid_q = 1'b0;
  logic   ar_valid_q = 1'b0;
  logic   r_ready_q = 1'b0;
  logic   b_ready_q = 1'b0;
  longint cycle = 0;
  longint w_pending_cycle = 0;
  Burst   aw_burst;
  Burst   ar_burst;
  Burst   w_bursts[$];

  // R and B held while stalled
  logic         r_stalled = 1'b0;
  logic [5:0]   r_held_id = '0;
  logic [127:0] r_held_data = '0;
  logic         r_held_last = 1'b0;
  logic [1:0]   r_held_resp = '0;
  logic         b_stalled = 1'b0;
  logic [5:0]   b_held_id = '0;
  logic [1:0]   b_held_resp = '0;

  // R beats per burst and per line
  int           r_lengths[IDS][$];   // arlen + 1 of each open burst
  int           r_counts[IDS];
  bit           r_line_open = 1'b0;
  bit           r_line_steady = 1'b0;
  bit [5:0]     r_line_id = '0;

  assign awvalid = aw_valid_q & rst_n;
  assign wvalid = w_valid_q & rst_n;
  assign arvalid = ar_valid_q & rst_n;
  assign rready = r_ready_q & rst_n;
  assign bready = b_ready_q & rst_n;

  function automatic bit presentable(Burst burst, MasterControl control);
    if (burst.after != null && !burst.after.done) return 1'b0;
    if (cycle < burst.not_before) return 1'b0;
    return !control.random.percent(control.gap_percent);
  endfunction

  function automatic bit ready_pattern(int high, int low, int percent, MasterControl control);
    if (low == 0) return control.random.percent(percent);
    return (cycle + longint'(PORT * 13)) % longint'(high + low) < longint'(high);
  endfunction

  function automatic bit w_allowed(Burst burst, MasterControl control);
    if (burst.w_after != null && !burst.w_after.done) return 1'b0;
    if (burst.w_pause >= 0 && burst.w_sent >= burst.w_pause && !burst.w_release) return 1'b0;
    return !control.random.percent(control.w_gap_percent);
  endfunction

  always @(posedge clk) begin
    MasterControl control;
    Burst head;
    bit line_end;
    control = masters[PORT];

    // Clock edges can come before the bench's initial block has built the controls
    if (control == null) control = new(PORT + 1);
    cycle++;
    control.cycle = cycle;

    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
      b_ready_q <= 1'b0;
      r_stalled <= 1'b0;
      b_stalled <= 1'b0;
      aw_burst = null;
      ar_burst = null;
      w_bursts.delete();
      control.aw_queue.delete();
      control.ar_queue.delete();
      foreach (r_lengths[id]) r_lengths[id].delete();
      foreach (r_counts[id]) r_counts[id] = 0;
      r_line_open = 1'b0;
    end else begin

      // ADDRESS READIES WHILE FORBIDDEN
      // A disabled port keeps arready until its accepted writes have their data, and the registered
      // ready needs two cycles to fall after the last W beat.
      if (w_bursts.size() != 0) w_pending_cycle = cycle;
      if (control.forbid_address && (awready || (arready && cycle > w_pending_cycle + 2)))
        board.fail($sformatf("port %0d raised %s while it may not take an address", PORT, awready ? "awready" : "arready"));

      // WRITE ADDRESS
      if (aw_valid_q && awready) begin
        board.accept(aw_burst, board.cycle);
        w_bursts.push_back(aw_burst);
        aw_burst = null;
        aw_valid_q <= 1'b0;
      end
      if (aw_burst == null && control.aw_queue.size() > 0 && presentable(control.aw_queue[0], control)) begin
        aw_burst = control.aw_queue.pop_front();
        awid <= aw_burst.id;
        awaddr <= aw_burst.address;
        awlen <= 8'(aw_burst.length - 1);
        awsize <= 3'(aw_burst.size);
        awburst <= aw_burst.kind;
        aw_valid_q <= 1'b1;
      end

      // WRITE DATA
      if (w_valid_q && wready) begin
        board.w_beat(w_bursts[0]);
        if (w_bursts[0].w_sent == w_bursts[0].length) void'(w_bursts.pop_front());
        w_valid_q <= 1'b0;
      end
      if ((!w_valid_q || wready) && w_bursts.size() > 0 && w_allowed(w_bursts[0], control)) begin
        wdata <= w_bursts[0].wdata[w_bursts[0].w_sent];
        wstrb <= w_bursts[0].wstrb[w_bursts[0].w_sent];
        wlast <= (w_bursts[0].w_sent == w_bursts[0].length - 1);
        w_valid_q <= 1'b1;
      end

      // READ ADDRESS
      if (ar_valid_q && arready) begin
        r_lengths[arid].push_back(int'(arlen) + 1);
        board.accept(ar_burst, board.cycle);
        ar_burst = null;
        ar_valid_q <= 1'b0;
      end
      if (ar_burst == null && control.ar_queue.size() > 0 && presentable(control.ar_queue[0], control)) begin
        ar_burst = control.ar_queue.pop_front();
        arid <= ar_burst.id;
        araddr <= ar_burst.address;
        arlen <= 8'(ar_burst.length - 1);
        arsize <= 3'(ar_burst.size);
        arburst <= ar_burst.kind;
        ar_valid_q <= 1'b1;
      end

      // READ DATA
      if (r_stalled && (!rvalid || rid != r_held_id || rdata != r_held_data || rlast != r_held_last ||
                        rresp != r_held_resp))
        board.fail($sformatf("port %0d changed or dropped an R beat that was not taken", PORT));

      // Once a line has started, every cycle of rready high must carry its next beat.
      if (r_line_open && !r_ready_q) r_line_steady = 1'b0;
      if (r_line_open && r_line_steady && !rvalid) begin
        board.fail($sformatf("port %0d paused a line of ID %0d while rready was held high", PORT, r_line_id));
        r_line_steady = 1'b0;
      end

      if (rvalid && r_ready_q) begin

        // burst length
        if (r_lengths[rid].size() == 0) begin
          board.fail($sformatf("port %0d R beat of ID %0d with no burst of that ID open", PORT, rid));
        end else begin
          r_counts[rid]++;
          if (rlast != (r_counts[rid] == r_lengths[rid][0]))
            board.fail($sformatf("port %0d ID %0d rlast %0d on R beat %0d of a burst with arlen + 1 = %0d", PORT, rid,
                                 rlast, r_counts[rid], r_lengths[rid][0]));
          if (rlast || r_counts[rid] == r_lengths[rid][0]) begin
            void'(r_lengths[rid].pop_front());
            r_counts[rid] = 0;
          end
        end

        // line boundaries
        line_end = 1'b1;
        if (board.read_order[PORT][rid].size() > 0) begin
          head = board.read_order[PORT][rid][0];
          if (head.r_received < head.length)
            line_end = (head.r_received == head.segments[head.beat_segment[head.r_received]].last_beat);
        end
        if (!r_line_open) r_line_steady = 1'b1;
        else if (line_end && r_line_steady) steady_lines++;
        r_line_open = !line_end;
        r_line_id = rid;

        board.r_beat(PORT, rid, rdata, rlast, rresp);
      end
      r_stalled <= rvalid && !r_ready_q;
      r_held_id <= rid;
      r_held_data <= rdata;
      r_held_last <= rlast;
      r_held_resp <= rresp;
      r_ready_q <= ready_pattern(rready_high, rready_low, control.rready_percent, control);

      // WRITE RESPONSE
      if (b_stalled && (!bvalid || bid != b_held_id || bresp != b_held_resp))
        board.fail($sformatf("port %0d changed or dropped a B that was not taken", PORT));
      if (bvalid && b_ready_q) board.b_response(PORT, bid, bresp);
      b_stalled <= bvalid && !b_ready_q;
      b_held_id <= bid;
      b_held_resp <= bresp;
      b_ready_q <= ready_pattern(bready_high, bready_low, control.bready_percent, control);
    end
    control.presented = int'(aw_burst != null) + int'(ar_burst != null);
  end

  initial begin
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    steady_lines = 0;
  end

endmodule
