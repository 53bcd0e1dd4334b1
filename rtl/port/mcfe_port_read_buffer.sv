// Read return buffer: 32 line slots, linked per AXI ID and returned on R in ID order.
module mcfe_port_read_buffer (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         clear,

  // ALLOCATION
  output logic         slot_free,
  output logic [4:0]   slot_index,
  input  logic         slot_take,

  // DESCRIPTOR
  input  logic         describe,
  input  logic [4:0]   describe_slot,
  input  logic [5:0]   describe_id,
  input  logic [5:0]   describe_offset,
  input  logic [5:0]   describe_count,
  input  logic [2:0]   describe_size,
  input  logic [2:0]   describe_wrap,
  input  logic         describe_last,

  // READ DATA
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [4:0]   rd_slot,
  input  logic         rd_last,

  // AXI R
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic         axi_rlast,

  // BIST
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_pattern,
  output logic [63:0]  sram_low_data,
  output logic [63:0]  sram_high_data,

  output logic         empty
);

  // SLOT STATE
  logic [31:0] allocated;
  logic [31:0] tail;                 // youngest slot of its ID
  logic [31:0] blocked;              // waits for the slot in slot_previous
  logic [31:0] arrived;
  logic [31:0] returning;
  logic [5:0]  slot_id       [32];
  logic [5:0]  slot_offset   [32];
  logic [5:0]  slot_count    [32];
  logic [2:0]  slot_size     [32];
  logic [2:0]  slot_wrap     [32];
  logic        slot_last     [32];
  logic [4:0]  slot_previous [32];

  logic [31:0] free_slot;
  logic [31:0] take_onehot;
  logic [31:0] describe_onehot;
  logic [31:0] id_match;
  logic [4:0]  describe_previous;
  logic [31:0] free_onehot;

  // RETURN CONTEXT
  logic        active;
  logic [4:0]  active_slot;
  logic [5:0]  active_id;
  logic [5:0]  active_offset;
  logic [5:0]  active_count;
  logic [2:0]  active_size;
  logic [2:0]  active_wrap;
  logic        active_last;
  logic        choice_valid;
  logic [4:0]  choice_slot;
  logic [4:0]  pointer;
  logic [31:0] eligible;
  logic [31:0] eligible_upper;
  logic [31:0] successor;
  logic        successor_ready;
  logic [4:0]  successor_slot;
  logic        issue;
  logic        finish;
  logic        load;
  logic [4:0]  load_slot;
  logic [5:0]  wrap_mask;
  logic [5:0]  next_offset;
  logic [4:0]  next_choice;
  logic        upper_found;
  logic [4:0]  upper_choice;
  logic        choice_found;
  logic [4:0]  lower_choice;

  // R SLICE
  logic        data_valid;           // SRAM output holds an unsent beat
  logic [5:0]  data_id;
  logic        data_last;
  logic [127:0] sram_data;
  logic        data_taken;
  logic [1:0]  entry_valid;
  logic [1:0]  entry_valid_next;
  logic [1:0]  entry_last;
  logic [5:0]  entry_id   [2];
  logic [127:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;

  // WRITE PORT
  logic [1:0]  rd_beat;

  // ALLOCATION
  mcfe_port_first #(.WIDTH(32)) u_free_slot (
    .request (~allocated),
    .found   (slot_free),
    .onehot  (free_slot),
    .index   (slot_index)
  );

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      take_onehot[s]     = slot_take & free_slot[s];
      describe_onehot[s] = describe & (describe_slot == 5'(s));
      free_onehot[s]     = finish & (active_slot == 5'(s));
    end
  end

  // ID LINK
  always_comb begin
    describe_previous = '0;
    for (int s = 0; s < 32; s++) begin
      id_match[s] = allocated[s] & tail[s] & ~free_onehot[s] & (slot_id[s] == describe_id);
      if (id_match[s]) begin
        describe_previous = describe_previous | 5'(s);
      end
    end
  end

  // DESCRIPTORS
  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic       slot_clk;
    logic [5:0] id_q;
    logic [5:0] offset_q;
    logic [5:0] count_q;
    logic [2:0] size_q;
    logic [2:0] wrap_q;
    logic       last_q;
    logic [4:0] previous_q;

    mcfe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (describe_onehot[s]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id_q       <= describe_id;
      offset_q   <= describe_offset;
      count_q    <= describe_count;
      size_q     <= describe_size;
      wrap_q     <= describe_wrap;
      last_q     <= describe_last;
      previous_q <= describe_previous;
    end

    assign slot_id[s]       = id_q;
    assign slot_offset[s]   = offset_q;
    assign slot_count[s]    = count_q;
    assign slot_size[s]     = size_q;
    assign slot_wrap[s]     = wrap_q;
    assign slot_last[s]     = last_q;
    assign slot_previous[s] = previous_q;
  end

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (clear) begin
      allocated <= '0;
      tail      <= '0;
      blocked   <= '0;
      arrived   <= '0;
      returning <= '0;
    end else begin
      allocated <= (allocated | take_onehot) & ~free_onehot;
      for (int s = 0; s < 32; s++) begin
        if (describe_onehot[s]) begin
          tail[s]      <= 1'b1;
          blocked[s]   <= |id_match;
          arrived[s]   <= 1'b0;
          returning[s] <= 1'b0;
        end else begin
          if (id_match[s] && describe) begin
            tail[s] <= 1'b0;
          end
          if (free_onehot[s]) begin
            tail[s] <= 1'b0;
          end
          if (finish && slot_previous[s] == active_slot) begin
            blocked[s] <= 1'b0;
          end
          if (rd_valid && rd_last && rd_slot == 5'(s)) begin
            arrived[s] <= 1'b1;
          end
          if (load && load_slot == 5'(s)) begin
            returning[s] <= 1'b1;
          end
        end
      end
    end
  end

  // READ DATA WRITE
  always_ff @(posedge clk) begin
    if (clear) begin
      rd_beat <= '0;
    end else if (rd_valid) begin
      rd_beat <= rd_last ? 2'd0 : rd_beat + 2'd1;
    end
  end

  // RETURN CHOICE
  // A waiting slot of another ID is preferred, round robin. Otherwise the
  // successor of the finishing slot follows it without a gap.
  assign eligible = allocated & arrived & ~blocked & ~returning
                  & ~((load && choice_valid) ? (32'd1 << choice_slot) : 32'd0);

  always_comb begin
    eligible_upper = '0;
    for (int s = 0; s < 32; s++) begin
      eligible_upper[s] = eligible[s] & (5'(s) > pointer);
    end
  end

  mcfe_port_first #(.WIDTH(32)) u_choice_upper (
    .request (eligible_upper),
    .found   (upper_found),
    .onehot  (),
    .index   (upper_choice)
  );

  mcfe_port_first #(.WIDTH(32)) u_choice_lower (
    .request (eligible),
    .found   (choice_found),
    .onehot  (),
    .index   (lower_choice)
  );

  assign next_choice = upper_found ? upper_choice : lower_choice;

  always_comb begin
    successor_slot = '0;
    for (int s = 0; s < 32; s++) begin
      successor[s] = allocated[s] & blocked[s] & arrived[s] & (slot_previous[s] == active_slot);
      if (successor[s]) begin
        successor_slot = successor_slot | 5'(s);
      end
    end
    successor_ready = |successor;
  end

  assign issue     = active & (~data_valid | ~(&entry_valid));
  assign finish    = issue & (active_count == 6'd0);
  assign load      = (~active | finish) & (choice_valid | (finish & successor_ready));
  assign load_slot = choice_valid ? choice_slot : successor_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      choice_valid <= 1'b0;
      choice_slot  <= '0;
      pointer      <= '0;
    end else begin
      choice_valid <= choice_found;
      choice_slot  <= next_choice;
      if (load) begin
        pointer <= load_slot;
      end
    end
  end

  // RETURN CONTEXT
  assign wrap_mask   = 6'((7'd1 << active_wrap) - 7'd1);
  assign next_offset = (active_offset & ~wrap_mask) | ((active_offset + 6'((7'd1 << active_size))) & wrap_mask);

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      active_slot   <= load_slot;
      active_id     <= slot_id[load_slot];
      active_offset <= slot_offset[load_slot];
      active_count  <= slot_count[load_slot];
      active_size   <= slot_size[load_slot];
      active_wrap   <= slot_wrap[load_slot];
      active_last   <= slot_last[load_slot];
    end else if (issue) begin
      active_offset <= next_offset;
      active_count  <= active_count - 6'd1;
    end
  end

  // SRAMS
  mcfe_sram_128x64 u_low (
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_select   (bist_select),
    .read_enable   (issue),
    .read_address  ({active_slot, active_offset[5:4]}),
    .write_enable  (rd_valid),
    .write_address ({rd_slot, rd_beat}),
    .write_data    (rd_data[63:0]),
    .write_mask    ({64{1'b1}}),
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
    .read_enable   (issue),
    .read_address  ({active_slot, active_offset[5:4]}),
    .write_enable  (rd_valid),
    .write_address ({rd_slot, rd_beat}),
    .write_data    (rd_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_data     (sram_high_data),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_pattern)
  );

  assign sram_data = {sram_high_data, sram_low_data};

  // R SLICE
  // Entries load only while the slice is not full before this cycle's pop, so
  // axi_rready reaches nothing but the valid bits and the read pointer. The
  // SRAM output holds its beat until taken, which keeps one beat per cycle.
  assign data_taken = data_valid & ~(&entry_valid);

  always_comb begin
    entry_valid_next = entry_valid;
    if (axi_rready) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (data_taken) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      data_valid    <= 1'b0;
      entry_valid   <= '0;
      entry_last    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      data_valid    <= issue | (data_valid & ~data_taken);
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ data_taken;
      read_pointer  <= read_pointer ^ (axi_rvalid & axi_rready);
      if (data_taken) begin
        entry_last[write_pointer] <= data_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      data_id   <= active_id;
      data_last <= active_last & (active_count == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (data_taken) begin
      entry_id[write_pointer]   <= data_id;
      entry_data[write_pointer] <= sram_data;
    end
  end

  assign axi_rvalid = entry_valid[read_pointer];
  assign axi_rid    = entry_id[read_pointer];
  assign axi_rdata  = entry_data[read_pointer];
  assign axi_rlast  = entry_last[read_pointer];

  assign empty = ~(|allocated) & ~(|entry_valid) & ~data_valid;

endmodule
