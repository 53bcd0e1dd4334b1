// Port partition: one AXI4 slave port, its command queue and buffers, and its ring node.
module mcfe_port #(
  parameter int CQ_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // AXI SLAVE
  input  logic [5:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [5:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // REQUEST AND GRANT
  output logic         req_valid,
  output logic         req_write,
  output logic [1:0]   req_class,
  output logic         req_urgent,
  output logic         req_credit,
  output logic [3:0]   req_bank,
  output logic [16:0]  req_row,
  output logic [4:0]   req_col,
  output logic [4:0]   req_slot,
  input  logic         gnt_valid,
  input  logic         gnt_pull,

  // WRITE AND READ DATA
  output logic         wd_valid,
  output logic [127:0] wd_data,
  output logic [15:0]  wd_mask,
  output logic         wd_last,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [4:0]   rd_slot,
  input  logic         rd_last,

  // OPEN ROW
  input  logic         orow_valid,
  input  logic [3:0]   orow_bank,
  input  logic [16:0]  orow_row,

  // BIST
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_clear,

  // POWER CONTROL
  input  logic         port_enable,
  input  logic         sleep_req,
  output logic         sleep_ack,
  output logic         port_idle,
  output logic         bist_fail,
  output logic         clk_req,

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // INPUT REGISTERS
  logic         core_rst_n;
  logic         grant;
  logic         pull;
  logic         read_valid;
  logic [127:0] read_data;
  logic [4:0]   read_slot;
  logic         read_last;
  logic         open_valid;
  logic [3:0]   open_bank;
  logic [16:0]  open_row;
  logic         enabled;
  logic         sleep_request;
  logic         sleep_request_delayed;

  // CONFIGURATION
  logic         loaded;
  logic         loaded_delayed;      // the bucket fills from the first loaded CREDIT_MAX
  logic [1:0]   port_type;
  logic [7:0]   read_timeout;
  logic [7:0]   write_timeout;
  logic [7:0]   age_limit;
  logic [11:0]  credit_period;
  logic [3:0]   credit_max;

  // BIST
  logic         bist_select;
  logic         queue_bist_read;
  logic         queue_bist_write;
  logic         buffer_bist_read;
  logic         buffer_bist_write;
  logic [6:0]   bist_address;
  logic [63:0]  bist_pattern;
  logic [5:0][63:0] macro_read_data;
  logic [5:0]   macro_fail;

  // AXI CHANNELS
  logic         clear;
  logic         address_allow;
  logic         read_allow;
  logic         write_allow;
  logic         ar_valid;
  logic [50:0]  ar_data;
  logic         ar_pop;
  logic         ar_empty;
  logic         aw_valid;
  logic [50:0]  aw_data;
  logic         aw_pop;
  logic         aw_empty;
  logic         w_valid;
  logic [143:0] w_data;
  logic         w_pop;
  logic         w_empty;
  logic [5:0]   w_bursts;            // accepted AW bursts whose last W beat is still to come
  logic [5:0]   w_bursts_next;
  logic         aw_push;
  logic         w_last_push;
  logic         w_push;
  logic         run_push;
  logic [11:0]  w_credit;            // beats of queued write runs still to come on W
  logic [11:0]  w_credit_added;
  logic [11:0]  w_credit_taken;
  logic         w_credit_left;       // a beat is still owed after this cycle
  logic         ar_push;
  logic [1:0]   ar_held;             // ARs in the AR buffer
  logic [1:0]   ar_held_next;
  logic [1:0]   aw_reads_ahead [2];  // ARs taken before each buffered AW, not yet split
  logic         aw_write_pointer;
  logic         aw_read_pointer;
  logic         aw_after_reads;

  // SPLITTER
  logic         read_slot_free;
  logic [4:0]   read_slot_index;
  logic         read_slot_take;
  logic         write_slot_free;
  logic [4:0]   write_slot_index;
  logic         write_slot_take;
  logic         merge_room;
  logic         burst_room;
  logic [3:0]   burst_index;
  logic         burst_open;
  logic         burst_run;
  logic         burst_close;
  logic [3:0]   run_burst;
  logic         split_valid;
  logic         split_write;
  logic [25:0]  split_line;
  logic [1:0]   split_class;
  logic [4:0]   split_slot;
  logic [3:0]   split_burst;
  logic [5:0]   split_offset;
  logic [5:0]   split_count;
  logic [2:0]   split_size;
  logic [2:0]   split_wrap;
  logic         split_last;
  logic [5:0]   split_id;
  logic         splitter_idle;

  // QUEUE
  logic         insert_hit;
  logic [5:0]   insert_index;
  logic [6:0]   entry_count;
  logic [6:0]   write_count;
  logic         complete_valid;
  logic [5:0]   complete_index;
  logic [3:0]   req_burst;

  // BUFFERS
  logic         line_left;
  logic [3:0]   line_left_burst;
  logic         write_buffer_empty;
  logic         read_buffer_empty;
  logic         bresp_empty;
  logic         idle;
  logic         readies;
  logic         readies_low;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant                 <= 1'b0;
      pull                  <= 1'b0;
      read_valid            <= 1'b0;
      read_last             <= 1'b0;
      open_valid            <= 1'b0;
      enabled               <= 1'b0;
      sleep_request         <= 1'b0;
      sleep_request_delayed <= 1'b0;
      loaded_delayed        <= 1'b0;
    end else begin
      grant                 <= gnt_valid;
      pull                  <= gnt_pull;
      read_valid            <= rd_valid;
      read_last             <= rd_last;
      open_valid            <= orow_valid;
      enabled               <= port_enable;
      sleep_request         <= sleep_req;
      sleep_request_delayed <= sleep_request;
      loaded_delayed        <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= rd_data;
    read_slot <= rd_slot;
    open_bank <= orow_bank;
    open_row  <= orow_row;
  end

  assign clear = ~core_rst_n | bist_select;

  // RING NODE
  mcfe_port_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_req        (clk_req),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .status_idle    (port_idle),
    .status_fail    (macro_fail),
    .loaded         (loaded),
    .port_type      (port_type),
    .read_timeout   (read_timeout),
    .write_timeout  (write_timeout),
    .age_limit      (age_limit),
    .credit_period  (credit_period),
    .credit_max     (credit_max)
  );

  // BIST COLLAR
  mcfe_bist_collar u_bist_collar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_checker      (bist_checker),
    .bist_clear        (bist_clear),
    .bist_select       (bist_select),
    .queue_bist_read   (queue_bist_read),
    .queue_bist_write  (queue_bist_write),
    .buffer_bist_read  (buffer_bist_read),
    .buffer_bist_write (buffer_bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .macro_read_data   (macro_read_data),
    .fail              (macro_fail)
  );

  // AXI ADDRESS AND WRITE DATA
  // AW and AR open only with the configuration loaded, the port enabled and no
  // sleep handshake. AR stays open after a disable for the bursts whose W data
  // is still to come: a copying master may hold its W data until a read of its
  // source returns.
  assign address_allow = core_rst_n & loaded & enabled & ~sleep_request & ~sleep_ack & ~bist_select;
  assign read_allow    = core_rst_n & loaded & (enabled | (w_bursts != 6'd0)) & ~sleep_request & ~sleep_ack & ~bist_select;
  assign aw_push       = axi_awvalid & axi_awready;
  assign w_push        = axi_wvalid & axi_wready;
  assign w_last_push   = w_push & axi_wlast;
  assign w_bursts_next = w_bursts + 6'(aw_push) - 6'(w_last_push);

  always_ff @(posedge clk) begin
    if (clear) begin
      w_bursts <= '0;
    end else begin
      w_bursts <= w_bursts_next;
    end
  end

  // W CREDIT
  // A W beat is taken only for a write run already in the command queue. The
  // credit counts the beats of queued runs that W has not yet delivered; runs
  // are queued in AW order and W beats come in AW order, so a beat taken
  // against the credit belongs to a queued run. A write that waits for queue
  // space, a write slot or a response entry therefore holds its W data back,
  // and a read whose AR comes after a write's last W beat finds that write in
  // the queue, its data complete. W ready is registered, so it may be high
  // next cycle only while a beat is still owed after this one: a run queued
  // now adds at least one, and a ready W channel holds one at most.
  assign run_push      = split_valid & split_write;
  assign w_credit_left = run_push | (w_credit > 12'd1) | ((w_credit == 12'd1) & ~w_push);
  assign write_allow   = core_rst_n & ~sleep_request & ~sleep_ack & w_credit_left;

  // The W handshake only selects between two sums, since it comes late from
  // the pins.
  assign w_credit_added = w_credit + (run_push ? 12'(split_count) + 12'd1 : 12'd0);
  assign w_credit_taken = w_credit_added - 12'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      w_credit <= '0;
    end else begin
      w_credit <= w_push ? w_credit_taken : w_credit_added;
    end
  end

  // READS AHEAD OF EACH BUFFERED AW
  // A write goes to the splitter only once every AR taken before or with its
  // AW has been split. A read thus enters the queue ahead of every write whose
  // AW came after its AR, whatever resource it waited for, and finds there each
  // write whose last W beat came before it. Reads never wait for writes.
  assign ar_push      = axi_arvalid & axi_arready;
  assign ar_held_next = ar_held + 2'(ar_push) - 2'(ar_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      ar_held           <= '0;
      aw_write_pointer  <= 1'b0;
      aw_read_pointer   <= 1'b0;
      aw_reads_ahead[0] <= '0;
      aw_reads_ahead[1] <= '0;
    end else begin
      ar_held          <= ar_held_next;
      aw_write_pointer <= aw_write_pointer ^ aw_push;
      aw_read_pointer  <= aw_read_pointer ^ aw_pop;
      for (int e = 0; e < 2; e++) begin
        if (aw_push && aw_write_pointer == 1'(e)) begin
          aw_reads_ahead[e] <= ar_held_next;
        end else if (ar_pop && aw_reads_ahead[e] != 2'd0) begin
          aw_reads_ahead[e] <= aw_reads_ahead[e] - 2'd1;
        end
      end
    end
  end

  assign aw_after_reads = aw_reads_ahead[aw_read_pointer] == 2'd0;

  mcfe_port_skid #(.WIDTH(51)) u_ar_skid (
    .clk       (clk),
    .clear     (clear),
    .allow     (read_allow),
    .in_valid  (axi_arvalid),
    .in_ready  (axi_arready),
    .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .out_valid (ar_valid),
    .out_pop   (ar_pop),
    .out_data  (ar_data),
    .empty     (ar_empty)
  );

  mcfe_port_skid #(.WIDTH(51)) u_aw_skid (
    .clk       (clk),
    .clear     (clear),
    .allow     (address_allow),
    .in_valid  (axi_awvalid),
    .in_ready  (axi_awready),
    .in_data   ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .out_valid (aw_valid),
    .out_pop   (aw_pop),
    .out_data  (aw_data),
    .empty     (aw_empty)
  );

  mcfe_port_skid #(.WIDTH(144)) u_w_skid (
    .clk       (clk),
    .clear     (clear),
    .allow     (write_allow),
    .in_valid  (axi_wvalid),
    .in_ready  (axi_wready),
    .in_data   ({axi_wstrb, axi_wdata}),
    .out_valid (w_valid),
    .out_pop   (w_pop),
    .out_data  (w_data),
    .empty     (w_empty)
  );

  // BURST SPLITTER
  mcfe_port_splitter #(.DEPTH(CQ_DEPTH)) u_splitter (
    .clk              (clk),
    .clear            (clear),
    .port_type        (port_type),
    .ar_valid         (ar_valid),
    .ar_data          (ar_data),
    .ar_pop           (ar_pop),
    .aw_valid         (aw_valid & aw_after_reads),
    .aw_data          (aw_data),
    .aw_pop           (aw_pop),
    .entry_count      (entry_count),
    .write_count      (write_count),
    .read_slot_free   (read_slot_free),
    .read_slot_index  (read_slot_index),
    .read_slot_take   (read_slot_take),
    .write_slot_free  (write_slot_free),
    .write_slot_index (write_slot_index),
    .write_slot_take  (write_slot_take),
    .merge_room       (merge_room),
    .burst_room       (burst_room),
    .burst_index      (burst_index),
    .burst_open       (burst_open),
    .burst_run        (burst_run),
    .burst_close      (burst_close),
    .run_burst        (run_burst),
    .split_valid      (split_valid),
    .split_write      (split_write),
    .split_line       (split_line),
    .split_class      (split_class),
    .split_slot       (split_slot),
    .split_burst      (split_burst),
    .split_offset     (split_offset),
    .split_count      (split_count),
    .split_size       (split_size),
    .split_wrap       (split_wrap),
    .split_last       (split_last),
    .split_id         (split_id),
    .idle             (splitter_idle)
  );

  // OPEN-ROW TABLE
  mcfe_port_open_rows u_open_rows (
    .clk         (clk),
    .test_mode   (test_mode),
    .clear       (clear),
    .orow_valid  (open_valid),
    .orow_bank   (open_bank),
    .orow_row    (open_row),
    .lookup_bank (split_line[8:5]),
    .lookup_row  (split_line[25:9]),
    .lookup_hit  (insert_hit)
  );

  // COMMAND QUEUE
  mcfe_port_queue #(.DEPTH(CQ_DEPTH)) u_queue (
    .clk            (clk),
    .test_mode      (test_mode),
    .clear          (clear),
    .port_video     (port_type == 2'd1),
    .read_timeout   (read_timeout),
    .write_timeout  (write_timeout),
    .age_limit      (age_limit),
    .insert_valid   (split_valid),
    .insert_write   (split_write),
    .insert_line    (split_line),
    .insert_class   (split_class),
    .insert_slot    (split_slot),
    .insert_burst   (split_burst),
    .insert_hit     (insert_hit),
    .insert_index   (insert_index),
    .entry_count    (entry_count),
    .write_count    (write_count),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .orow_valid     (open_valid),
    .orow_bank      (open_bank),
    .orow_row       (open_row),
    .grant          (grant),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_class      (req_class),
    .req_urgent     (req_urgent),
    .req_bank       (req_bank),
    .req_row        (req_row),
    .req_col        (req_col),
    .req_slot       (req_slot),
    .req_burst      (req_burst),
    .bist_select    (bist_select),
    .bist_read      (queue_bist_read),
    .bist_write     (queue_bist_write),
    .bist_address   (bist_address[5:0]),
    .bist_pattern   (bist_pattern),
    .sram_read_data (macro_read_data[0])
  );

  // CREDIT REGULATOR
  mcfe_port_credit u_credit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .refill        (~loaded_delayed | (sleep_request_delayed & ~sleep_request)),
    .credit_period (credit_period),
    .credit_max    (credit_max),
    .grant         (grant),
    .req_credit    (req_credit)
  );

  // WRITE BUFFER
  mcfe_port_write_buffer u_write_buffer (
    .clk              (clk),
    .test_mode        (test_mode),
    .clear            (clear),
    .slot_free        (write_slot_free),
    .slot_index       (write_slot_index),
    .slot_take        (write_slot_take),
    .run_push         (run_push),
    .run_slot         (split_slot),
    .run_entry        (insert_index),
    .run_offset       (split_offset),
    .run_count        (split_count),
    .run_size         (split_size),
    .run_wrap         (split_wrap),
    .run_room         (merge_room),
    .w_valid          (w_valid),
    .w_data           (w_data[127:0]),
    .w_strobe         (w_data[143:128]),
    .w_pop            (w_pop),
    .complete_valid   (complete_valid),
    .complete_index   (complete_index),
    .grant_write      (grant & req_write),
    .grant_slot       (req_slot),
    .grant_burst      (req_burst),
    .pull             (pull),
    .wd_valid         (wd_valid),
    .wd_data          (wd_data),
    .wd_mask          (wd_mask),
    .wd_last          (wd_last),
    .line_left        (line_left),
    .line_left_burst  (line_left_burst),
    .bist_select      (bist_select),
    .bist_read        (buffer_bist_read),
    .bist_write       (buffer_bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .sram_low_data    (macro_read_data[1]),
    .sram_high_data   (macro_read_data[2]),
    .sram_strobe_data (macro_read_data[3]),
    .empty            (write_buffer_empty)
  );

  // READ RETURN BUFFER
  mcfe_port_read_buffer u_read_buffer (
    .clk             (clk),
    .test_mode       (test_mode),
    .clear           (clear),
    .slot_free       (read_slot_free),
    .slot_index      (read_slot_index),
    .slot_take       (read_slot_take),
    .describe        (split_valid & ~split_write),
    .describe_slot   (split_slot),
    .describe_id     (split_id),
    .describe_offset (split_offset),
    .describe_count  (split_count),
    .describe_size   (split_size),
    .describe_wrap   (split_wrap),
    .describe_last   (split_last),
    .rd_valid        (read_valid),
    .rd_data         (read_data),
    .rd_slot         (read_slot),
    .rd_last         (read_last),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rlast       (axi_rlast),
    .bist_select     (bist_select),
    .bist_read       (buffer_bist_read),
    .bist_write      (buffer_bist_write),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .sram_low_data   (macro_read_data[4]),
    .sram_high_data  (macro_read_data[5]),
    .empty           (read_buffer_empty)
  );

  // WRITE RESPONSES
  mcfe_port_bresp u_bresp (
    .clk             (clk),
    .clear           (clear),
    .burst_room      (burst_room),
    .burst_index     (burst_index),
    .burst_open      (burst_open),
    .burst_id        (aw_data[50:45]),
    .burst_run       (burst_run),
    .burst_close     (burst_close),
    .run_burst       (run_burst),
    .line_left       (line_left),
    .line_left_burst (line_left_burst),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .empty           (bresp_empty)
  );

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // IDLE, SLEEP AND BIST STATUS
  // The acknowledge waits for a full cycle of low readies, so a transfer taken
  // in the last cycle with a ready high is seen in the idle term.
  assign idle = ar_empty & aw_empty & w_empty & (w_bursts == 6'd0) & splitter_idle
              & (entry_count == 7'd0) & ~req_valid & write_buffer_empty & read_buffer_empty & bresp_empty;
  assign readies = axi_awready | axi_arready | axi_wready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_idle   <= 1'b0;
      bist_fail   <= 1'b0;
      readies_low <= 1'b0;
      sleep_ack   <= 1'b0;
    end else begin
      port_idle   <= idle;
      bist_fail   <= |macro_fail;
      readies_low <= ~readies;
      sleep_ack   <= sleep_request & readies_low & ~readies & idle & loaded;
    end
  end

  assign scan_out = '0;

endmodule
