`timescale 1ns/1ps

`define MCFE_AXI_PORT(n) \
  .axi``n``_awid(awid[n]), .axi``n``_awaddr(awaddr[n]), .axi``n``_awlen(awlen[n]), .axi``n``_awsize(awsize[n]), \
  .axi``n``_awburst(awburst[n]), .axi``n``_awvalid(awvalid[n]), .axi``n``_awready(awready[n]), \
  .axi``n``_wdata(wdata[n]), .axi``n``_wstrb(wstrb[n]), .axi``n``_wlast(wlast[n]), .axi``n``_wvalid(wvalid[n]), \
  .axi``n``_wready(wready[n]), .axi``n``_bid(bid[n]), .axi``n``_bresp(bresp[n]), .axi``n``_bvalid(bvalid[n]), \
  .axi``n``_bready(bready[n]), .axi``n``_arid(arid[n]), .axi``n``_araddr(araddr[n]), .axi``n``_arlen(arlen[n]), \
  .axi``n``_arsize(arsize[n]), .axi``n``_arburst(arburst[n]), .axi``n``_arvalid(arvalid[n]), \
  .axi``n``_arready(arready[n]), .axi``n``_rid(rid[n]), .axi``n``_rdata(rdata[n]), .axi``n``_rresp(rresp[n]), \
  .axi``n``_rlast(rlast[n]), .axi``n``_rvalid(rvalid[n]), .axi``n``_rready(rready[n])

module mcfe_tb;

  import mcfe_model_pkg::*;

  // REGISTER MAP
  localparam int TOP = 0;
  localparam bit [7:0] PORT_ENABLE = 8'h00;
  localparam bit [7:0] THROTTLE_ENABLE = 8'h01;
  localparam bit [7:0] THRESHOLD = 8'h02;
  localparam bit [7:0] IDLE_GATE = 8'h03;
  localparam bit [7:0] TOP_CONTROL = 8'h04;
  localparam bit [7:0] TOP_STATUS = 8'h05;
  localparam bit [7:0] PORT_STATUS = 8'h06;
  localparam bit [7:0] MBIST_CYCLES = 8'h07;
  localparam bit [7:0] SLOT = 8'h40;
  localparam bit [7:0] PORT_TYPE = 8'h00;
  localparam bit [7:0] READ_TIMEOUT = 8'h01;
  localparam bit [7:0] WRITE_TIMEOUT = 8'h02;
  localparam bit [7:0] AGE_LIMIT = 8'h03;
  localparam bit [7:0] CREDIT_PERIOD = 8'h04;
  localparam bit [7:0] CREDIT_MAX = 8'h05;
  localparam bit [7:0] NODE_CONTROL = 8'h06;
  localparam bit [7:0] NODE_STATUS = 8'h07;
  localparam bit [7:0] BIST_FAIL = 8'h08;
  localparam bit [1:0] RING_WRITE = 2'd1;
  localparam bit [1:0] RING_READ = 2'd2;

  // Wait 8, clear 1, March C- with two backgrounds over 128 words, drain 8, flush 8
  localparam int MARCH_CYCLES = 8 + 1 + 10 * 128 * 2 + 8 + 8;

  // QUEUE
  localparam int QUEUE_DEPTH = 32;
  localparam int WRITE_ENTRIES = QUEUE_DEPTH - 8;

  // LINES OF THE MODEL CHECK CASES
  localparam bit [31:0] LINE_X = 32'h0002_8000;   // bank 0, row 5
  localparam bit [31:0] LINE_Y = 32'h0004_8800;   // bank 1, row 9

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // AXI PORTS
  logic [5:0]   awid [PORTS];
  logic [31:0]  awaddr [PORTS];
  logic [7:0]   awlen [PORTS];
  logic [2:0]   awsize [PORTS];
  logic [1:0]   awburst [PORTS];
  logic         awvalid [PORTS];
  logic         awready [PORTS];
  logic [127:0] wdata [PORTS];
  logic [15:0]  wstrb [PORTS];
  logic         wlast [PORTS];
  logic         wvalid [PORTS];
  logic         wready [PORTS];
  logic [5:0]   bid [PORTS];
  logic [1:0]   bresp [PORTS];
  logic         bvalid [PORTS];
  logic         bready [PORTS];
  logic [5:0]   arid [PORTS];
  logic [31:0]  araddr [PORTS];
  logic [7:0]   arlen [PORTS];
  logic [2:0]   arsize [PORTS];
  logic [1:0]   arburst [PORTS];
  logic         arvalid [PORTS];
  logic         arready [PORTS];
  logic [5:0]   rid [PORTS];
  logic [127:0] rdata [PORTS];
  logic [1:0]   rresp [PORTS];
  logic         rlast [PORTS];
  logic         rvalid [PORTS];
  logic         rready [PORTS];
  int           rready_high [PORTS] = '{default: 1};
  int           rready_low [PORTS] = '{default: 0};
  int           bready_high [PORTS] = '{default: 1};
  int           bready_low [PORTS] = '{default: 0};
  int           steady_lines [PORTS];

  // DRAM CONTROLLER
  logic         dram_cmd_valid;
  logic         dram_cmd_ready;
  logic         dram_cmd_write;
  logic [3:0]   dram_cmd_bank;
  logic [16:0]  dram_cmd_row;
  logic [4:0]   dram_cmd_col;
  logic [1:0]   dram_cmd_class;
  logic         dram_cmd_urgent;
  logic [7:0]   dram_cmd_tag;
  logic         dram_wd_valid;
  logic         dram_wd_ready;
  logic [127:0] dram_wd_data;
  logic [15:0]  dram_wd_mask;
  logic         dram_wd_last;
  logic         dram_rd_valid;
  logic         dram_rd_ready;
  logic [127:0] dram_rd_data;
  logic [7:0]   dram_rd_tag;
  logic         dram_rd_last;
  logic [6:0]   dram_free_rd;
  logic [6:0]   dram_free_wr;

  // RING AND SCAN
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [124:0] scan_out;

  mcfe_top dut (
    `MCFE_AXI_PORT(0),
    `MCFE_AXI_PORT(1),
    `MCFE_AXI_PORT(2),
    `MCFE_AXI_PORT(3),
    `MCFE_AXI_PORT(4),
    `MCFE_AXI_PORT(5),
    `MCFE_AXI_PORT(6),
    `MCFE_AXI_PORT(7),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .dram_cmd_valid  (dram_cmd_valid),
    .dram_cmd_ready  (dram_cmd_ready),
    .dram_cmd_write  (dram_cmd_write),
    .dram_cmd_bank   (dram_cmd_bank),
    .dram_cmd_row    (dram_cmd_row),
    .dram_cmd_col    (dram_cmd_col),
    .dram_cmd_class  (dram_cmd_class),
    .dram_cmd_urgent (dram_cmd_urgent),
    .dram_cmd_tag    (dram_cmd_tag),
    .dram_wd_valid   (dram_wd_valid),
    .dram_wd_ready   (dram_wd_ready),
    .dram_wd_data    (dram_wd_data),
    .dram_wd_mask    (dram_wd_mask),
    .dram_wd_last    (dram_wd_last),
    .dram_rd_valid   (dram_rd_valid),
    .dram_rd_ready   (dram_rd_ready),
    .dram_rd_data    (dram_rd_data),
    .dram_rd_tag     (dram_rd_tag),
    .dram_rd_last    (dram_rd_last),
    .dram_free_rd    (dram_free_rd),
    .dram_free_wr    (dram_free_wr),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (125'd0),
    .scan_out        (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : gen_master
    mcfe_axi_master #(.PORT(port)) u_master (
      .clk     (clk),
      .rst_n   (rst_n),
      .awid    (awid[port]),
      .awaddr  (awaddr[port]),
      .awlen   (awlen[port]),
      .awsize  (awsize[port]),
      .awburst (awburst[port]),
      .awvalid (awvalid[port]),
      .awready (awready[port]),
      .wdata   (wdata[port]),
      .wstrb   (wstrb[port]),
      .wlast   (wlast[port]),
      .wvalid  (wvalid[port]),
      .wready  (wready[port]),
      .bid     (bid[port]),
      .bresp   (bresp[port]),
      .bvalid  (bvalid[port]),
      .bready  (bready[port]),
      .arid    (arid[port]),
      .araddr  (araddr[port]),
      .arlen   (arlen[port]),
      .arsize  (arsize[port]),
      .arburst (arburst[port]),
      .arvalid (arvalid[port]),
      .arready (arready[port]),
      .rid     (rid[port]),
      .rdata   (rdata[port]),
      .rresp   (rresp[port]),
      .rlast   (rlast[port]),
      .rvalid  (rvalid[port]),
      .rready  (rready[port]),
      .rready_high  (rready_high[port]),
      .rready_low   (rready_low[port]),
      .bready_high  (bready_high[port]),
      .bready_low   (bready_low[port]),
      .steady_lines (steady_lines[port])
    );
  end

  mcfe_dram_model u_dram (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (dram_cmd_valid),
    .cmd_ready  (dram_cmd_ready),
    .cmd_write  (dram_cmd_write),
    .cmd_bank   (dram_cmd_bank),
    .cmd_row    (dram_cmd_row),
    .cmd_col    (dram_cmd_col),
    .cmd_class  (dram_cmd_class),
    .cmd_urgent (dram_cmd_urgent),
    .cmd_tag    (dram_cmd_tag),
    .wd_valid   (dram_wd_valid),
    .wd_ready   (dram_wd_ready),
    .wd_data    (dram_wd_data),
    .wd_mask    (dram_wd_mask),
    .wd_last    (dram_wd_last),
    .rd_valid   (dram_rd_valid),
    .rd_ready   (dram_rd_ready),
    .rd_data    (dram_rd_data),
    .rd_tag     (dram_rd_tag),
    .rd_last    (dram_rd_last),
    .free_rd    (dram_free_rd),
    .free_wr    (dram_free_wr)
  );

  mcfe_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN STATE
  string     test_name = "workload";
  int        seed = 1;
  longint    watchdog_cycles = 60000;
  longint    fail_at = 0;
  Random     stimulus;
  bit [15:0] ring_value [9][256];   // what the ring registers hold
  bit [15:0] core_value [9][256];   // what the core's shadow copies hold
  bit        feeding = 1'b0;
  int        feed_depth = 4;
  int        feed_write_percent = 50;
  bit        feed_narrow = 1'b0;
  bit [7:0]  feed_ports = 8'hff;
  int        feed_rows = 64;
  int        feed_row_base = 256;
  bit [15:0] feed_banks = 16'hffff;
  int        feed_ids = 4;
  longint    commands_accepted = 0;
  longint    reset_end_cycle = 0;
  bit        watch_sleep_readies = 1'b0;

  typedef struct {
    bit [1:0]  operation;
    int        node;
    bit [7:0]  address;
    bit [15:0] data;
  } access_t;

  access_t   batch[$];
  bit [15:0] batch_results[$];

  // MONITOR
  logic         cmd_held = 1'b0;
  logic [36:0]  cmd_held_fields = '0;
  logic         cmd_was_valid = 1'b0;
  logic         cmd_was_taken = 1'b0;
  longint       cmd_valid_start = 0;
  logic         wd_held = 1'b0;
  logic [144:0] wd_held_fields = '0;
  int           reset_low_cycles = 0;
  int           reset_high_cycles = 0;

  always @(negedge clk) begin
    if (board != null) board.cycle++;
  end

  always @(posedge clk) begin
    if (board != null) begin
      if (rst_n) begin
        reset_high_cycles++;
        reset_low_cycles = 0;

        // DRAM COMMANDS
        if (cmd_held && (!dram_cmd_valid || cmd_held_fields != {dram_cmd_write, dram_cmd_bank, dram_cmd_row,
                                                                dram_cmd_col, dram_cmd_class, dram_cmd_tag}))
          board.fail("dram_cmd_* changed while valid and not ready");
        if (dram_cmd_valid && (!cmd_was_valid || cmd_was_taken)) cmd_valid_start = board.cycle;
        if (dram_cmd_valid && dram_cmd_ready) begin
          if (!dram_cmd_write) read_after_write(int'(dram_cmd_tag[7:5]), command_line(dram_cmd_row, dram_cmd_bank, dram_cmd_col));
          board.dram_command(dram_cmd_write, dram_cmd_bank, dram_cmd_row, dram_cmd_col, dram_cmd_class,
                             dram_cmd_urgent, dram_cmd_tag, cmd_valid_start);
          commands_accepted++;
        end
        cmd_held = dram_cmd_valid && !dram_cmd_ready;
        if (cmd_held) board.cmd_hold_cycle = board.cycle;
        cmd_held_fields = {dram_cmd_write, dram_cmd_bank, dram_cmd_row, dram_cmd_col, dram_cmd_class, dram_cmd_tag};
        cmd_was_valid = dram_cmd_valid;
        cmd_was_taken = dram_cmd_valid && dram_cmd_ready;

        // DRAM WRITE DATA
        if (wd_held && (!dram_wd_valid || wd_held_fields != {dram_wd_data, dram_wd_mask, dram_wd_last}))
          board.fail("dram_wd_* changed while valid and not ready");
        if (dram_wd_valid && dram_wd_ready) board.dram_write_beat(dram_wd_data, dram_wd_mask, dram_wd_last);
        wd_held = dram_wd_valid && !dram_wd_ready;
        wd_held_fields = {dram_wd_data, dram_wd_mask, dram_wd_last};

        // READ ADDRESSES
        for (int port = 0; port < PORTS; port++) if (arvalid[port] && arready[port]) note_open_writes(port);

        // READ DATA READY
        if (reset_high_cycles > 64 && !dram_rd_ready) board.fail("dram_rd_ready low outside core reset");

        // READIES IN A SLEEP HANDSHAKE
        if (watch_sleep_readies && wready[6] && !arready[6] && masters[6].ar_queue.size() == 0 && !arvalid[6])
          board.fail("port 6 wready high while its arready is low for a sleep handshake");
      end else begin
        reset_high_cycles = 0;
        reset_low_cycles++;
        cmd_held = 1'b0;
        wd_held = 1'b0;
        cmd_was_valid = 1'b0;
        cmd_was_taken = 1'b0;

        // OUTPUTS IN CORE RESET
        // The pins are synchronized and registered on the way in, so the first cycles of a reset are not judged.
        if (reset_low_cycles > 8) begin
          if (dram_cmd_valid || dram_wd_valid) board.fail("dram_cmd_valid or dram_wd_valid high in core reset");
          for (int port = 0; port < PORTS; port++) begin
            if (awready[port] || arready[port] || wready[port] || rvalid[port] || bvalid[port])
              board.fail($sformatf("port %0d has a ready or valid high in core reset", port));
          end
        end
      end

      // END OF RUN ON ERROR
      if (board.errors > 0 && fail_at == 0) fail_at = board.cycle;
      if (fail_at != 0 && board.cycle > fail_at + 200) finish_run(1'b0);
      if (board.cycle > watchdog_cycles) begin
        board.fail($sformatf("watchdog: run '%s' still going after %0d cycles", test_name, watchdog_cycles));
        finish_run(1'b0);
      end
    end
  end

  // SAME-PORT READ AFTER WRITE
  // A read owes the order only if every earlier write of its line on the port had its last W beat before the
  // AR. Lines with an earlier write still open at an AR are noted by port, AR cycle and line.
  bit open_write_lines[string];

  function automatic string open_write_key(int port, longint cycle, line_t line);
    return $sformatf("%0d %0d %h", port, cycle, line);
  endfunction

  // W beats and addresses of the AR's own cycle may be counted by the masters before or after this runs,
  // and both ways leave them out of the earlier writes.
  function automatic void note_open_writes(int port);
    foreach (board.write_order[port][index]) begin
      Burst burst;
      burst = board.write_order[port][index];
      if (burst.accept_cycle < board.cycle && (burst.w_sent < burst.length || burst.w_last_cycle >= board.cycle))
        foreach (burst.segments[part]) open_write_lines[open_write_key(port, board.cycle, burst.segments[part].line)] = 1'b1;
    end
  endfunction

  // The write that the read taken in its AR cycle must follow and that has not reached DRAM, or null.
  function automatic Segment owed_write(int port, Segment read_line);
    longint taken;
    taken = read_line.burst.accept_cycle;
    if (open_write_lines.exists(open_write_key(port, taken, read_line.line))) return null;
    foreach (board.write_waiting[port][index])
      if (board.write_waiting[port][index].line == read_line.line && board.write_waiting[port][index].burst.accept_cycle < taken)
        return board.write_waiting[port][index];
    return null;
  endfunction

  // The scoreboard pairs a command with the oldest waiting read of its port and line, but it can belong to
  // any of them. The order fails only if no waiting read of the line may take the command. Verilator keeps
  // class handles of a function between calls, so they are cleared first.
  function automatic void read_after_write(int port, line_t line);
    Segment first_read;
    Segment first_owed;
    first_read = null;
    first_owed = null;
    foreach (board.read_waiting[port][index]) begin
      Segment read_line;
      Segment owed;
      read_line = board.read_waiting[port][index];
      if (read_line.line != line) continue;
      owed = owed_write(port, read_line);
      if (owed == null) return;
      if (first_read == null) begin
        first_read = read_line;
        first_owed = owed;
      end
    end
    if (first_read != null)
      board.fail($sformatf("port %0d: read ID %0d of line %h, AR in cycle %0d, reached DRAM before write ID %0d of the line, AW in cycle %0d and last W beat in cycle %0d",
                           port, first_read.burst.id, line, first_read.burst.accept_cycle, first_owed.burst.id,
                           first_owed.burst.accept_cycle, first_owed.burst.w_last_cycle));
  endfunction

  // FEEDER
  always @(posedge clk) begin
    if (feeding && rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (feed_ports[port] && masters[port].queued() < feed_depth) void'(random_burst(port));
      end
    end
  end

  // REGISTERS

  function automatic bit [15:0] register_mask(int node, bit [7:0] address);
    if (node == TOP) begin
      if (address >= SLOT && address < SLOT + 64) return 16'h000f;
      case (address)
        PORT_ENABLE, THROTTLE_ENABLE, PORT_STATUS: return (address == PORT_STATUS) ? 16'hffff : 16'h00ff;
        THRESHOLD: return 16'h7f7f;
        IDLE_GATE, MBIST_CYCLES: return 16'hffff;
        TOP_CONTROL: return 16'h0003;
        TOP_STATUS: return 16'h001f;
        default: return 16'h0000;
      endcase
    end
    case (address)
      PORT_TYPE: return 16'h0003;
      READ_TIMEOUT, WRITE_TIMEOUT, AGE_LIMIT: return 16'h00ff;
      CREDIT_PERIOD: return 16'h0fff;
      CREDIT_MAX: return 16'h000f;
      NODE_CONTROL: return 16'h0001;
      NODE_STATUS: return 16'h0003;
      BIST_FAIL: return 16'h003f;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit configuration(int node, bit [7:0] address);
    if (node == TOP) return address <= IDLE_GATE || (address >= SLOT && address < SLOT + 64);
    return address <= CREDIT_MAX;
  endfunction

  function automatic bit [15:0] reset_value(int node, bit [7:0] address);
    if (node == TOP) begin
      case (address)
        PORT_ENABLE: return 16'h00ff;
        THRESHOLD: return 16'h1010;
        default: return 16'h0000;
      endcase
    end
    case (address)
      PORT_TYPE: return 16'd2;
      READ_TIMEOUT, WRITE_TIMEOUT: return 16'd16;
      AGE_LIMIT: return 16'd64;
      CREDIT_PERIOD: return 16'd32;
      CREDIT_MAX: return 16'd8;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void ring_defaults();
    for (int node = 0; node < 9; node++)
      for (int address = 0; address < 256; address++)
        ring_value[node][address] = reset_value(node, 8'(address));
  endfunction

  function automatic void shadows_from_ring(int node);
    for (int address = 0; address < 256; address++)
      if (configuration(node, 8'(address))) core_value[node][address] = ring_value[node][address];
    if (node > 0) board.port_type[node - 1] = int'(core_value[node][PORT_TYPE]);
  endfunction

  task automatic ring_access(input bit [1:0] operation, input int node, input bit [7:0] address,
                             input bit [15:0] data, output bit [15:0] result);
    batch.delete();
    batch.push_back('{operation, node, address, data});
    ring_flush();
    result = batch_results[0];
  endtask

  task automatic ring_write(input int node, input bit [7:0] address, input bit [15:0] data);
    bit [15:0] result;
    ring_access(RING_WRITE, node, address, data, result);
  endtask

  task automatic ring_read(input int node, input bit [7:0] address, output bit [15:0] data);
    ring_access(RING_READ, node, address, 16'd0, data);
  endtask

  // The frames of a batch travel the ring back to back.
  task automatic ring_flush();
    int tickets[$];
    batch_results.delete();
    foreach (batch[index]) begin
      int ticket;
      u_ring.post(batch[index].operation, batch[index].node, batch[index].address, batch[index].data, ticket);
      tickets.push_back(ticket);
    end
    foreach (tickets[index]) begin
      bit [15:0] result;
      bit acknowledged;
      bit lost;
      u_ring.collect(tickets[index], result, acknowledged, lost);
      if (lost)
        board.fail($sformatf("ring frame to node %0d register %h was lost", batch[index].node, batch[index].address));
      else if (!acknowledged)
        board.fail($sformatf("ring frame to node %0d register %h came back unacknowledged", batch[index].node,
                             batch[index].address));
      if (batch[index].operation == RING_WRITE && configuration(batch[index].node, batch[index].address))
        ring_value[batch[index].node][batch[index].address] =
          batch[index].data & register_mask(batch[index].node, batch[index].address);
      batch_results.push_back(result);
    end
    batch.delete();
  endtask

  function automatic void queue_write(int node, bit [7:0] address, bit [15:0] data);
    batch.push_back('{RING_WRITE, node, address, data});
  endfunction

  function automatic void queue_read(int node, bit [7:0] address);
    batch.push_back('{RING_READ, node, address, 16'd0});
  endfunction

  task automatic expect_register(input int node, input bit [7:0] address, input bit [15:0] expected, input string why);
    bit [15:0] value;
    ring_read(node, address, value);
    if (value != expected)
      board.fail($sformatf("%s: node %0d register %h reads %h, expected %h", why, node, address, value, expected));
  endtask

  // Starts the update handshake of each node and waits for their STATUS[0] to clear.
  task automatic update_nodes(input int nodes[$], input bit [15:0] control = 16'd1);
    int waiting[$];
    int polls;
    foreach (nodes[index]) queue_write(nodes[index], (nodes[index] == TOP) ? TOP_CONTROL : NODE_CONTROL, control);
    ring_flush();
    waiting = nodes;
    polls = 0;
    while (waiting.size() > 0 && polls < 40) begin
      int still[$];
      foreach (waiting[index]) queue_read(waiting[index], (waiting[index] == TOP) ? TOP_STATUS : NODE_STATUS);
      ring_flush();
      foreach (waiting[index]) if (batch_results[index][0]) still.push_back(waiting[index]);
      waiting = still;
      polls++;
    end
    foreach (waiting[index]) board.fail($sformatf("update of node %0d did not finish", waiting[index]));
    foreach (nodes[index]) shadows_from_ring(nodes[index]);
  endtask

  task automatic update(input int node, input bit [15:0] control = 16'd1);
    int nodes[$];
    nodes.push_back(node);
    update_nodes(nodes, control);
  endtask

  // After a core reset every node runs its own handshake, and writes are ignored until it ends.
  task automatic wait_handshakes();
    int waiting[$];
    int polls;
    waiting = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    polls = 0;
    while (waiting.size() > 0 && polls < 40) begin
      int still[$];
      foreach (waiting[index]) queue_read(waiting[index], (waiting[index] == TOP) ? TOP_STATUS : NODE_STATUS);
      ring_flush();
      foreach (waiting[index]) if (batch_results[index][0]) still.push_back(waiting[index]);
      waiting = still;
      polls++;
    end
    foreach (waiting[index]) board.fail($sformatf("handshake of node %0d still running after core reset", waiting[index]));
  endtask

  task automatic read_status(input int node, output bit [15:0] status);
    update(node);
    ring_read(node, (node == TOP) ? TOP_STATUS : NODE_STATUS, status);
  endtask

  // WAITING

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit quiet(bit [7:0] ports);
    for (int port = 0; port < PORTS; port++)
      if (ports[port] && (masters[port].queued() != 0 || board.outstanding[port] != 0)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit, input string what, input bit [7:0] ports = 8'hff);
    int waited;
    waited = 0;
    while (!quiet(ports) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet(ports)) begin
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && (masters[port].queued() != 0 || board.outstanding[port] != 0))
          $display("port %0d: %0d bursts queued, %0d unanswered", port, masters[port].queued(), board.outstanding[port]);
      board.fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_done(input Burst burst, input int limit, input string what);
    int waited;
    waited = 0;
    while (!burst.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!burst.done)
      board.fail($sformatf("%s: %s %s and not answered after %0d cycles", what, burst.describe(),
                           burst.accepted ? $sformatf("taken at cycle %0d", burst.accept_cycle) : "not taken", limit));
  endtask

  task automatic wait_ready(input bit [7:0] ports, input int limit);
    int waited;
    bit ready;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      ready = 1'b1;
      for (int port = 0; port < PORTS; port++) if (ports[port] && !arready[port]) ready = 1'b0;
    end while (!ready && waited < limit);
    if (!ready) board.fail($sformatf("ports %b not ready %0d cycles after reset", ports, limit));
  endtask

  // Polls PORT_STATUS until it shows the wanted idle flags and running clocks.
  task automatic wait_port_status(input bit [15:0] wanted, input bit [15:0] care, input string what);
    bit [15:0] status;
    int polls;
    polls = 0;
    do begin
      update(TOP);
      ring_read(TOP, PORT_STATUS, status);
      polls++;
    end while ((status & care) != (wanted & care) && polls < 20);
    if ((status & care) != (wanted & care))
      board.fail($sformatf("%s: PORT_STATUS %h, expected %h under mask %h", what, status, wanted, care));
  endtask

  // BURSTS

  function automatic bit [31:0] at(int row, int bank, int column);
    return line_address(17'(row), 4'(bank), 5'(column));
  endfunction

  function automatic Burst read(int port, bit [5:0] id, bit [31:0] address, int length = 4, int size = 4,
                                bit [1:0] kind = 2'd1);
    Burst burst;
    burst = new(port, 1'b0, id, address, length, size, kind);
    masters[port].ar_queue.push_back(burst);
    return burst;
  endfunction

  function automatic Burst write(int port, bit [5:0] id, bit [31:0] address, int length = 4, int size = 4,
                                 bit [1:0] kind = 2'd1, int sparse_percent = 0);
    Burst burst;
    burst = new(port, 1'b1, id, address, length, size, kind);
    burst.fill(masters[port].random, sparse_percent);
    masters[port].aw_queue.push_back(burst);
    return burst;
  endfunction

  // A WRAP longer than a line starts on a line boundary, and no burst crosses 4 KB.
  function automatic Burst shaped(int port, bit write_burst, bit [5:0] id, bit [31:0] line_base, bit narrow);
    int size;
    int length;
    int choice;
    bit [1:0] kind;
    bit [31:0] address;
    Burst burst;
    choice = stimulus.range(0, 19);
    if (!narrow) begin
      size = 4;
      kind = 2'd1;
      length = (choice < 10) ? 4 : (choice < 14) ? 8 : (choice < 16) ? 16 : (choice < 18) ? 1 : 2;
      address = line_base;
    end else if (choice < 5) begin
      int window;
      kind = 2'd2;
      size = stimulus.range(0, 4);
      length = 2 << stimulus.range(0, 3);
      window = length << size;
      if (window > 64) address = (line_base & ~32'(window - 1)) + 32'(64 * stimulus.range(0, window / 64 - 1));
      else address = line_base + (32'(stimulus.range(0, 63)) & ~32'(window - 1)) + (32'(stimulus.range(0, 63)) & 32'(window - 1) & ~32'((1 << size) - 1));
    end else begin
      bit [31:0] limit;
      bit [31:0] aligned;
      kind = (choice < 16) ? 2'd1 : (choice < 18) ? 2'd0 : 2'd3;
      size = stimulus.range(0, 4);
      length = stimulus.range(1, (choice < 12) ? 8 : 48);
      address = line_base + 32'(stimulus.range(0, 63));
      aligned = address & ~32'((1 << size) - 1);
      limit = (address | 32'hfff) + 1;
      if (aligned + 32'(length << size) > limit) length = int'((limit - aligned) >> size);
    end
    burst = new(port, write_burst, id, address, length, size, kind);
    if (write_burst) burst.fill(masters[port].random, narrow ? 30 : 10);
    return burst;
  endfunction

  function automatic bit [31:0] random_line();
    int bank;
    do bank = stimulus.range(0, 15); while (!feed_banks[bank]);
    return at(feed_row_base + stimulus.range(0, feed_rows - 1), bank, stimulus.range(0, 31));
  endfunction

  function automatic Burst random_burst(int port);
    Burst burst;
    bit write_burst;
    write_burst = stimulus.percent(feed_write_percent);
    burst = shaped(port, write_burst, 6'(stimulus.range(0, feed_ids - 1)), random_line(), feed_narrow);
    if (write_burst) masters[port].aw_queue.push_back(burst);
    else masters[port].ar_queue.push_back(burst);
    return burst;
  endfunction

  // RESETS

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    board.core_reset();
    for (int node = 0; node < 9; node++) shadows_from_ring(node);
    step(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_end_cycle = board.cycle;
  endtask

  task automatic pulse_ring_reset(input int ring_cycles);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_defaults();
    repeat (ring_cycles) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
  endtask

  // RUN END

  task automatic finish_run(input bit drain);
    if (drain && board.errors == 0) begin
      feeding = 1'b0;
      wait_quiet(20000, "end of run");
      step(50);
      board.final_check();
    end
    if (u_ring.frames_unknown != 0) board.fail($sformatf("%0d ring frames came back that were never sent", u_ring.frames_unknown));
    $display("traffic: %0d read and %0d write commands, %0d R beats, %0d B responses", board.read_commands,
             board.write_commands, board.r_beats.sum(), board.b_count.sum());
    $display("FIGURE cycles %0d", board.cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", board.first_error, board.errors);
    end
    $finish;
  endtask

  // WORKLOAD

  task automatic test_workload();
    longint start_commands;
    longint start_cycle;
    int window;
    real utilization;
    window = 4000;
    feed_depth = 6;
    feed_write_percent = 50;
    feeding = 1'b1;
    step(800);
    start_commands = commands_accepted;
    start_cycle = board.cycle;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    step(window);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    utilization = 400.0 * real'(commands_accepted - start_commands) / real'(board.cycle - start_cycle);
    $display("workload: %0d commands in %0d cycles", commands_accepted - start_commands, board.cycle - start_cycle);
    $display("FIGURE channel_util_pct %0.1f", utilization);
    if (utilization < 95.0) board.fail($sformatf("channel utilization %0.1f%% below 95%%", utilization));
    feeding = 1'b0;
  endtask

  // LATENCY

  task automatic test_latency();
    int worst;
    worst = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int phase = 0; phase < 4; phase++) begin
        Burst burst;
        wait_quiet(2000, "latency");
        step(12);
        while (board.cycle % 4 != phase) @(posedge clk);
        burst = read(port, 6'(phase), at(100 + port, phase * 4 + 1, port * 3), 1 + phase, 4);
        wait_done(burst, 500, "latency read");
        $display("latency: port %0d phase %0d read issued %0d cycles after its AR", port, phase, burst.latency);
        if (burst.latency < 0) board.fail($sformatf("latency read of port %0d has no command", port));
        if (burst.latency > worst) worst = burst.latency;
      end
    end
    $display("FIGURE read_issue_latency_cycles %0d", worst);
    if (worst > 12) board.fail($sformatf("read issue latency %0d cycles above 12", worst));

    urgency_timing();
  endtask

  // URGENCY TIMING
  // The write queued behind ten held reads is picked next only once urgent. The first two rounds start
  // half a 128-cycle period apart so that they meet other unit timer values.
  task automatic urgency_timing();
    localparam int TIMEOUT = 12;
    int ages[3];
    ages = '{16 * TIMEOUT - 64, 16 * TIMEOUT - 64, 16 * TIMEOUT + 32};
    queue_write(1, PORT_TYPE, 16'd1);
    queue_write(1, READ_TIMEOUT, 16'd255);
    queue_write(1, WRITE_TIMEOUT, 16'(TIMEOUT));
    queue_write(1, AGE_LIMIT, 16'd0);
    ring_flush();
    update(1);
    foreach (ages[round]) begin
      Burst early[$];
      Burst reads[$];
      Burst timed;

      // reads held behind the command channel
      dram.cmd_stall = 1'b1;
      for (int index = 0; index < 3; index++) early.push_back(read(0, 6'd0, at(3600 + 32 * round + index, index, 0), 4, 4));
      step(40);
      for (int index = 0; index < 10; index++)
        reads.push_back(read(0, 6'd1, at(3604 + 32 * round + index, (index + 3) % 16, 1), 4, 4));
      wait_accepted(reads, 200, "reads held for the urgency case");
      step(8);

      // timed write
      while (board.cycle % 128 != 64 * (round % 2)) @(posedge clk);
      timed = write(0, 6'd2, at(3620 + 32 * round, 15, 2), 4, 4);
      while (!timed.accepted) @(posedge clk);
      while (board.cycle - timed.accept_cycle < longint'(ages[round])) @(posedge clk);
      dram.cmd_stall = 1'b0;
      wait_done(timed, 1000, "timed video write");
      foreach (reads[index]) wait_done(reads[index], 1000, "read held for the urgency case");
      if (ages[round] < 16 * TIMEOUT) begin
        foreach (reads[index])
          if (timed.segments[0].issue_cycle < reads[index].segments[0].issue_cycle)
            board.fail($sformatf("video write issued ahead of an older read, urgent before its %0d-unit timeout", TIMEOUT));
      end else if (timed.segments[0].issue_cycle > reads[2].segments[0].issue_cycle) begin
        board.fail($sformatf("video write queued %0d cycles before the channel was freed was not urgent, timeout %0d units",
                             ages[round], TIMEOUT));
      end
    end
    queue_write(1, PORT_TYPE, 16'd2);
    queue_write(1, READ_TIMEOUT, 16'd16);
    queue_write(1, WRITE_TIMEOUT, 16'd16);
    queue_write(1, AGE_LIMIT, 16'd64);
    ring_flush();
    update(1);
  endtask

  // MBIST

  task automatic test_mbist();
    bit [15:0] status;
    bit [5:0]  no_fail[PORTS];
    Burst held;
    Burst probes[$];

    // start refused under traffic
    feed_depth = 3;
    feeding = 1'b1;
    step(300);
    update(TOP, 16'd3);
    ring_read(TOP, TOP_STATUS, status);
    $display("mbist: STATUS %h after a start with traffic pending", status);
    if (status[3:1] != 3'b100) board.fail($sformatf("start with traffic pending: STATUS %h, expected refused only", status));
    step(200);
    feeding = 1'b0;
    wait_quiet(6000, "traffic after a refused start");

    // refused while a disabled port still waits for W data
    held = write(3, 6'd9, at(40, 3, 0), 16, 4);
    held.w_pause = 5;
    while (held.w_sent < 5) @(posedge clk);
    ring_write(TOP, PORT_ENABLE, 16'h0000);
    update(TOP);
    foreach (masters[port]) masters[port].forbid_address = 1'b1;
    update(TOP, 16'd3);
    ring_read(TOP, TOP_STATUS, status);
    if (status[3:1] != 3'b100) board.fail($sformatf("start with a port not idle: STATUS %h, expected refused only", status));
    held.w_release = 1'b1;
    wait_done(held, 3000, "write burst of a disabled port");
    wait_port_status(16'h00ff, 16'hffff, "ports disabled and drained");

    // march test, twice, the second starting from the state the first left
    no_fail = '{default: 6'd0};
    for (int march_run = 0; march_run < 2; march_run++) run_march(march_run, no_fail);

    // traffic again
    foreach (masters[port]) masters[port].forbid_address = 1'b0;
    ring_write(TOP, PORT_ENABLE, 16'h00ff);
    update(TOP);
    for (int index = 0; index < 16; index++) probes.push_back(read(index % PORTS, 6'd1, at(40, 3, index % 4), 4, 4));
    feeding = 1'b1;
    step(600);
    feeding = 1'b0;
  endtask

  // One march from a start over the ring: STATUS must report done, not
  // refused, with the fail bit set exactly when some macro is expected to
  // fail, in MARCH_CYCLES cycles; every port's BIST_FAIL must then read the
  // flags expected of it, and every port must read idle.
  task automatic run_march(input int march_run, input bit [5:0] expected_fail[PORTS]);
    bit [15:0] status;
    bit [15:0] march;
    int polls;
    bit any_fail;
    any_fail = 1'b0;
    foreach (expected_fail[port]) any_fail |= (expected_fail[port] != 6'd0);
    update(TOP, 16'd3);
    ring_read(TOP, TOP_STATUS, status);
    polls = 0;
    while (!status[2] && polls < 30) begin
      update(TOP);
      ring_read(TOP, TOP_STATUS, status);
      polls++;
    end
    $display("mbist: STATUS %h after %0d polls", status, polls);
    if (!status[2]) board.fail("MBIST did not report done");
    if (status[3]) board.fail("MBIST start refused with every port disabled and idle");
    if (status[4] && !any_fail) board.fail("MBIST reports a failing macro");
    if (!status[4] && any_fail) board.fail("MBIST reports no failing macro where one is expected");
    if (status[1]) board.fail("MBIST still running after done");
    ring_read(TOP, MBIST_CYCLES, march);
    if (march_run == 0) $display("FIGURE march_cycles %0d", march);
    if (march > 20000) board.fail($sformatf("march took %0d cycles, above 20000", march));
    if (march != MARCH_CYCLES) board.fail($sformatf("march %0d took %0d cycles, expected %0d", march_run, march, MARCH_CYCLES));
    update_nodes('{1, 2, 3, 4, 5, 6, 7, 8});
    for (int port = 0; port < PORTS; port++) queue_read(port + 1, BIST_FAIL);
    for (int port = 0; port < PORTS; port++) queue_read(port + 1, NODE_STATUS);
    ring_flush();
    for (int port = 0; port < PORTS; port++) begin
      $display("mbist: port %0d BIST_FAIL %b", port, batch_results[port][5:0]);
      if (batch_results[port] != {10'd0, expected_fail[port]})
        board.fail($sformatf("port %0d BIST_FAIL %b after march %0d, expected %b", port, batch_results[port][5:0],
                             march_run, expected_fail[port]));
      if (batch_results[PORTS + port] != 16'h0002)
        board.fail($sformatf("disabled and drained port %0d STATUS %h, expected idle", port, batch_results[PORTS + port]));
    end
  endtask

  // MBIST WITH A DEFECTIVE MACRO
  // Not a sign-off run: tools/mbist_defect builds the bench with macro models
  // that hold one stuck-at cell, named by +defect=, and gives the partition and macro that hold it as
  // +defect_port= and +defect_macro= (0 queue, 1 and 2 write data low and
  // high, 3 write strobes, 4 and 5 read data low and high). Two marches
  // must each report the fail and set that macro's flag alone.
  task automatic test_mbist_defect();
    int defect_port;
    int defect_macro;
    bit [5:0] expected_fail[PORTS];
    if (!$value$plusargs("defect_port=%d", defect_port) || !$value$plusargs("defect_macro=%d", defect_macro)
        || defect_port < 0 || defect_port >= PORTS || defect_macro < 0 || defect_macro > 5) begin
      board.fail("mbist_defect needs +defect_port=0..7 and +defect_macro=0..5");
      return;
    end
    expected_fail = '{default: 6'd0};
    expected_fail[defect_port][defect_macro] = 1'b1;
    $display("mbist: defect expected in port %0d macro %0d", defect_port, defect_macro);
    ring_write(TOP, PORT_ENABLE, 16'h0000);
    update(TOP);
    foreach (masters[port]) masters[port].forbid_address = 1'b1;
    wait_port_status(16'h00ff, 16'hffff, "ports disabled and drained");
    for (int march_run = 0; march_run < 2; march_run++) run_march(march_run, expected_fail);
    foreach (masters[port]) masters[port].forbid_address = 1'b0;
    ring_write(TOP, PORT_ENABLE, 16'h00ff);
    update(TOP);
  endtask

  // IDLE

  task automatic test_idle();
    Burst wake_read;
    Burst wake_write;
    Burst held_write;
    Burst held_read;
    Burst spell[$];
    Burst again[$];
    ring_write(TOP, IDLE_GATE, 16'd16);
    update(TOP);
    feed_depth = 2;
    feeding = 1'b1;
    step(400);
    feeding = 1'b0;
    wait_quiet(4000, "traffic before idle");
    wait_port_status(16'h00ff, 16'hffff, "every port idle with its clock stopped");

    // idle window for power
    foreach (masters[port]) masters[port].forbid_address = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int count = 0; count < 2000; count++) begin
      @(posedge clk);
      if (dram_cmd_valid || dram_wd_valid) board.fail("DRAM command or data while every port is stopped");
      for (int port = 0; port < PORTS; port++)
        if (wready[port] || rvalid[port] || bvalid[port]) board.fail($sformatf("port %0d active while stopped", port));
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    foreach (masters[port]) masters[port].forbid_address = 1'b0;

    // wake by the address channels
    wake_read = read(4, 6'd2, at(7, 7, 7), 4, 4);
    wake_write = write(1, 6'd3, at(7, 7, 7), 4, 4);
    wait_done(wake_read, 400, "read to a stopped port");
    wait_done(wake_write, 400, "write to a stopped port");
    $display("idle: wake read issued %0d cycles after its AR", wake_read.latency);
    wait_quiet(1000, "wake traffic");

    // responses held past the idle gate
    // A port that owes a B or an R beat is not idle, so its clock keeps running and the response is taken once.
    masters[0].bready_percent = 0;
    masters[2].rready_percent = 0;
    held_write = write(0, 6'd1, at(8, 3, 4), 4, 4);
    held_read = read(2, 6'd1, at(8, 3, 5), 4, 4);
    step(300);
    masters[0].bready_percent = 100;
    masters[2].rready_percent = 100;
    wait_done(held_write, 400, "write whose B was held past the idle gate");
    wait_done(held_read, 400, "read whose R was held past the idle gate");
    wait_quiet(1000, "responses held past the idle gate");

    // idle count restarted by traffic
    // After an idle spell shorter than IDLE_GATE and one more read, every port must stay awake for
    // IDLE_GATE cycles again, with arready high.
    ring_write(TOP, IDLE_GATE, 16'd256);
    update(TOP);
    foreach (masters[port]) spell.push_back(read(port, 6'd1, at(9, port, 1), 4, 4));
    foreach (spell[index]) wait_done(spell[index], 400, "read before a short idle spell");
    step(200);
    foreach (masters[port]) again.push_back(read(port, 6'd1, at(9, port, 2), 4, 4));
    foreach (again[index]) wait_done(again[index], 400, "read after a short idle spell");
    for (int count = 0; count < 200 && board.errors == 0; count++) begin
      @(posedge clk);
      for (int port = 0; port < PORTS; port++)
        if (!arready[port]) board.fail($sformatf("port %0d dropped arready %0d cycles after its last read, IDLE_GATE 256", port,
                                                 board.cycle - again[port].done_cycle));
    end
    wait_port_status(16'h00ff, 16'hffff, "every port idle with its clock stopped after the short spell");

    // held idle flag of every partition
    // Each node is updated with all ports stopped and again with every port owing a B held by bready.
    // STATUS is read twice, three ring cycles apart, since a held bit must not change between updates.
    expect_held_idle(8'hff, "every port idle");
    foreach (masters[port]) begin
      masters[port].bready_percent = 0;
      void'(write(port, 6'd2, at(10, port, 3), 4, 4));
    end
    wait_b_offered(8'hff, 400);
    expect_held_idle(8'h00, "every port owing a B");
    foreach (masters[port]) masters[port].bready_percent = 100;
    wait_quiet(1000, "writes whose B was held over a partition update");
  endtask

  task automatic expect_held_idle(input bit [7:0] idle, input string what);
    update_nodes('{1, 2, 3, 4, 5, 6, 7, 8});
    for (int port = 0; port < PORTS; port++) begin
      queue_read(port + 1, NODE_STATUS);
      queue_read(port + 1, NODE_STATUS);
    end
    ring_flush();
    foreach (batch_results[index])
      if (batch_results[index][1] != idle[index / 2])
        board.fail($sformatf("%s: node %0d STATUS reads %h after an update, expected port idle %0d", what, index / 2 + 1,
                             batch_results[index], idle[index / 2]));
  endtask

  task automatic wait_b_offered(input bit [7:0] ports, input int limit);
    bit offered;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      offered = 1'b1;
      for (int port = 0; port < PORTS; port++) if (ports[port] && !bvalid[port]) offered = 1'b0;
    end while (!offered && waited < limit);
    if (!offered) board.fail($sformatf("ports %b offer no B %0d cycles after their writes", ports, limit));
  endtask

  // CORE RESET

  task automatic test_reset_core();
    Burst first_read;
    Burst first_write;
    queue_write(1, PORT_TYPE, 16'd0);
    queue_write(2, PORT_TYPE, 16'd1);
    for (int slot = 0; slot < 64; slot += 4) queue_write(TOP, SLOT + 8'(slot), 16'h8 | 16'((slot / 4) % 8));
    ring_flush();
    update_nodes('{TOP, 1, 2});

    feed_narrow = 1'b1;
    feed_depth = 4;
    feeding = 1'b1;
    step(900);

    // reset in mid-traffic
    feeding = 1'b0;
    pulse_core_reset(24);
    first_read = read(1, 6'd5, at(300, 9, 9), 8, 4);
    first_write = write(0, 6'd6, at(300, 9, 9), 4, 4);
    @(posedge clk);
    @(negedge clk);
    if (!arvalid[1]) board.fail("the first read after core reset was not presented in the first cycle");
    wait_done(first_read, 2000, "read presented right after core reset");
    wait_done(first_write, 2000, "write presented right after core reset");
    wait_handshakes();
    $display("reset_core: first read taken %0d cycles after the reset ended, issued %0d cycles after that",
             first_read.accept_cycle - reset_end_cycle, first_read.latency);

    // registers kept across a core reset
    expect_register(1, PORT_TYPE, 16'd0, "after core reset");
    expect_register(2, PORT_TYPE, 16'd1, "after core reset");
    expect_register(TOP, SLOT + 8'd4, 16'h9, "after core reset");
    expect_register(TOP, SLOT + 8'd5, 16'h0, "after core reset");

    feeding = 1'b1;
    step(900);
    feeding = 1'b0;

    // long core reset
    // Every node owes a boot load from early in the reset and the core cannot load before it ends, so
    // STATUS[0] must stay set.
    wait_quiet(4000, "traffic before a long core reset");
    fork
      pulse_core_reset(2200);
      begin
        step(120);
        for (int round = 0; round < 8; round++)
          for (int node = 0; node < 9; node++) queue_read(node, (node == TOP) ? TOP_STATUS : NODE_STATUS);
        ring_flush();
        foreach (batch_results[index])
          if (!batch_results[index][0])
            board.fail($sformatf("node %0d STATUS %h in core reset, its handshake finished without a load",
                                 index % 9, batch_results[index]));
      end
    join
    wait_handshakes();
  endtask

  // RING RESET

  task automatic test_reset_ring();
    Burst blocked;
    Burst first_read;
    int ticket;
    bit [15:0] value;
    bit acknowledged;
    bit lost;
    string outcome;

    // configuration registers at their reset values
    register_sweep(1'b0);

    queue_write(3, PORT_TYPE, 16'd1);
    queue_write(TOP, PORT_ENABLE, 16'h007f);
    queue_write(TOP, THRESHOLD, 16'h2020);
    ring_flush();
    update_nodes('{TOP, 3});
    expect_register(TOP, PORT_ENABLE, 16'h007f, "before ring reset");
    masters[7].forbid_address = 1'b1;
    blocked = read(7, 6'd1, at(20, 2, 2), 4, 4);

    // field widths and unmapped addresses, left for the ring reset to clear
    queue_write(TOP, THRESHOLD, 16'hffff);
    queue_write(TOP, 8'h20, 16'hffff);
    queue_write(5, CREDIT_MAX, 16'hffff);
    queue_write(5, 8'h30, 16'hffff);
    queue_read(TOP, THRESHOLD);
    queue_read(TOP, 8'h20);
    queue_read(5, CREDIT_MAX);
    queue_read(5, 8'h30);
    ring_flush();
    if (batch_results[4] != 16'h7f7f || batch_results[5] != 16'h0000 || batch_results[6] != 16'h000f || batch_results[7] != 16'h0000)
      board.fail($sformatf("register widths: THRESHOLD %h, top 0x20 %h, CREDIT_MAX %h, node 5 0x30 %h", batch_results[4],
                           batch_results[5], batch_results[6], batch_results[7]));

    feed_ports = 8'h7f;
    feeding = 1'b1;
    step(600);

    // ring reset in mid-traffic, with a ring read and an AR in the first cycle after it
    fork
      pulse_ring_reset(4);
      begin
        @(negedge ring_rst_n);
        u_ring.post(RING_READ, TOP, PORT_ENABLE, 16'd0, ticket);
        @(posedge ring_rst_n);
        first_read = read(0, 6'd7, at(20, 2, 3), 4, 4);
      end
    join
    u_ring.collect(ticket, value, acknowledged, lost);
    outcome = lost ? "was lost" : acknowledged ? "was acknowledged" : "came back unacknowledged";
    $display("ring reset: frame sent in the first ring cycle after reset %s, data %h", outcome, value);
    if (!lost && acknowledged && value != 16'h00ff)
      board.fail($sformatf("PORT_ENABLE read in the first ring cycle after ring reset gives %h", value));
    expect_register(TOP, PORT_ENABLE, 16'h00ff, "second read after ring reset");

    // traffic goes on with the old configuration
    step(600);
    feeding = 1'b0;
    wait_quiet(6000, "traffic after ring reset", 8'h7f);
    if (blocked.accepted) board.fail("disabled port 7 took a read after a ring reset alone");

    // registers back to their reset values
    for (int node = 0; node < 9; node++)
      for (int address = 0; address < 9; address++) queue_read(node, 8'(address));
    queue_read(TOP, SLOT);
    queue_read(TOP, SLOT + 8'd63);
    ring_flush();
    foreach (batch_results[index]) begin
      int node;
      bit [7:0] address;
      node = (index < 81) ? index / 9 : TOP;
      address = (index < 81) ? 8'(index % 9) : (index == 81) ? SLOT : SLOT + 8'd63;
      if (batch_results[index] != reset_value(node, address))
        board.fail($sformatf("after ring reset node %0d register %h reads %h, expected %h", node, address,
                             batch_results[index], reset_value(node, address)));
    end

    // new configuration by update
    masters[7].forbid_address = 1'b0;
    update(TOP);
    wait_done(blocked, 2000, "read of port 7 once it is enabled");
    update(3);
    feed_ports = 8'hff;
    feeding = 1'b1;
    step(500);
    feeding = 1'b0;

    // a distinct value in every configuration register, read back after all the writes
    register_sweep(1'b1);
  endtask

  // REGISTER SWEEP
  // The values stay in the ring registers, since no update follows them.
  function automatic bit [15:0] sweep_value(int node, bit [7:0] address);
    bit [15:0] value;
    value = 16'h5a00 + 16'(node * 17 + int'(address) * 5 + 3);
    if (node == TOP && address == PORT_ENABLE) value = ring_value[TOP][PORT_ENABLE];
    if (node != TOP && address == PORT_TYPE) value = 16'(node % 2);
    if (node != TOP && address == CREDIT_MAX) value = 16'(1 + node % 7);
    return value & register_mask(node, address);
  endfunction

  task automatic register_sweep(input bit write_values);
    bit [7:0] addresses[$];
    int nodes[$];
    for (int node = 0; node < 9; node++) begin
      for (int address = 0; address < 9; address++) begin
        if (node == TOP && address >= TOP_CONTROL) continue;
        if (node != TOP && address >= NODE_CONTROL) continue;
        nodes.push_back(node);
        addresses.push_back(8'(address));
      end
    end
    for (int slot = 0; slot < 64; slot += 9) begin
      nodes.push_back(TOP);
      addresses.push_back(SLOT + 8'(slot));
    end
    // Highest address first, so that each register sees writes to the others after its own.
    if (write_values) begin
      for (int index = nodes.size() - 1; index >= 0; index--)
        queue_write(nodes[index], addresses[index], sweep_value(nodes[index], addresses[index]));
      ring_flush();
    end
    foreach (nodes[index]) queue_read(nodes[index], addresses[index]);
    ring_flush();
    foreach (nodes[index])
      if (batch_results[index] != ring_value[nodes[index]][addresses[index]])
        board.fail($sformatf("node %0d register %h reads %h, expected %h", nodes[index], addresses[index],
                             batch_results[index], ring_value[nodes[index]][addresses[index]]));
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    line_t lines[$];
    feed_depth = 6;
    feed_write_percent = 75;
    feeding = 1'b1;
    for (int count = 0; count < 5000; count++) begin
      @(posedge clk);
      dram.wd_stall = (count % 400) < 170;
      dram.cmd_stall = ((count + 130) % 500) < 150;
    end
    dram.wd_stall = 1'b0;
    dram.cmd_stall = 1'b0;
    feeding = 1'b0;
    wait_quiet(8000, "traffic under backpressure");

    // read back what was written
    foreach (board.memory[line]) lines.push_back(line);
    $display("backpressure: %0d write commands, %0d lines written", board.write_commands, lines.size());
    foreach (lines[index]) begin
      if (index >= 256) break;
      void'(read(index % PORTS, 6'(index % 4), {lines[index], 6'd0}, 4, 4));
    end
  endtask

  // READY PATTERNS

  // High and low runs of rready and bready, where a low run of 0 draws ready at random.
  // The long stall has a short high run, so that rready often drops with beats of a freed read slot
  // still in the R slice and the slot's tag can go out again before they are taken.
  localparam int PATTERNS = 5;
  localparam int PATTERN_HIGH [PATTERNS] = '{1, 20, 1, 1, 1};
  localparam int PATTERN_LOW [PATTERNS] = '{0, 300, 6, 1, 0};
  localparam int PATTERN_PERCENT [PATTERNS] = '{100, 100, 100, 100, 50};
  localparam int ROUND_CYCLES = 3000;

  task automatic set_readies(input int port, input int r_pattern, input int b_pattern);
    rready_high[port] = PATTERN_HIGH[r_pattern];
    rready_low[port] = PATTERN_LOW[r_pattern];
    masters[port].rready_percent = PATTERN_PERCENT[r_pattern];
    bready_high[port] = PATTERN_HIGH[b_pattern];
    bready_low[port] = PATTERN_LOW[b_pattern];
    masters[port].bready_percent = PATTERN_PERCENT[b_pattern];
  endtask

  // Every port takes each pattern in turn, so that all five run side by side in every round.
  task automatic test_ready_patterns();
    int lines_before;
    int lines_judged;
    wait_quiet(8000, "traffic before the ready patterns");
    lines_before = steady_lines.sum();
    dram.reorder = 1'b1;
    dram.rd_gap_percent = 10;
    feed_depth = 4;
    feed_write_percent = 40;
    for (int round = 0; round < PATTERNS; round++) begin
      int beats;
      int responses;
      int early[PORTS];
      int early_all;
      int early_stalled;
      beats = board.r_beats.sum();
      responses = board.b_count.sum();
      early = board.early_tag_reuses;
      for (int port = 0; port < PORTS; port++)
        set_readies(port, (port + round) % PATTERNS, (port + round + 2) % PATTERNS);
      feed_narrow = round[0];
      feeding = 1'b1;
      step(ROUND_CYCLES);
      feeding = 1'b0;
      wait_quiet(12000, $sformatf("ready patterns round %0d", round));
      early_all = 0;
      early_stalled = 0;
      for (int port = 0; port < PORTS; port++) begin
        early_all += board.early_tag_reuses[port] - early[port];
        if ((port + round) % PATTERNS == 1) early_stalled += board.early_tag_reuses[port] - early[port];
      end
      $display("ready_patterns: round %0d, %0d R beats, %0d B responses, %0d read tags sent again with beats waiting, %0d of them in a long stall",
               round, board.r_beats.sum() - beats, board.b_count.sum() - responses, early_all, early_stalled);
    end

    // Every burst is answered, so no beat or response may follow.
    for (int port = 0; port < PORTS; port++) set_readies(port, 0, 0);
    step(200);
    lines_judged = steady_lines.sum() - lines_before;
    $display("ready_patterns: %0d lines of two or more beats returned under a steady rready", lines_judged);
    if (lines_judged == 0) board.fail("no line of two or more beats was returned under a steady rready");
  endtask

  // ORDERING

  task automatic test_ordering();
    Burst crossing;
    Burst follower;
    Burst other;
    Burst opener[$];
    Burst first;
    Burst second;
    Burst settled;
    Burst same_port;
    Burst written;
    bit [511:0] expected;
    int shapes;

    read_behind_write_and_read();
    list_refill();

    // write across the bank 15 to bank 0 boundary, the second line a row hit
    opener.push_back(read(0, 6'd0, at(5, 15, 0), 4, 4));
    opener.push_back(read(0, 6'd0, at(1, 0, 3), 4, 4));
    foreach (opener[index]) wait_done(opener[index], 500, "row opener");
    dram.cmd_stall = 1'b1;
    for (int index = 0; index < 6; index++) void'(read(0, 6'd1, at(3, 5, index), 4, 4));
    step(60);
    crossing = write(0, 6'd2, 32'h0000_7fc0, 8, 4);
    for (int index = 1; index < 5; index++) void'(read(0, 6'd3, at(1, 0, index + 4), 4, 4));
    while (crossing.w_sent < 8) @(posedge clk);
    step(40);
    follower = new(1, 1'b0, 6'd4, 32'h0000_7fc0, 4, 4, 2'd1);
    follower.after = crossing;
    masters[1].ar_queue.push_back(follower);
    other = new(2, 1'b0, 6'd4, 32'h0000_8000, 4, 4, 2'd1);
    other.after = crossing;
    masters[2].ar_queue.push_back(other);
    dram.cmd_stall = 1'b0;
    wait_quiet(3000, "bank boundary write");
    $display("ordering: lines of the crossing write issued at %0d and %0d, B at %0d, other port's read issued at %0d",
             crossing.segments[0].issue_cycle, crossing.segments[1].issue_cycle, crossing.done_cycle,
             follower.segments[0].issue_cycle);
    if (crossing.segments[1].issue_cycle > crossing.segments[0].issue_cycle)
      board.fail("the row-hit line of the crossing write was not granted ahead of the other line");
    if (crossing.done_cycle < crossing.segments[0].issue_cycle - 4)
      board.fail("B of the crossing write came before its first line was granted");

    // per-ID read order with reordering DRAM returns
    dram.reorder = 1'b1;
    dram.latency_min = 4;
    dram.latency_max = 80;
    for (int index = 0; index < 40; index++)
      void'(read(3, 6'(stimulus.range(0, 3)), at(stimulus.range(0, 7), stimulus.range(0, 15), stimulus.range(0, 31)),
                 (index % 3 == 0) ? 16 : stimulus.range(1, 8), 4));
    wait_quiet(4000, "reads of several IDs");
    dram.reorder = 1'b0;
    dram.latency_min = 12;
    dram.latency_max = 20;

    // same-line order within a port and across ports after B
    first = write(4, 6'd1, at(9, 4, 4), 4, 4);
    second = write(4, 6'd2, at(9, 4, 4), 4, 4, 2'd1, 60);
    void'(read(4, 6'd3, at(9, 4, 4), 4, 4));
    wait_done(second, 2000, "second write of a line");
    settled = read(5, 6'd1, at(9, 4, 4), 4, 4);
    wait_done(settled, 1000, "read after both B");
    expected = initial_line(line_of(at(9, 4, 4)));
    for (int index = 0; index < 64; index++)
      if (first.segments[0].strobe[index]) expected[index*8 +: 8] = first.segments[0].data[index*8 +: 8];
    for (int index = 0; index < 64; index++)
      if (second.segments[0].strobe[index]) expected[index*8 +: 8] = second.segments[0].data[index*8 +: 8];
    if ({settled.rdata[3], settled.rdata[2], settled.rdata[1], settled.rdata[0]} != expected)
      board.fail("two writes of one line from one port did not land in AW order");

    // a read behind a same-line write of its own port
    written = write(4, 6'd4, at(9, 6, 1), 4, 4, 2'd1, 40);
    while (written.w_sent < 4) @(posedge clk);
    step(16);
    same_port = read(4, 6'd5, at(9, 6, 1), 4, 4);
    wait_done(same_port, 1000, "read behind a write of its port");
    expected = initial_line(line_of(at(9, 6, 1)));
    for (int index = 0; index < 64; index++)
      if (written.segments[0].strobe[index]) expected[index*8 +: 8] = written.segments[0].data[index*8 +: 8];
    if ({same_port.rdata[3], same_port.rdata[2], same_port.rdata[1], same_port.rdata[0]} != expected)
      board.fail("a read overtook an older write of the same line from its own port");

    // WRAP, narrow, unaligned and FIXED bursts, written then read by another port
    shapes = 0;
    for (int index = 0; index < 40; index++) begin
      Burst shape_write;
      Burst shape_read;
      bit [31:0] base;
      base = at(11, index % 16, (index * 5) % 32);
      shape_write = shaped(5 + index % 2, 1'b1, 6'(index % 4), base, 1'b1);
      masters[5 + index % 2].aw_queue.push_back(shape_write);
      wait_done(shape_write, 1000, "narrow write");
      shape_read = shaped(7, 1'b0, 6'(index % 4), base, 1'b1);
      shape_read.after = shape_write;
      masters[7].ar_queue.push_back(shape_read);
      shapes++;
    end
    void'(write(5, 6'd0, 32'h0001_2000, 256, 4));
    void'(read(6, 6'd0, 32'h0001_2000, 256, 4));
    wait_quiet(6000, "narrow and WRAP bursts");
    $display("ordering: %0d narrow, WRAP and unaligned shapes written and read back", shapes);

    byte_bursts();

    // pick order with known open rows, all ports at once
    queue_write(TOP, THROTTLE_ENABLE, 16'h00ff);
    ring_flush();
    update(TOP);
    for (int trial = 0; trial < 16; trial++) row_order_trial(trial, 1'b0);
    for (int trial = 0; trial < 2; trial++) row_order_trial(trial, 1'b1);
    same_line_chain();
    queue_write(TOP, THROTTLE_ENABLE, 16'h0000);
    ring_flush();
    update(TOP);

    urgent_reads_behind_writes(3);
  endtask

  // URGENT READS BEHIND WRITES OF THEIR LINE
  // Reads on this port turn urgent after one unit and writes never do, so a read that the same-line
  // block fails to hold overtakes the write it must follow.
  task automatic urgent_reads_behind_writes(input int port);
    queue_write(port + 1, PORT_TYPE, 16'd1);
    queue_write(port + 1, READ_TIMEOUT, 16'd1);
    queue_write(port + 1, WRITE_TIMEOUT, 16'd255);
    ring_flush();
    update(port + 1);
    for (int depth = 0; depth <= 20; depth += 2) urgent_read_behind_copy(port, depth);
    urgent_read_behind_two_writes(port);
    queue_write(port + 1, PORT_TYPE, 16'd2);
    queue_write(port + 1, READ_TIMEOUT, 16'd16);
    queue_write(port + 1, WRITE_TIMEOUT, 16'd16);
    ring_flush();
    update(port + 1);
  endtask

  // The command path is filled first, then the given number of reads is queued ahead.
  task automatic hold_reads_ahead(input int port, input int depth, input int row);
    Burst ahead[$];
    dram.cmd_stall = 1'b1;
    for (int index = 0; index < 3; index++) ahead.push_back(read(port, 6'd0, at(row, index, 0), 4, 4));
    wait_accepted(ahead, 200, "reads that fill the command path");
    step(20);
    for (int index = 0; index < depth; index++) ahead.push_back(read(port, 6'd0, at(row + 1 + index / 16, index % 16, 1), 4, 4));
    wait_accepted(ahead, 400, "reads queued ahead of the urgent read");
  endtask

  // The copy's read is queued outside the line's order. The read taken after the last W beat must still
  // wait for the write. Two reads of other lines queued behind the copy keep urgent work ahead of the
  // write when the copy leaves, and the depth moves the requests to other queue entries.
  task automatic urgent_read_behind_copy(input int port, input int depth);
    bit [31:0] target;
    bit [511:0] expected;
    Burst written;
    Burst copy_read;
    Burst between[$];
    Burst later;
    hold_reads_ahead(port, depth, 3700 + 2 * depth);
    target = at(3900 + depth, 7, 5);
    expected = board.line_value(line_of(target));
    written = write(port, 6'd1, target, 4, 4);
    written.w_pause = 0;
    while (!written.accepted) @(posedge clk);
    step(8);
    copy_read = read(port, 6'd2, target, 4, 4);
    while (!copy_read.accepted) @(posedge clk);
    for (int index = 0; index < 2; index++) between.push_back(read(port, 6'd0, at(3760 + depth, 8 + index, 2), 4, 4));
    wait_accepted(between, 200, "reads queued behind the copy's read");
    step(8);
    written.w_release = 1'b1;
    while (written.w_sent < 4) @(posedge clk);
    later = read(port, 6'd3, target, 4, 4);
    while (!later.accepted) @(posedge clk);
    step(80);
    dram.cmd_stall = 1'b0;
    wait_done(later, 2000, "urgent read behind a copy's write");
    wait_quiet(2000, "urgent read behind a copy's write");
    for (int index = 0; index < 64; index++)
      if (written.segments[0].strobe[index]) expected[index*8 +: 8] = written.segments[0].data[index*8 +: 8];
    if ({later.rdata[3], later.rdata[2], later.rdata[1], later.rdata[0]} != expected)
      board.fail($sformatf("with %0d reads queued ahead, an urgent read taken after the last W beat of a copy's write returned older data",
                           depth));
  endtask

  // The first write waits deep in the queue. A few reads then leave, so that the second write of the line
  // and the read behind it take entries the reads have freed.
  task automatic urgent_read_behind_two_writes(input int port);
    bit [31:0] target;
    bit [511:0] expected;
    Burst first;
    Burst second;
    Burst later;
    hold_reads_ahead(port, 16, 3800);
    target = at(3950, 7, 6);
    expected = board.line_value(line_of(target));
    first = write(port, 6'd1, target, 4, 4);
    while (first.w_sent < 4) @(posedge clk);
    step(8);
    dram.cmd_stall = 1'b0;
    step(24);
    dram.cmd_stall = 1'b1;
    second = write(port, 6'd2, target, 4, 4);
    while (second.w_sent < 4) @(posedge clk);
    later = read(port, 6'd3, target, 4, 4);
    while (!later.accepted) @(posedge clk);
    step(80);
    dram.cmd_stall = 1'b0;
    wait_done(later, 2000, "urgent read behind two writes of its line");
    wait_quiet(2000, "urgent read behind two writes of its line");
    for (int index = 0; index < 64; index++) begin
      if (first.segments[0].strobe[index]) expected[index*8 +: 8] = first.segments[0].data[index*8 +: 8];
      if (second.segments[0].strobe[index]) expected[index*8 +: 8] = second.segments[0].data[index*8 +: 8];
    end
    if ({later.rdata[3], later.rdata[2], later.rdata[1], later.rdata[0]} != expected)
      board.fail("an urgent read taken after the last W beat of two writes of its line did not return the second write");
  endtask

  // READ BEHIND A WRITE AND AN OLDER READ OF ITS LINE
  // Ports 1 to 7 keep the channel busy, so that the three requests of port 0 meet in its queue.
  task automatic read_behind_write_and_read();
    Burst older;
    Burst written;
    Burst younger;
    bit [511:0] old_value;
    bit [511:0] new_value;
    feed_ports = 8'hfe;
    feed_banks = 16'hff00;
    feed_write_percent = 0;
    feed_depth = 4;
    feeding = 1'b1;
    step(200);

    old_value = board.line_value(line_of(LINE_X));
    older = read(0, 6'd1, LINE_X, 4, 4);
    while (!older.accepted) @(posedge clk);
    written = write(0, 6'd1, LINE_X, 4, 4);
    while (written.w_sent < 4) @(posedge clk);
    younger = read(0, 6'd0, LINE_X, 4, 4);
    wait_done(younger, 2000, "read accepted after the last W beat of its line");
    wait_done(older, 2000, "read accepted before a write of its line");
    wait_done(written, 2000, "write between two reads of its line");
    feeding = 1'b0;

    new_value = overlay(old_value, line_of(LINE_X), written);
    if (younger.done && read_value(younger) != new_value)
      board.fail("read of ID 0 accepted after the last W beat of a write of its line did not return the new data");
    if (older.done && read_value(older) != old_value && read_value(older) != new_value)
      board.fail("read of ID 1 accepted before a write of its line returned neither the old nor the new data");
    wait_quiet(4000, "streams beside the same-line case");
    feed_ports = 8'hff;
    feed_banks = 16'hffff;
    feed_write_percent = 50;
  endtask

  // READ BUFFER LIST EMPTIED AND REFILLED
  // The DRAM latency is fixed, so the first read's last R beat comes a known span after its AR. The
  // second AR of the ID is moved across that beat, its slot taken one cycle after its handshake.
  task automatic list_refill();
    longint span;
    dram.latency_min = 16;
    dram.latency_max = 16;
    span = 0;
    for (int trial = -1; trial <= 8; trial++) begin
      Burst first;
      Burst second;
      longint start;
      wait_quiet(1000, "read buffer list case", 8'h01);
      step(8);

      // phase
      @(posedge clk);
      #(period_ns / 4.0);
      while (board.cycle % 4 != 0) begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      start = masters[0].cycle + 2;
      first = new(0, 1'b0, 6'd3, LINE_X, 4, 4, 2'd1);
      first.not_before = start;
      masters[0].ar_queue.push_back(first);
      if (trial >= 0) begin
        second = new(0, 1'b0, 6'd3, LINE_Y, 4, 4, 2'd1);
        second.not_before = start + span - 1 + longint'(trial - 4);
        masters[0].ar_queue.push_back(second);
      end

      wait_done(first, 1000, "first read of an ID");
      if (trial < 0) begin
        span = first.done_cycle - first.accept_cycle;
      end else begin
        wait_done(second, 1000, "read of an ID whose list empties as it is queued");
        if (second.accepted && first.done)
          $display("ordering: second read of ID 3 handshake %0d cycles from the last R beat of the first",
                   second.accept_cycle - first.done_cycle);
      end
    end
    dram.latency_min = 12;
    dram.latency_max = 20;
  endtask

  // BYTE BURSTS
  task automatic byte_bursts();
    for (int port = 0; port < PORTS; port++) begin
      Burst written;
      Burst copy;
      Burst whole;
      written = write(port, 6'd1, at(2950 + port, port, 3) + 32'd5, 200, 0);
      copy = read((port + 1) % PORTS, 6'd2, at(2950 + port, port, 3) + 32'd5, 200, 0);
      copy.after = written;
      whole = read(port, 6'd3, at(2950 + port, port, 3), 256, 0);
      whole.after = written;
    end
    wait_quiet(6000, "byte bursts");
  endtask

  // GRANT HOLD
  // With every port throttled, zero free entries hold all best-effort grants.
  task automatic hold_grants(input bit hold);
    dram.force_free_rd = hold ? 0 : -1;
    dram.force_free_wr = hold ? 0 : -1;
    step(8);
  endtask

  task automatic wait_accepted(input Burst bursts[$], input int limit, input string what);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all = 1'b1;
      foreach (bursts[index]) if (!bursts[index].accepted) all = 1'b0;
    end while (!all && waited < limit);
    foreach (bursts[index])
      if (!bursts[index].accepted) board.fail($sformatf("%s: %s not taken after %0d cycles", what, bursts[index].describe(), limit));
  endtask

  function automatic void check_issue_order(Segment order[$], string what);
    for (int index = 1; index < order.size(); index++) begin
      if (!order[index].issued || !order[index - 1].issued) continue;
      if (order[index].issue_cycle <= order[index - 1].issue_cycle)
        board.fail($sformatf("%s: line %h of %s issued at %0d, not after line %h of %s at %0d", what,
                             order[index].line, order[index].burst.describe(), order[index].issue_cycle,
                             order[index - 1].line, order[index - 1].burst.describe(), order[index - 1].issue_cycle));
    end
  endfunction

  // PICK ORDER
  // With merged set, the younger read's row is opened by the grant of the first picked read, in the
  // cycle that grant frees a slot.
  task automatic row_order_trial(input int trial, input bit merged);
    Burst openers[$];
    Burst queued[$];
    Segment order[PORTS][$];
    for (int port = 0; port < PORTS; port++) begin
      int bank;
      int row;
      bank = (trial + port) % 16;
      row = 400 + 16 * ((trial + 16 * int'(merged)) * PORTS + port);
      openers.push_back(read(port, 6'd0, at(row + int'(merged), bank, 0), 4, 4));
    end
    foreach (openers[index]) wait_done(openers[index], 1000, "row opener");
    hold_grants(1'b1);

    // two picked reads, older closed rows, a younger open row
    for (int port = 0; port < PORTS; port++) begin
      int bank;
      int other;
      int row;
      Burst first;
      Burst second;
      Burst extras[$];
      Burst closed;
      Burst open;
      bank = (trial + port) % 16;
      other = (bank + 8) % 16;
      row = 400 + 16 * ((trial + 16 * int'(merged)) * PORTS + port);
      first = read(port, 6'd1, merged ? at(row, bank, 2) : at(row + 2, other, 1), 4, 4);
      second = read(port, 6'd1, at(row + 3, other, 2), 4, 4);
      for (int extra = 0; extra < 1 + (trial + port) % 3; extra++)
        extras.push_back(read(port, 6'd1, at(row + 4 + extra, other, 3 + extra), 4, 4));
      closed = read(port, 6'd1, at(row + 9, bank, 4), 4, 4);
      open = read(port, 6'd1, at(row, bank, 1), 4, 4);
      order[port].push_back(first.segments[0]);
      order[port].push_back(second.segments[0]);
      order[port].push_back(open.segments[0]);
      foreach (extras[index]) order[port].push_back(extras[index].segments[0]);
      order[port].push_back(closed.segments[0]);
      queued.push_back(first);
      queued.push_back(second);
      foreach (extras[index]) queued.push_back(extras[index]);
      queued.push_back(closed);
      queued.push_back(open);
    end
    wait_accepted(queued, 400, "pick order");
    step(24);

    // release and compare
    hold_grants(1'b0);
    foreach (queued[index]) wait_done(queued[index], 1500, "pick order");
    for (int port = 0; port < PORTS; port++)
      check_issue_order(order[port], $sformatf("%s row hit, trial %0d, port %0d", merged ? "merged" : "table", trial, port));
  endtask

  // SAME-LINE CHAIN
  task automatic same_line_chain();
    Burst held[PORTS];
    Burst first_read[PORTS];
    Burst writes[PORTS][$];
    Burst all[$];
    hold_grants(1'b1);
    for (int port = 0; port < PORTS; port++) begin
      bit [31:0] line;
      line = at(2900 + port, port, 7);
      for (int plug = 0; plug < port % 3; plug++) all.push_back(read(port, 6'd0, at(2910 + port, (port + 8) % 16, plug), 4, 4));
      writes[port].push_back(write(port, 6'd1, line, 4, 4, 2'd1, 40));
      writes[port].push_back(write(port, 6'd2, line, 4, 4, 2'd1, 40));
      all.push_back(writes[port][0]);
      all.push_back(writes[port][1]);
    end
    wait_accepted(all, 300, "same-line writes");
    step(16);
    for (int port = 0; port < PORTS; port++) begin
      first_read[port] = read(port, 6'd3, at(2900 + port, port, 7), 4, 4);
      all.push_back(first_read[port]);
    end
    wait_accepted(all, 300, "same-line read");
    for (int port = 0; port < PORTS; port++) begin
      held[port] = write(port, 6'd4, at(2900 + port, port, 7), 4, 4, 2'd1, 40);
      held[port].w_pause = 0;
      all.push_back(held[port]);
    end
    wait_accepted(all, 300, "write without data");
    step(24);
    hold_grants(1'b0);
    step(200);
    for (int port = 0; port < PORTS; port++) held[port].w_release = 1'b1;
    foreach (all[index]) wait_done(all[index], 2000, "same-line chain");
    for (int port = 0; port < PORTS; port++) begin
      Burst applied[$];
      applied = writes[port];
      if (read_value(first_read[port]) != written_value(first_read[port].segments[0].line, applied))
        board.fail($sformatf("port %0d: read behind two writes of its line does not return the second", port));
    end
  endtask

  function automatic bit [511:0] read_value(Burst burst);
    return {burst.rdata[3], burst.rdata[2], burst.rdata[1], burst.rdata[0]};
  endfunction

  function automatic bit [511:0] overlay(bit [511:0] value, line_t line, Burst burst);
    bit [511:0] result;
    result = value;
    foreach (burst.segments[part])
      if (burst.segments[part].line == line)
        for (int lane = 0; lane < 64; lane++)
          if (burst.segments[part].strobe[lane]) result[lane*8 +: 8] = burst.segments[part].data[lane*8 +: 8];
    return result;
  endfunction

  function automatic bit [511:0] written_value(line_t line, Burst writes[$]);
    bit [511:0] value;
    value = initial_line(line);
    foreach (writes[index])
      foreach (writes[index].segments[part])
        if (writes[index].segments[part].line == line)
          for (int lane = 0; lane < 64; lane++)
            if (writes[index].segments[part].strobe[lane])
              value[lane*8 +: 8] = writes[index].segments[part].data[lane*8 +: 8];
    return value;
  endfunction

  // DISABLE, CLOCK STOP AND WAKE

  task automatic test_disable();
    Burst long_write;
    Burst blocked;
    Burst again;
    bit [15:0] status;
    int fall_delay;
    Burst probe;

    // disable port 2 in the middle of a write burst
    feed_ports = 8'h0b;
    feed_depth = 3;
    feeding = 1'b1;
    long_write = write(2, 6'd1, at(50, 2, 0), 16, 4);
    long_write.w_pause = 5;
    void'(read(2, 6'd2, at(50, 3, 0), 8, 4));
    while (long_write.w_sent < 5) @(posedge clk);
    ring_write(TOP, PORT_ENABLE, 16'h00fb);
    update(TOP);
    masters[2].forbid_address = 1'b1;
    long_write.w_release = 1'b1;
    wait_done(long_write, 2000, "write burst of a disabled port");
    wait_port_status(16'h0004, 16'h0404, "port 2 disabled, drained and stopped");

    // a stopped partition answers its update
    read_status(3, status);
    if (!status[1]) board.fail($sformatf("stopped port 2 STATUS %h, expected idle", status));

    // an address wakes the clock of a disabled port but is not taken
    blocked = read(2, 6'd3, at(50, 2, 0), 16, 4);
    step(300);
    if (blocked.accepted) board.fail("disabled port 2 took a read");

    // enable again
    masters[2].forbid_address = 1'b0;
    ring_write(TOP, PORT_ENABLE, 16'h00ff);
    update(TOP);
    wait_done(blocked, 2000, "read held while port 2 was disabled");
    feeding = 1'b0;
    wait_quiet(4000, "traffic around the disable");

    copy_across_disable();

    // automatic clock stop against an address arriving as the readies fall
    ring_write(TOP, IDLE_GATE, 16'd24);
    update(TOP);
    probe = read(6, 6'd0, at(60, 6, 0), 4, 4);
    wait_done(probe, 500, "probe read");
    fall_delay = 0;
    while (arready[6] && fall_delay < 400) begin
      @(posedge clk);
      fall_delay++;
    end
    if (arready[6]) board.fail("port 6 arready still high long after IDLE_GATE");
    $display("disable: port 6 arready fell %0d cycles after its last R beat", fall_delay);
    // Port 6 holds no other address, so a low arready here means the sleep handshake or a stopped clock.
    watch_sleep_readies = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      Burst late_read;
      Burst late_write;
      int offset;
      offset = fall_delay - 3 + trial;
      probe = read(6, 6'd0, at(60, 6, trial), 4, 4);
      wait_done(probe, 500, "probe read");
      step(offset);
      late_read = read(6, 6'(trial % 8), at(61, 6, trial), 4, 4);
      late_write = write(6, 6'((trial + 1) % 8), at(61, 7, trial), 4, 4);
      wait_done(late_read, 600, $sformatf("read presented %0d cycles after the last R beat", offset));
      wait_done(late_write, 600, $sformatf("write presented %0d cycles after the last R beat", offset));
    end

    // write alone against the sleep request
    // With no AR ahead of it, an AW taken as sleep_req rises has its line queued and owes W beats while the
    // readies must still be low. sleep_req rises two cycles before arready falls, and the AW comes from 6
    // cycles before that rise to 8 after it.
    for (int trial = 0; trial < 15; trial++) begin
      Burst late_write;
      int offset;
      offset = fall_delay - 9 + trial;
      probe = read(6, 6'd0, at(62, 6, trial), 4, 4);
      wait_done(probe, 500, "probe read");
      step(offset);
      late_write = write(6, 6'(trial % 8), at(62, 7, trial), 4, 4);
      wait_done(late_write, 600, $sformatf("write alone presented %0d cycles after the last R beat", offset));
    end
    watch_sleep_readies = 1'b0;

    // core reset while a port is stopped, its new configuration only in the ring registers
    ring_write(TOP, PORT_ENABLE, 16'h00fb);
    update(TOP);
    wait_port_status(16'h0004, 16'h0404, "port 2 stopped again");
    ring_write(3, PORT_TYPE, 16'd1);
    ring_write(TOP, PORT_ENABLE, 16'h00ff);
    pulse_core_reset(20);
    again = read(2, 6'd4, at(52, 2, 0), 4, 4);
    void'(write(2, 6'd5, at(52, 2, 1), 4, 4));
    wait_done(again, 3000, "read of port 2 after a core reset while it was stopped");
    wait_handshakes();
    expect_register(3, PORT_TYPE, 16'd1, "after core reset");
  endtask

  // COPY ACROSS A DISABLE
  // The write is accepted before the disable and its W data waits for a read presented after it.
  task automatic copy_across_disable();
    Burst target;
    Burst source;
    Burst refused_read;
    Burst refused_write;
    Burst single[$];
    target = write(0, 6'd1, LINE_X, 4, 4);
    source = new(0, 1'b0, 6'd0, LINE_Y, 4, 4, 2'd1);
    target.w_after = source;
    while (!target.accepted) @(posedge clk);
    ring_write(TOP, PORT_ENABLE, 16'h00fe);
    update(TOP);
    masters[0].forbid_address = 1'b1;
    masters[0].ar_queue.push_back(source);
    single.push_back(source);
    wait_accepted(single, 300, "AR of a copy after the port was disabled");
    wait_done(source, 1000, "read of a copy on a disabled port");
    wait_done(target, 1000, "write of a copy on a disabled port");
    wait_port_status(16'h0001, 16'h0101, "port 0 drained and stopped after a copy");

    // closed until enabled
    refused_read = read(0, 6'd2, LINE_Y, 4, 4);
    refused_write = write(0, 6'd3, LINE_X, 4, 4);
    step(300);
    if (refused_read.accepted || refused_write.accepted) board.fail("disabled and drained port 0 took an address");
    masters[0].forbid_address = 1'b0;
    ring_write(TOP, PORT_ENABLE, 16'h00ff);
    update(TOP);
    wait_done(refused_read, 2000, "read held while port 0 was disabled");
    wait_done(refused_write, 2000, "write held while port 0 was disabled");
  endtask

  // QOS

  task automatic test_qos();
    Burst victim;
    Burst held[$];
    Burst passed[$];
    int bound;
    int base[PORTS];
    int total;
    string counts;

    // video entry behind younger row hits
    queue_write(6, PORT_TYPE, 16'd1);
    queue_write(6, READ_TIMEOUT, 16'd4);
    ring_flush();
    update(6);
    feed_ports = 8'hdf;
    feed_banks = 16'hff00;
    feed_write_percent = 0;
    feed_depth = 4;
    feeding = 1'b1;
    step(200);
    starve(5, at(7, 3, 0), at(9, 3, 0), 400, victim);
    // Once urgent, the port wins every slot, so the two commands picked ahead and the entry itself take three.
    bound = 16 * 4 + 20 + 12 + 3 * 4 + 16;
    $display("qos: video read behind row hits issued %0d cycles after its AR, bound %0d", victim.latency, bound);
    if (victim.latency > bound) board.fail($sformatf("expired video read waited %0d cycles, bound %0d", victim.latency, bound));
    feeding = 1'b0;
    wait_quiet(4000, "video case");
    queue_write(6, PORT_TYPE, 16'd2);
    ring_flush();
    update(6);

    // row hits against an older request of another ID on a low-latency port
    queue_write(1, PORT_TYPE, 16'd0);
    queue_write(1, AGE_LIMIT, 16'd8);
    ring_flush();
    update(1);
    feed_ports = 8'hfe;
    feeding = 1'b1;
    step(200);
    starve(0, LINE_X, LINE_Y, 2000, victim);
    // An overdue entry raises no urgency, so each of the three commands waits a round-robin turn of eight ports.
    bound = 16 * 8 + 20 + 12 + 3 * 4 * 8;
    $display("qos: read behind row hits issued %0d cycles after its AR, bound %0d", victim.latency, bound);
    if (victim.latency > bound) board.fail($sformatf("overdue read waited %0d cycles, bound %0d", victim.latency, bound));
    feeding = 1'b0;
    feed_banks = 16'hffff;
    wait_quiet(4000, "age limit case");

    // read throttling alone, on ports that only read or only write
    queue_write(TOP, THROTTLE_ENABLE, 16'h0051);
    ring_flush();
    update(TOP);
    dram.force_free_rd = 8;
    dram.force_free_wr = 64;
    for (int index = 0; index < 4; index++) begin
      held.push_back(read(6, 6'd1, at(70, index, 0), 4, 4));
      passed.push_back(write(4, 6'd2, at(70, index, 1), 4, 4));
      passed.push_back(read(0, 6'd1, at(70, index, 2), 4, 4));
      passed.push_back(write(0, 6'd2, at(70, index, 3), 4, 4));
      passed.push_back(read(7, 6'd1, at(70, index, 4), 4, 4));
    end
    throttle_check(held, passed, "read throttling");
    dram.force_free_rd = -1;
    wait_quiet(2000, "reads released");

    // write throttling alone
    dram.force_free_rd = 64;
    dram.force_free_wr = 8;
    for (int index = 0; index < 4; index++) begin
      held.push_back(write(4, 6'd2, at(71, index, 1), 4, 4));
      held.push_back(write(0, 6'd2, at(71, index, 3), 4, 4));
      passed.push_back(read(6, 6'd1, at(71, index, 0), 4, 4));
      passed.push_back(write(7, 6'd2, at(71, index, 4), 4, 4));
    end
    throttle_check(held, passed, "write throttling");
    dram.force_free_wr = -1;
    wait_quiet(2000, "writes released");

    // thresholds of 64 against 64 and 63 free entries
    queue_write(TOP, THRESHOLD, 16'h4040);
    ring_flush();
    update(TOP);
    dram.force_free_rd = 64;
    dram.force_free_wr = 64;
    for (int index = 0; index < 4; index++) begin
      passed.push_back(read(6, 6'd1, at(72, index, 0), 4, 4));
      passed.push_back(write(4, 6'd2, at(72, index, 1), 4, 4));
    end
    throttle_check(held, passed, "64 free entries");
    dram.force_free_rd = 63;
    dram.force_free_wr = 63;
    for (int index = 0; index < 4; index++) begin
      held.push_back(read(6, 6'd1, at(73, index, 0), 4, 4));
      held.push_back(write(4, 6'd2, at(73, index, 1), 4, 4));
    end
    throttle_check(held, passed, "63 free entries");
    dram.force_free_rd = 64;
    dram.force_free_wr = 64;
    wait_quiet(2000, "threshold case");
    dram.force_free_rd = -1;
    dram.force_free_wr = -1;
    queue_write(TOP, THROTTLE_ENABLE, 16'h0000);
    queue_write(TOP, THRESHOLD, 16'h1010);
    ring_flush();
    update(TOP);

    // one port alone streaming sequential lines
    board.keep_log = 1'b1;
    board.issue_log.delete();
    void'(read(3, 6'd0, at(200, 0, 0), 256, 4));
    void'(read(3, 6'd1, at(200, 2, 0), 256, 4));
    wait_quiet(3000, "sequential stream");
    board.keep_log = 1'b0;
    if (board.issue_log.size() != 128) begin
      board.fail($sformatf("sequential stream gave %0d commands, expected 128", board.issue_log.size()));
    end else begin
      longint span;
      span = board.issue_log[104].issue_cycle - board.issue_log[8].issue_cycle;
      $display("qos: one port alone, 96 sequential lines in %0d cycles", span);
      if (span > 96 * 4 + 4) board.fail($sformatf("one port alone took %0d cycles for 96 lines, expected one every 4", span));
    end
    consecutive_grants();

    credit_share();
    credit_rate();

    // slot table reservation
    begin
      for (int slot = 0; slot < 64; slot++) if (slot % 4 < 2) queue_write(TOP, SLOT + 8'(slot), 16'h000f);
      ring_flush();
      update(TOP);
      count_grants(30, 400, 1600, base, total, counts);
      $display("qos: grants of ports 0 to 7 with port 7 reserved in two of every four slots:%s", counts);
      if (base[7] * 100 < total * 45) board.fail($sformatf("port 7 got %0d of %0d grants with half the slots", base[7], total));
      for (int port = 0; port < 7; port++)
        if (base[port] == 0) board.fail($sformatf("port %0d got no grant beside the reservations", port));
      feeding = 1'b0;
      wait_quiet(4000, "slot table case");
      for (int slot = 0; slot < 64; slot++) if (slot % 4 < 2) queue_write(TOP, SLOT + 8'(slot), 16'h0000);
      ring_flush();
      update(TOP);
    end
  endtask

  // CONSECUTIVE GRANTS
  // Eight commands at one every four cycles span exactly 28 cycles.
  task automatic consecutive_grants();
    Burst reads[$];
    int base;
    longint first_issue;
    longint last_issue;
    base = board.commands[0];
    for (int index = 0; index < 8; index++) reads.push_back(read(0, 6'd0, LINE_X + 32'(64 * index), 4, 4));
    foreach (reads[index]) wait_done(reads[index], 1000, "eight reads of one port");
    step(40);
    if (board.commands[0] - base != 8)
      board.fail($sformatf("eight reads of port 0 gave %0d commands", board.commands[0] - base));
    first_issue = reads[0].segments[0].issue_cycle;
    last_issue = first_issue;
    foreach (reads[index]) begin
      Segment segment;
      segment = reads[index].segments[0];
      if (segment.issue_cycle < first_issue) first_issue = segment.issue_cycle;
      if (segment.issue_cycle > last_issue) last_issue = segment.issue_cycle;
      for (int other = 0; other < index; other++)
        if (reads[other].segments[0].tag == segment.tag)
          board.fail($sformatf("reads %0d and %0d of port 0 share tag %h", other, index, segment.tag));
    end
    $display("qos: eight reads of one port issued over %0d cycles", last_issue - first_issue);
    if (last_issue - first_issue > 28)
      board.fail($sformatf("eight reads of one port alone took %0d cycles, expected one every 4", last_issue - first_issue));
  endtask

  // GRANT COUNTS
  // Every port's CREDIT_PERIOD and CREDIT_MAX, then an update of every node.
  task automatic set_credits(input bit [15:0] period[PORTS], input bit [15:0] depth[PORTS]);
    for (int port = 0; port < PORTS; port++) begin
      queue_write(port + 1, CREDIT_PERIOD, period[port]);
      queue_write(port + 1, CREDIT_MAX, depth[port]);
    end
    ring_flush();
    update_nodes('{1, 2, 3, 4, 5, 6, 7, 8});
  endtask

  task automatic default_credits();
    bit [15:0] period[PORTS];
    bit [15:0] depth[PORTS];
    period = '{default: 16'd32};
    depth = '{default: 16'd8};
    set_credits(period, depth);
  endtask

  // Feeds bursts on every port, settle cycles for the queues to fill, then
  // counts each port's commands over window cycles; the feed goes on.
  task automatic count_grants(input int write_percent, input int settle, input int window,
                              output int grants[PORTS], output int total, output string counts);
    feed_ports = 8'hff;
    feed_write_percent = write_percent;
    feed_depth = 6;
    feeding = 1'b1;
    step(settle);
    foreach (grants[port]) grants[port] = board.commands[port];
    step(window);
    total = 0;
    foreach (grants[port]) begin
      grants[port] = board.commands[port] - grants[port];
      total += grants[port];
    end
    counts = "";
    foreach (grants[port]) counts = {counts, $sformatf(" %0d", grants[port])};
  endtask

  // CREDIT SHARE
  task automatic credit_share();
    bit [15:0] period[PORTS];
    bit [15:0] depth[PORTS];
    int base[PORTS];
    int total;
    string counts;
    for (int port = 0; port < PORTS; port++) begin
      period[port] = (port % 4 == 0) ? 16'd4 : 16'd4095;
      depth[port] = (port % 4 == 0) ? 16'd15 : 16'd1;
    end
    set_credits(period, depth);
    count_grants(0, 200, 800, base, total, counts);
    $display("qos: grants of ports 0 to 7 with credit for ports 0 and 4 only:%s", counts);
    for (int port = 0; port < PORTS; port++) begin
      if (port % 4 == 0 && base[port] * 100 < total * 40)
        board.fail($sformatf("credited port %0d got %0d of %0d grants", port, base[port], total));
      if (port % 4 != 0 && base[port] * 100 > total * 5)
        board.fail($sformatf("port %0d with an empty bucket got %0d of %0d grants", port, base[port], total));
    end
    feeding = 1'b0;
    wait_quiet(4000, "credit case");
    default_credits();
  endtask

  // CREDIT RATE
  // Port 0's bucket gains one token every CREDIT_PERIOD cycles up to
  // CREDIT_MAX and loses one at every grant of the port (interface note,
  // Arbitration). With every port saturated and no other port holding more
  // than one token, each gain is spent on a credited grant at the next
  // boundary, and the other grants go round-robin, whose pointer moves past
  // port 0 after each of its credited grants. So over W cycles port 0 takes
  // at least W / CREDIT_PERIOD - 1 grants and at most CREDIT_MAX +
  // W / CREDIT_PERIOD + 1 credited grants plus one round-robin grant in
  // every eight, plus one.
  task automatic credit_rate();
    localparam int PERIOD = 32;
    localparam int DEPTH = 4;
    localparam int WINDOW = 2048;
    bit [15:0] period[PORTS];
    bit [15:0] depth[PORTS];
    int base[PORTS];
    int total;
    int gains;
    int lower;
    int upper;
    string counts;
    period = '{default: 16'd4095};
    depth = '{default: 16'd1};
    period[0] = 16'(PERIOD);
    depth[0] = 16'(DEPTH);
    set_credits(period, depth);
    count_grants(0, 200, WINDOW, base, total, counts);
    gains = WINDOW / PERIOD;
    lower = gains - 1;
    upper = DEPTH + gains + 1 + total / 8 + 1;
    $display("qos: grants of ports 0 to 7 over %0d cycles, port 0 gaining a token every %0d cycles up to %0d:%s (port 0 bounds %0d to %0d)",
             WINDOW, PERIOD, DEPTH, counts, lower, upper);
    if (total * 100 < (WINDOW / 4) * 95)
      board.fail($sformatf("credit rate case: %0d grants in %0d cycles, the channel was not saturated", total, WINDOW));
    if (base[0] < lower || base[0] > upper)
      board.fail($sformatf("port 0 gaining %0d tokens got %0d of %0d grants, expected %0d to %0d", gains, base[0], total, lower, upper));
    feeding = 1'b0;
    wait_quiet(4000, "credit rate case");
    default_credits();
  endtask

  // A stream of row hits of ID 1 is picked ahead of an older read of ID 2 to a closed row.
  task automatic starve(input int port, input bit [31:0] open_line, input bit [31:0] closed_line, input int cycles,
                        output Burst victim);
    for (int index = 0; index < 3; index++) void'(read(port, 6'd1, open_line + 32'(index * 64), 4, 4));
    victim = read(port, 6'd2, closed_line, 4, 4);
    for (int count = 0; count < cycles; count++) begin
      @(posedge clk);
      if (masters[port].ar_queue.size() < 4) void'(read(port, 6'd1, open_line + 32'(stimulus.range(0, 31) * 64), 4, 4));
    end
    if (!victim.done) board.fail($sformatf("port %0d read of ID 2 not returned while the row hits of ID 1 went on", port));
    wait_done(victim, 2000, "read behind row hits");
  endtask

  // Held bursts must not reach DRAM while the passed ones complete.
  task automatic throttle_check(ref Burst held[$], ref Burst passed[$], input string what);
    for (int count = 0; count < 600; count++) @(posedge clk);
    foreach (passed[index])
      if (!passed[index].done) board.fail($sformatf("%s: %s was held", what, passed[index].describe()));
    foreach (held[index])
      if (held[index].segments[0].issued) board.fail($sformatf("%s: %s was not held", what, held[index].describe()));
    passed.delete();
    held.delete();
  endtask

  // DEADLOCK

  task automatic test_deadlock();
    Burst copies[$];
    Burst parked[$];
    Burst reads[$];

    // copies of the model check cases on port 0
    copy_onto_own_line();
    copy_read_next_cycle();
    copy_behind_waiting_writes();

    // DMA copies holding W data until their source read returns
    for (int index = 0; index < 8; index++) begin
      Burst source;
      Burst target;
      target = write(4, 6'd3, at(81, index, 0), 4, 4);
      source = read(4, 6'd2, at(80, index, 0), 4, 4);
      target.w_after = source;
      copies.push_back(target);
    end
    foreach (copies[index]) wait_done(copies[index], 3000, "DMA copy");

    // writes without data fill the queue while reads pass
    for (int index = 0; index < 64; index++) begin
      Burst parked_write;
      parked_write = write(4, 6'(index % 8), at(82, index % 16, index / 16), 4, 4);
      parked_write.w_pause = 0;
      parked.push_back(parked_write);
    end
    step(400);
    for (int index = 0; index < 24; index++) reads.push_back(read(4, 6'(8 + index % 4), at(83, index % 16, index), 4, 4));
    foreach (reads[index]) wait_done(reads[index], 2000, "read beside writes without data");
    foreach (parked[index]) parked[index].w_release = 1'b1;
    wait_quiet(6000, "writes once their data comes");

    // every queue entry in use, two ports at a time
    queue_write(TOP, THROTTLE_ENABLE, 16'h00ff);
    ring_flush();
    update(TOP);
    for (int pair = 0; pair < 4; pair++) fill_queue(pair, 7 - pair);
    queue_write(TOP, THROTTLE_ENABLE, 16'h0000);
    ring_flush();
    update(TOP);
  endtask

  // COPY ONTO ITS OWN LINE
  // The W data follows rlast, so only the line as it was before the write exists when the read is served.
  task automatic copy_onto_own_line();
    Burst target;
    Burst source;
    Burst same_port;
    Burst other_port;
    bit [511:0] old_value;
    bit [511:0] new_value;
    old_value = board.line_value(line_of(LINE_X));
    target = write(0, 6'd1, LINE_X, 4, 4);
    source = new(0, 1'b0, 6'd0, LINE_X, 4, 4, 2'd1);
    target.w_after = source;
    while (!target.accepted) @(posedge clk);
    step(4);
    masters[0].ar_queue.push_back(source);
    wait_done(source, 1000, "read of a copy onto its own line");
    wait_done(target, 1000, "write of a copy onto its own line");
    if (source.done && read_value(source) != old_value)
      board.fail("copy onto its own line: the read did not return the line as it was before the write");

    // new data after B
    new_value = overlay(old_value, line_of(LINE_X), target);
    same_port = read(0, 6'd2, LINE_X, 4, 4);
    other_port = read(1, 6'd2, LINE_X, 4, 4);
    wait_done(same_port, 1000, "read of port 0 after a copy onto its line");
    wait_done(other_port, 1000, "read of port 1 after a copy onto its line");
    if (same_port.done && read_value(same_port) != new_value) board.fail("port 0 read after the B of a copy returned old data");
    if (other_port.done && read_value(other_port) != new_value) board.fail("port 1 read after the B of a copy returned old data");
  endtask

  // COPY WITH ITS READ IN THE NEXT CYCLE
  task automatic copy_read_next_cycle();
    Burst target;
    Burst source;
    target = write(0, 6'd1, LINE_X, 4, 4);
    source = new(0, 1'b0, 6'd0, LINE_Y, 4, 4, 2'd1);
    target.w_after = source;
    while (!target.accepted) @(posedge clk);
    masters[0].ar_queue.push_back(source);
    wait_done(source, 1000, "read of a copy whose write came a cycle before");
    wait_done(target, 1000, "write of a copy picked before its data");
  endtask

  // COPY BEHIND WRITES WITHOUT DATA
  // The held copy and the bursts behind it ask for five lines more than the write share. The port may
  // stop taking AW before the share is full, since its splitter also waits for room to merge W data, so
  // the case sends AW until the port refuses them and then presents the AR.
  task automatic copy_behind_waiting_writes();
    Burst target;
    Burst source;
    Burst bursts[$];
    Burst single[$];
    int taken;
    int lines;
    int still;
    target = write(0, 6'd1, LINE_X, 4, 4);
    source = new(0, 1'b0, 6'd0, LINE_Y, 4, 4, 2'd1);
    target.w_after = source;
    bursts.push_back(target);
    for (int index = 0; index < 7; index++) bursts.push_back(write(0, 6'd1, LINE_X + 32'(64 * (1 + 4 * index)), 16, 4));

    // until the port stops taking AW
    taken = 0;
    still = 0;
    while (still < 64) begin
      int count;
      @(posedge clk);
      count = 0;
      foreach (bursts[index]) if (bursts[index].accepted) count++;
      still = (count == taken) ? still + 1 : 0;
      taken = count;
    end
    lines = 0;
    foreach (bursts[index]) if (bursts[index].accepted) lines += bursts[index].segments.size();
    $display("deadlock: port 0 took %0d of %0d write bursts (%0d lines) with the copy's W data held", taken,
             bursts.size(), lines);

    // read past the waiting writes
    masters[0].ar_queue.push_back(source);
    single.push_back(source);
    wait_accepted(single, 200, "AR of a copy behind write bursts waiting for room");
    wait_done(source, 1000, "read of a copy behind writes without data");
    foreach (bursts[index]) wait_done(bursts[index], 3000, "writes once the copy's read returned");
  endtask

  // QUEUE FILL
  // Each write crosses from an even bank into the next rather than taking two lines of one row, so
  // that its second line never becomes a row hit and all lines leave oldest first.
  localparam int FILL_READS = QUEUE_DEPTH - WRITE_ENTRIES;
  localparam int FILL_WRITES = WRITE_ENTRIES / 2;

  task automatic fill_queue(input int port_a, input int port_b);
    Burst bursts[$];
    Segment reads[PORTS][$];
    Segment writes[PORTS][$];
    int ports[2];
    int waited;
    bit filled;
    ports = '{port_a, port_b};
    hold_grants(1'b1);

    // fill
    foreach (ports[index]) begin
      int port;
      port = ports[index];
      for (int line = 0; line < FILL_READS; line++) begin
        Burst burst;
        burst = read(port, 6'(line % 4), at(3000 + 64 * port + line, line % 16, port), 4, 4);
        bursts.push_back(burst);
        reads[port].push_back(burst.segments[0]);
      end
      for (int pair = 0; pair < FILL_WRITES; pair++) begin
        Burst burst;
        burst = write(port, 6'(pair % 4), at(3032 + 64 * port + pair, 2 * (pair % 8), 31), 8, 4);
        bursts.push_back(burst);
        writes[port].push_back(burst.segments[0]);
        writes[port].push_back(burst.segments[1]);
      end
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      filled = 1'b1;
      foreach (bursts[index]) if (!bursts[index].accepted || (bursts[index].write && bursts[index].w_sent < 8)) filled = 1'b0;
    end while (!filled && waited < 600);

    // capacity
    foreach (ports[index]) begin
      int taken;
      int complete;
      taken = 0;
      complete = 0;
      foreach (bursts[burst])
        if (bursts[burst].port == ports[index]) begin
          if (!bursts[burst].write && bursts[burst].accepted) taken++;
          if (bursts[burst].write && bursts[burst].w_sent == 8) complete++;
        end
      if (taken != FILL_READS || complete != FILL_WRITES)
        board.fail($sformatf("port %0d took %0d of %0d reads and the data of %0d of %0d writes while grants were held",
                             ports[index], taken, FILL_READS, complete, FILL_WRITES));
    end
    step(24);

    // drain oldest first
    hold_grants(1'b0);
    foreach (bursts[index]) wait_done(bursts[index], 3000, "full queue");
    foreach (ports[index]) begin
      check_issue_order(reads[ports[index]], $sformatf("reads of a full queue, port %0d", ports[index]));
      check_issue_order(writes[ports[index]], $sformatf("writes of a full queue, port %0d", ports[index]));
    end
  endtask

  // STALE READS
  localparam int STALE_PORT = 2;
  localparam bit [31:0] STALE_LINE = 32'h07d0_19c0;   // bank 3, row 4000

  function automatic bit [511:0] returned_line(Burst burst, int part);
    return {burst.rdata[4*part + 3], burst.rdata[4*part + 2], burst.rdata[4*part + 1], burst.rdata[4*part]};
  endfunction

  task automatic wait_written(input Burst bursts[$], input int limit, input string what);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all = 1'b1;
      foreach (bursts[index]) if (!bursts[index].accepted || bursts[index].w_sent < bursts[index].length) all = 1'b0;
    end while (!all && waited < limit);
    foreach (bursts[index])
      if (!bursts[index].accepted || bursts[index].w_sent < bursts[index].length)
        board.fail($sformatf("%s: %s has %0d W beats taken after %0d cycles", what, bursts[index].describe(),
                             bursts[index].w_sent, limit));
  endtask

  // Complete writes of two lines and of one line, to lines of their own, fill the port's write share or its
  // B entries while the command path is held.
  task automatic fill_writes(input int doubles, input int singles, input int row, input string what);
    Burst fill[$];
    hold_reads_ahead(7, 0, row);
    for (int index = 0; index < doubles + singles; index++)
      fill.push_back(write(STALE_PORT, 6'(index % 4), at(row + 1 + index, index % 16, 0), (index < doubles) ? 8 : 4, 4));
    wait_written(fill, 800, what);
    step(8);
  endtask

  task automatic test_order_w();
    read_behind_waiting_write("one beat behind 16 B entries", 0, 16, STALE_LINE, 1, 1, 4100);
    read_behind_waiting_write("one beat behind the write share", 12, 0, STALE_LINE + 32'h80, 1, 1, 4200);
    read_behind_waiting_write("two beats behind 16 B entries", 0, 16, STALE_LINE + 32'hc0, 2, 1, 4300);
    read_behind_waiting_write("two beats behind the write share", 12, 0, STALE_LINE + 32'h100, 2, 1, 4400);
    read_behind_waiting_write("three beats over two lines, 23 writes queued", 11, 1, STALE_LINE + 32'h3d, 3, 2, 4500);

    // read split as its line's write is queued
    queue_write(STALE_PORT + 1, PORT_TYPE, 16'd1);
    queue_write(STALE_PORT + 1, READ_TIMEOUT, 16'd1);
    queue_write(STALE_PORT + 1, WRITE_TIMEOUT, 16'd255);
    ring_flush();
    update(STALE_PORT + 1);
    for (int offset = 40; offset >= 0; offset--) read_as_write_queued(offset, 4600 + 16 * offset);
    queue_write(STALE_PORT + 1, PORT_TYPE, 16'd2);
    queue_write(STALE_PORT + 1, READ_TIMEOUT, 16'd16);
    queue_write(STALE_PORT + 1, WRITE_TIMEOUT, 16'd16);
    ring_flush();
    update(STALE_PORT + 1);
  endtask

  function automatic bit complete_before(Burst written, Burst reader);
    return written.w_sent == written.length && written.w_last_cycle < reader.accept_cycle;
  endfunction

  // The write's line waits to be split, and the master offers its W beats at once. The read of its lines
  // comes 100 cycles later and must return them with the write if its W beats were all taken by then.
  task automatic read_behind_waiting_write(input string what, input int doubles, input int singles, input bit [31:0] target,
                                           input int beats, input int read_lines, input int row);
    Burst written;
    Burst reader;
    Burst single[$];
    bit [511:0] original[$];
    fill_writes(doubles, singles, row, what);
    for (int part = 0; part < read_lines; part++) original.push_back(board.line_value(line_of(target) + line_t'(part)));
    written = write(STALE_PORT, 6'd5, target, beats, 4);
    single.push_back(written);
    wait_accepted(single, 200, what);
    step(100 + beats);
    reader = read(STALE_PORT, 6'd6, {line_of(target), 6'd0}, 4 * read_lines, 4);
    single.delete();
    single.push_back(reader);
    wait_accepted(single, 200, what);
    step(40);
    dram.cmd_stall = 1'b0;
    wait_done(reader, 2000, what);
    wait_done(written, 2000, what);
    wait_quiet(3000, what);
    $display("order_w: %s: write AW %0d, wlast %0d, read AR %0d", what, written.accept_cycle, written.w_last_cycle,
             reader.accept_cycle);
    if (!complete_before(written, reader)) $display("order_w: %s: W held back past the AR, no order owed", what);
    for (int part = 0; part < read_lines; part++) begin
      line_t line;
      bit [511:0] expected;
      line = line_of(target) + line_t'(part);
      expected = overlay(original[part], line, written);
      $display("order_w: %s: line %h write issued %0d, read issued %0d", what, line,
               written.segments[written.segments.size() - read_lines + part].issue_cycle, reader.segments[part].issue_cycle);
      if (reader.done && complete_before(written, reader) && returned_line(reader, part) != expected)
        board.fail($sformatf("%s: read of line %h taken %0d cycles after wlast returned the line without the write", what,
                             line, reader.accept_cycle - written.w_last_cycle));
      if (reader.done && returned_line(reader, part) != expected && returned_line(reader, part) != original[part])
        board.fail($sformatf("%s: read of line %h returned neither the old nor the new data", what, line));
    end
  endtask

  // A complete write of the line fills the write share, and a one-beat write of the line waits behind it.
  // The read's AR follows the release of the command channel by the given offset, which moves its split
  // across the cycles in which the waiting write is queued and takes its data. Reads of the port turn
  // urgent after one unit and writes never do, so a read that is not held behind both writes passes them.
  task automatic read_as_write_queued(input int offset, input int row);
    string what;
    bit [31:0] target;
    bit [511:0] original;
    Burst older;
    Burst written;
    Burst reader;
    Burst single[$];
    what = $sformatf("read %0d cycles after the release", offset);
    target = at(row, 5, 3);
    original = board.line_value(line_of(target));
    fill_writes(11, 1, row, what);
    older = write(STALE_PORT, 6'd4, target, 4, 4);
    single.push_back(older);
    wait_written(single, 200, what);
    written = write(STALE_PORT, 6'd5, target, 1, 4);
    single.delete();
    single.push_back(written);
    wait_accepted(single, 200, what);
    step(100);
    reader = new(STALE_PORT, 1'b0, 6'd6, target, 4, 4, 2'd1);
    reader.not_before = masters[STALE_PORT].cycle + longint'(offset);
    masters[STALE_PORT].ar_queue.push_back(reader);
    dram.cmd_stall = 1'b0;
    wait_done(reader, 2000, what);
    wait_done(written, 2000, what);
    wait_quiet(3000, what);
    $display("order_w: %s: writes issued %0d and %0d, wlast %0d, read AR %0d issued %0d", what, older.segments[0].issue_cycle,
             written.segments[0].issue_cycle, written.w_last_cycle, reader.accept_cycle, reader.segments[0].issue_cycle);
    if (reader.done && complete_before(written, reader) &&
        read_value(reader) != overlay(overlay(original, line_of(target), older), line_of(target), written))
      board.fail($sformatf("%s: read taken after the last W beat of two writes of its line returned older data", what));
  endtask

  // A read waits for a read slot while two complete writes of its line are queued. A third write of the line,
  // whose AW follows the AR and whose W data waits for the read, is queued first.
  task automatic test_order_slot();
    Burst slow[$];
    Burst first;
    Burst second;
    Burst third;
    Burst reader;
    Burst single[$];
    bit [511:0] original;
    bit [511:0] expected;
    int waited;
    bit issued;

    // every read slot held by slow reads
    dram.latency_min = 400;
    dram.latency_max = 400;
    for (int index = 0; index < 8; index++) slow.push_back(read(STALE_PORT, 6'(index % 4), at(4700 + index, index, 0), 16, 4));
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      issued = 1'b1;
      foreach (slow[index]) foreach (slow[index].segments[part]) if (!slow[index].segments[part].issued) issued = 1'b0;
    end while (!issued && waited < 1000);
    if (!issued) board.fail("slow reads not all issued");
    dram.latency_min = 12;
    dram.latency_max = 20;
    hold_reads_ahead(7, 0, 4710);

    // two complete writes, the read and a write without data
    original = board.line_value(line_of(STALE_LINE));
    first = write(STALE_PORT, 6'd1, STALE_LINE, 4, 4);
    second = write(STALE_PORT, 6'd2, STALE_LINE, 4, 4);
    single.push_back(first);
    single.push_back(second);
    wait_written(single, 200, "writes ahead of a read waiting for a slot");
    step(8);
    reader = read(STALE_PORT, 6'd4, STALE_LINE, 4, 4);
    single.delete();
    single.push_back(reader);
    wait_accepted(single, 200, "read waiting for a slot");
    third = write(STALE_PORT, 6'd3, STALE_LINE, 4, 4);
    third.w_after = reader;
    single.delete();
    single.push_back(third);
    wait_accepted(single, 200, "write whose data waits for the read");

    // slots freed, then grants
    wait_done(slow[0], 1000, "slow read");
    step(40);
    dram.cmd_stall = 1'b0;
    wait_done(reader, 2000, "read that waited for a slot");
    wait_done(third, 2000, "write whose data waited for the read");
    wait_quiet(3000, "read that waited for a slot");
    $display("order_slot: AW %0d, %0d and %0d, read AR %0d after wlast %0d of the second write", first.accept_cycle,
             second.accept_cycle, third.accept_cycle, reader.accept_cycle, second.w_last_cycle);
    $display("order_slot: writes issued %0d, %0d and %0d, read issued %0d", first.segments[0].issue_cycle,
             second.segments[0].issue_cycle, third.segments[0].issue_cycle, reader.segments[0].issue_cycle);
    expected = overlay(overlay(original, line_of(STALE_LINE), first), line_of(STALE_LINE), second);
    if (reader.done && read_value(reader) != expected && read_value(reader) != overlay(expected, line_of(STALE_LINE), third))
      board.fail("a read that waited for a slot returned its line without the second write, whose last W beat came before its AR");
  endtask

  // IDLE COUNT UNDER STATUS POLLING
  // Polls that start this long into the idle spell must find every port stopped.
  localparam int POLL_GATE = 3000;
  localparam int POLL_BOUND = POLL_GATE + 300;

  task automatic test_idle_poll();
    longint start;
    ring_write(TOP, IDLE_GATE, 16'(POLL_GATE));
    update(TOP);
    start = board.cycle;
    for (int poll = 1; poll <= 10; poll++) begin
      bit [15:0] status;
      longint sent;
      while (board.cycle < start + longint'(1500 * poll)) @(posedge clk);
      sent = board.cycle - start;
      update(TOP);
      ring_read(TOP, PORT_STATUS, status);
      $display("idle_poll: update %0d cycles into the idle spell, PORT_STATUS %h", sent, status);
      if (sent >= longint'(POLL_BOUND) && status != 16'h00ff)
        board.fail($sformatf("PORT_STATUS %h at an update %0d cycles into the idle spell, IDLE_GATE %0d, expected 00ff", status,
                             sent, POLL_GATE));
    end
  endtask

  // RANDOM

  task automatic test_random();
    for (int port = 0; port < PORTS; port++) begin
      queue_write(port + 1, PORT_TYPE, 16'(stimulus.range(0, 2)));
      queue_write(port + 1, READ_TIMEOUT, 16'(stimulus.range(1, 8)));
      queue_write(port + 1, WRITE_TIMEOUT, 16'(stimulus.range(1, 8)));
      queue_write(port + 1, AGE_LIMIT, 16'(stimulus.range(4, 16)));
      queue_write(port + 1, CREDIT_PERIOD, 16'(stimulus.range(8, 64)));
      queue_write(port + 1, CREDIT_MAX, 16'(stimulus.range(1, 15)));
      masters[port].gap_percent = stimulus.range(0, 30);
      masters[port].w_gap_percent = stimulus.range(0, 30);
      masters[port].rready_percent = stimulus.range(60, 100);
      masters[port].bready_percent = stimulus.range(60, 100);
    end
    for (int slot = 0; slot < 64; slot += 8) queue_write(TOP, SLOT + 8'(slot), 16'h8 | 16'(stimulus.range(0, 7)));
    queue_write(TOP, IDLE_GATE, 16'(stimulus.percent(50) ? 12 : 0));
    ring_flush();
    update_nodes('{TOP, 1, 2, 3, 4, 5, 6, 7, 8});
    dram.reorder = 1'b1;
    dram.latency_min = 4;
    dram.latency_max = 60;
    dram.rd_gap_percent = 20;
    feed_narrow = 1'b1;
    feed_rows = 2;
    feed_row_base = 30;
    feed_banks = 16'h0303;
    feed_ids = 8;
    feed_depth = 5;
    feeding = 1'b1;
    for (int count = 0; count < 8000; count++) begin
      @(posedge clk);
      if (count % 64 == 0) begin
        dram.cmd_stall = stimulus.percent(25);
        dram.wd_stall = stimulus.percent(25);
      end
    end
    dram.cmd_stall = 1'b0;
    dram.wd_stall = 1'b0;
    feeding = 1'b0;
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    create(seed);
    stimulus = new(64'(seed) * 64'd7919 + 64'd17);
    ring_defaults();
    for (int node = 0; node < 9; node++) shadows_from_ring(node);
    case (test_name)
      "workload", "latency", "deadlock": watchdog_cycles = 40000;
      default: watchdog_cycles = 80000;
    endcase
    $display("run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    // power-on reset of both domains
    repeat (4) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_ready(8'hff, 2000);
    wait_handshakes();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mbist": test_mbist();
      "mbist_defect": test_mbist_defect();
      "idle": begin
        test_idle_poll();
        test_idle();
      end
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "backpressure": begin
        test_backpressure();
        test_ready_patterns();
      end
      "ready_patterns": test_ready_patterns();
      "ordering": begin
        test_order_w();
        test_order_slot();
        test_ordering();
      end
      "disable": test_disable();
      "qos": test_qos();
      "deadlock": test_deadlock();
      "random": test_random();
      default: board.fail($sformatf("no run named '%s'", test_name));
    endcase
    finish_run(1'b1);
  end

endmodule
