// Write buffer: 32 line slots of merged W data and strobes, sent on wd_* when pulled.
module mcfe_port_write_buffer (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         clear,

  // ALLOCATION
  output logic         slot_free,
  output logic [4:0]   slot_index,
  input  logic         slot_take,

  // RUN DESCRIPTORS
  input  logic         run_push,
  input  logic [4:0]   run_slot,
  input  logic [5:0]   run_entry,
  input  logic [5:0]   run_offset,
  input  logic [5:0]   run_count,
  input  logic [2:0]   run_size,
  input  logic [2:0]   run_wrap,
  output logic         run_room,

  // W BEATS
  input  logic         w_valid,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strobe,
  output logic         w_pop,

  // DATA COMPLETE
  output logic         complete_valid,
  output logic [5:0]   complete_index,

  // GRANT AND PULL
  input  logic         grant_write,
  input  logic [4:0]   grant_slot,
  input  logic [3:0]   grant_burst,
  input  logic         pull,

  // WRITE DATA OUT
  output logic         wd_valid,
  output logic [127:0] wd_data,
  output logic [15:0]  wd_mask,
  output logic         wd_last,
  output logic         line_left,
  output logic [3:0]   line_left_burst,

  // BIST
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_pattern,
  output logic [63:0]  sram_low_data,
  output logic [63:0]  sram_high_data,
  output logic [63:0]  sram_strobe_data,

  output logic         empty
);

  localparam int RUNS = 2;

  // SLOTS
  logic [31:0]  allocated;
  logic [127:0] touched;             // a strobe has reached this beat of the slot
  logic [31:0]  free_slot;
  logic [31:0]  take_onehot;
  logic [31:0]  free_onehot;

  // RUN FIFO
  logic [28:0]  run_fifo [RUNS];
  logic         run_write_pointer;
  logic         run_read_pointer;
  logic [1:0]   run_fill;
  logic [28:0]  run_head;
  logic         run_pop;

  // MERGE
  logic         merge_started;
  logic [5:0]   merge_offset;
  logic [5:0]   merge_count;
  logic [4:0]   head_slot;
  logic [5:0]   head_entry;
  logic [2:0]   head_size;
  logic [2:0]   head_wrap;
  logic [5:0]   beat_offset;
  logic [5:0]   beat_count;
  logic [5:0]   wrap_mask;
  logic [5:0]   next_offset;
  logic [6:0]   write_address;
  logic [63:0]  low_mask;
  logic [63:0]  high_mask;
  logic [15:0]  strobe_mask;

  // PULL
  logic [8:0]   pull_fifo [2];
  logic         pull_write_pointer;
  logic         pull_read_pointer;
  logic [1:0]   pull_fill;
  logic         pull_bypass;
  logic [4:0]   pull_slot;
  logic [3:0]   pull_burst;
  logic         read_active;
  logic [1:0]   read_beat;
  logic [4:0]   read_slot;
  logic [3:0]   read_burst;
  logic         read_enable;
  logic [6:0]   read_address;
  logic         out_valid;           // SRAM output holds a beat this cycle
  logic         out_touched;
  logic         out_last;
  logic [3:0]   out_burst;

  // ALLOCATION
  mcfe_port_first #(.WIDTH(32)) u_free_slot (
    .request (~allocated),
    .found   (slot_free),
    .onehot  (free_slot),
    .index   (slot_index)
  );

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      take_onehot[s] = slot_take & free_slot[s];
      free_onehot[s] = read_active & (read_beat == 2'd3) & (read_slot == 5'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated | take_onehot) & ~free_onehot;
    end
  end

  // RUN FIFO
  assign run_room = (run_fill + 2'(run_push)) < 2'(RUNS);
  assign run_head = run_fifo[run_read_pointer];

  always_ff @(posedge clk) begin
    if (run_push) begin
      run_fifo[run_write_pointer] <= {run_slot, run_entry, run_offset, run_count, run_size, run_wrap};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      run_write_pointer <= 1'b0;
      run_read_pointer  <= 1'b0;
      run_fill          <= '0;
    end else begin
      run_write_pointer <= run_write_pointer ^ run_push;
      run_read_pointer  <= run_read_pointer ^ run_pop;
      run_fill          <= run_fill + 2'(run_push) - 2'(run_pop);
    end
  end

  // MERGE
  assign head_slot   = run_head[28:24];
  assign head_entry  = run_head[23:18];
  assign head_size   = run_head[5:3];
  assign head_wrap   = run_head[2:0];
  assign beat_offset = merge_started ? merge_offset : run_head[17:12];
  assign beat_count  = merge_started ? merge_count : run_head[11:6];
  assign wrap_mask   = 6'((7'd1 << head_wrap) - 7'd1);
  assign next_offset = (beat_offset & ~wrap_mask) | ((beat_offset + 6'((7'd1 << head_size))) & wrap_mask);

  assign w_pop   = w_valid & (run_fill != 2'd0);
  assign run_pop = w_pop & (beat_count == 6'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_started  <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= run_pop;
      if (w_pop) begin
        merge_started <= ~run_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      merge_offset <= next_offset;
      merge_count  <= beat_count - 6'd1;
    end
    complete_index <= head_entry;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      low_mask[8*b +: 8]  = {8{w_strobe[b]}};
      high_mask[8*b +: 8] = {8{w_strobe[b + 8]}};
    end
  end

  assign write_address = {head_slot, beat_offset[5:4]};

  // The first strobe write to a beat clears the strobes left by the slot's
  // previous line.
  assign strobe_mask = touched[write_address] ? w_strobe : 16'hffff;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (take_onehot[s]) begin
          touched[4*s + b] <= 1'b0;
        end else if (w_pop && write_address == 7'(4*s + b)) begin
          touched[4*s + b] <= 1'b1;
        end
      end
    end
  end

  // PULL FIFO
  // A pull may come in the cycle of its own grant, before the grant is queued.
  assign pull_bypass = (pull_fill == 2'd0);
  assign pull_slot   = pull_bypass ? grant_slot  : pull_fifo[pull_read_pointer][8:4];
  assign pull_burst  = pull_bypass ? grant_burst : pull_fifo[pull_read_pointer][3:0];

  always_ff @(posedge clk) begin
    if (grant_write && !(pull && pull_bypass)) begin
      pull_fifo[pull_write_pointer] <= {grant_slot, grant_burst};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pull_write_pointer <= 1'b0;
      pull_read_pointer  <= 1'b0;
      pull_fill          <= '0;
    end else begin
      if (grant_write && !(pull && pull_bypass)) begin
        pull_write_pointer <= ~pull_write_pointer;
      end
      if (pull && !pull_bypass) begin
        pull_read_pointer <= ~pull_read_pointer;
      end
      pull_fill <= pull_fill + 2'(grant_write && !(pull && pull_bypass)) - 2'(pull && !pull_bypass);
    end
  end

  // BEAT READS
  assign read_enable  = pull | read_active;
  assign read_address = pull ? {pull_slot, 2'd0} : {read_slot, read_beat};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
      read_beat   <= '0;
    end else if (pull) begin
      read_active <= 1'b1;
      read_beat   <= 2'd1;
    end else if (read_active) begin
      read_active <= (read_beat != 2'd3);
      read_beat   <= read_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pull) begin
      read_slot  <= pull_slot;
      read_burst <= pull_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    out_touched <= touched[read_address];
    out_last    <= ~pull & (read_beat == 2'd3);
    out_burst   <= pull ? pull_burst : read_burst;
  end

  // SRAMS
  mcfe_sram_128x64 u_low (
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_select   (bist_select),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (w_pop),
    .write_address (write_address),
    .write_data    (w_data[63:0]),
    .write_mask    (low_mask),
    .read_data     (sram_low_data),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_pattern)
  );

  mcfe_sram_128x64 u_high (
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_select   (bist_select),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (w_pop),
    .write_address (write_address),
    .write_data    (w_data[127:64]),
    .write_mask    (high_mask),
    .read_data     (sram_high_data),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_pattern)
  );

  mcfe_sram_128x64 u_strobe (
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_select   (bist_select),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (w_pop),
    .write_address (write_address),
    .write_data    ({48'd0, w_strobe}),
    .write_mask    ({48'd0, strobe_mask}),
    .read_data     (sram_strobe_data),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_pattern)
  );

  // WRITE DATA REGISTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      wd_valid        <= 1'b0;
      wd_data         <= '0;
      wd_mask         <= '0;
      wd_last         <= 1'b0;
      line_left       <= 1'b0;
      line_left_burst <= '0;
    end else begin
      wd_valid        <= out_valid;
      wd_data         <= out_valid ? {sram_high_data, sram_low_data} : 128'd0;
      wd_mask         <= out_valid ? (out_touched ? ~sram_strobe_data[15:0] : 16'hffff) : 16'd0;
      wd_last         <= out_valid & out_last;
      line_left       <= out_valid & out_last;
      line_left_burst <= out_burst;
    end
  end

  assign empty = ~(|allocated) & (run_fill == 2'd0) & ~read_active & ~out_valid & ~wd_valid & (pull_fill == 2'd0);

endmodule
