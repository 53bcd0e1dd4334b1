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
  output logic         rready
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
  logic         b_stalled = 1'b0;
  logic [5:0]   b_held_id = '0;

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

  function automatic bit w_allowed(Burst burst, MasterControl control);
    if (burst.w_after != null && !burst.w_after.done) return 1'b0;
    if (burst.w_pause >= 0 && burst.w_sent >= burst.w_pause && !burst.w_release) return 1'b0;
    return !control.random.percent(control.w_gap_percent);
  endfunction

  always @(posedge clk) begin
    MasterControl control;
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
      if (r_stalled && (!rvalid || rid != r_held_id || rdata != r_held_data || rlast != r_held_last))
        board.fail($sformatf("port %0d changed or dropped an R beat that was not taken", PORT));
      if (rvalid && r_ready_q) board.r_beat(PORT, rid, rdata, rlast, rresp);
      r_stalled <= rvalid && !r_ready_q;
      r_held_id <= rid;
      r_held_data <= rdata;
      r_held_last <= rlast;
      r_ready_q <= control.random.percent(control.rready_percent);

      // WRITE RESPONSE
      if (b_stalled && (!bvalid || bid != b_held_id))
        board.fail($sformatf("port %0d changed or dropped a B that was not taken", PORT));
      if (bvalid && b_ready_q) board.b_response(PORT, bid, bresp);
      b_stalled <= bvalid && !b_ready_q;
      b_held_id <= bid;
      b_ready_q <= control.random.percent(control.bready_percent);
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
  end

endmodule
