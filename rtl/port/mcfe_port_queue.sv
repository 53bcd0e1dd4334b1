// Command queue: entry flags, age timers, same-line blocks and the two picked commands.
module mcfe_port_queue #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        clear,           // core reset or BIST

  // CONFIGURATION
  input  logic        port_video,
  input  logic [7:0]  read_timeout,
  input  logic [7:0]  write_timeout,
  input  logic [7:0]  age_limit,

  // INSERT
  input  logic        insert_valid,
  input  logic        insert_write,
  input  logic [25:0] insert_line,     // row 25:9, bank 8:5, column 4:0
  input  logic [1:0]  insert_class,
  input  logic [4:0]  insert_slot,
  input  logic [3:0]  insert_burst,
  input  logic        insert_hit,
  output logic [5:0]  insert_index,
  output logic [6:0]  entry_count,
  output logic [6:0]  write_count,

  // WRITE DATA COMPLETE
  input  logic        complete_valid,
  input  logic [5:0]  complete_index,

  // OPEN ROW
  input  logic        orow_valid,
  input  logic [3:0]  orow_bank,
  input  logic [16:0] orow_row,

  // LINK
  input  logic        grant,
  output logic        req_valid,
  output logic        req_write,
  output logic [1:0]  req_class,
  output logic        req_urgent,
  output logic [3:0]  req_bank,
  output logic [16:0] req_row,
  output logic [4:0]  req_col,
  output logic [4:0]  req_slot,
  output logic [3:0]  req_burst,

  // BIST
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_pattern,
  output logic [63:0] sram_read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int LANES       = DEPTH / 16;

  // ENTRY STATE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] picked;
  logic [DEPTH-1:0] complete;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] tail;            // youngest entry of its line
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] urgent;
  logic [DEPTH-1:0] overdue;
  logic [DEPTH-1:0] entry_write;
  logic [3:0]       entry_bank    [DEPTH];
  logic [16:0]      entry_row     [DEPTH];
  logic [4:0]       entry_col     [DEPTH];
  logic [7:0]       entry_stamp   [DEPTH];
  logic [5:0]       entry_blocker [DEPTH];

  logic [DEPTH-1:0] free_entry;
  logic [INDEX_WIDTH-1:0] free_index;
  logic [DEPTH-1:0] insert_onehot;
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] line_match;
  logic             insert_blocked;
  logic             insert_bypass;
  logic [5:0]       insert_blocker;
  logic [7:0]       unit_next;
  logic [15:0]      groups_passed;   // groups checked so far in this unit
  logic [DEPTH-1:0] hit_merged;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] expired;
  logic             pick_enable;
  logic             pick_valid;
  logic [DEPTH-1:0] pick_onehot;
  logic [INDEX_WIDTH-1:0] pick_index;

  // LINK STATE
  logic        inflight;             // SRAM read of a picked command in this cycle
  logic [5:0]  inflight_index;
  logic        link_valid;
  logic [37:0] link_word;
  logic [5:0]  link_index;
  logic        behind_valid;
  logic [37:0] behind_word;
  logic [5:0]  behind_index;
  logic [63:0] insert_word;
  logic [1:0]  held;

  // TIMERS
  logic [3:0]  prescaler;
  logic [7:0]  unit_time;
  logic [LANES-1:0] lane_urgent;
  logic [LANES-1:0] lane_overdue;

  // FREE ENTRY
  mcfe_port_first #(.WIDTH(DEPTH)) u_free_entry (
    .request (~valid),
    .found   (),
    .onehot  (free_entry),
    .index   (free_index)
  );

  assign insert_onehot = insert_valid ? free_entry : '0;
  assign insert_index  = 6'(free_index);

  always_comb begin
    free_onehot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_onehot[i] = grant & (link_index == 6'(i));
    end
  end

  // SAME-LINE BLOCK
  always_comb begin
    insert_blocker = '0;
    for (int i = 0; i < DEPTH; i++) begin
      line_match[i] = valid[i] & tail[i] & ~free_onehot[i]
                    & ({entry_row[i], entry_bank[i], entry_col[i]} == insert_line);
      if (line_match[i]) begin
        insert_blocker = insert_blocker | 6'(i);
      end
    end
    insert_blocked = |line_match;
  end

  // A read behind a write of its line that still waits for data is queued
  // unblocked and outside the line's chain. Its master may hold that data
  // until this read returns, so blocking it would hang the port.
  assign insert_bypass = ~insert_write & |(line_match & entry_write & ~complete);

  // TIME STAMP
  // The stamp is the unit of the entry's first timer check after its write,
  // so the wait is counted from that check in whole units. Each entry knows
  // its own check slot, which keeps the free-entry search off this path.
  assign unit_next     = unit_time + 8'd1;
  assign groups_passed = 16'hffff >> (4'd15 - prescaler);

  // ENTRY FIELDS
  // Each entry's fixed fields load through its own clock gate on insert.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        write_q;
    logic [25:0] line_q;
    logic [7:0]  stamp_q;
    logic [5:0]  blocker_q;

    mcfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_onehot[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_q   <= insert_write;
      line_q    <= insert_line;
      stamp_q   <= groups_passed[i / LANES] ? unit_next : unit_time;
      blocker_q <= insert_blocker;
    end

    assign entry_write[i]   = write_q;
    assign entry_col[i]     = line_q[4:0];
    assign entry_bank[i]    = line_q[8:5];
    assign entry_row[i]     = line_q[25:9];
    assign entry_stamp[i]   = stamp_q;
    assign entry_blocker[i] = blocker_q;
  end

  // OPEN ROW MERGE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (orow_valid && entry_bank[i] == orow_bank) begin
        hit_merged[i] = (entry_row[i] == orow_row);
      end else begin
        hit_merged[i] = hit[i];
      end
    end
  end

  // AGE CHECK
  // Each cycle checks one group of LANES entries, the group numbered by the
  // prescaler, so every entry is checked once per 16-cycle unit.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] stamp;
    logic       is_write;
    logic [7:0] wait_units;
    logic [7:0] timeout;

    always_comb begin
      stamp    = '0;
      is_write = 1'b0;
      for (int group = 0; group < 16; group++) begin
        if (prescaler == 4'(group)) begin
          stamp    = entry_stamp[group * LANES + lane];
          is_write = entry_write[group * LANES + lane];
        end
      end
    end

    assign wait_units         = unit_time - stamp;
    assign timeout            = is_write ? write_timeout : read_timeout;
    assign lane_urgent[lane]  = port_video & (wait_units >= timeout);
    assign lane_overdue[lane] = (age_limit != 8'd0) & (wait_units >= age_limit);
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_onehot[i]) begin
        picked[i]   <= 1'b0;
        complete[i] <= ~insert_write;
        blocked[i]  <= insert_blocked & ~insert_bypass;
        tail[i]     <= ~insert_bypass;
        hit[i]      <= insert_hit;
        urgent[i]   <= 1'b0;
        overdue[i]  <= 1'b0;
      end else begin
        hit[i] <= hit_merged[i];
        if (pick_onehot[i] && pick_valid) begin
          picked[i] <= 1'b1;
        end
        if (complete_valid && complete_index == 6'(i)) begin
          complete[i] <= 1'b1;
        end
        if (grant && entry_blocker[i] == link_index) begin
          blocked[i] <= 1'b0;
        end
        if (line_match[i] && insert_valid && !insert_bypass) begin
          tail[i] <= 1'b0;
        end
        if (prescaler == 4'(i / LANES)) begin
          urgent[i]  <= urgent[i] | lane_urgent[i % LANES];
          overdue[i] <= overdue[i] | lane_overdue[i % LANES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      valid       <= '0;
      entry_count <= '0;
      write_count <= '0;
      prescaler   <= '0;
      unit_time   <= '0;
      req_urgent  <= 1'b0;
    end else begin
      valid       <= (valid | insert_onehot) & ~free_onehot;
      entry_count <= entry_count + 7'(insert_valid) - 7'(grant);
      write_count <= write_count + 7'(insert_valid & insert_write) - 7'(grant & req_write);
      prescaler   <= prescaler + 4'd1;
      if (prescaler == 4'd15) begin
        unit_time <= unit_next;
      end
      req_urgent <= |(valid & urgent & complete);
    end
  end

  // SELECTOR
  assign candidate   = valid & ~picked & ~blocked & complete;
  assign expired     = urgent | overdue;
  assign held        = 2'(link_valid) + 2'(behind_valid) + 2'(inflight);
  assign pick_enable = (held < 2'd2) | grant;

  mcfe_port_selector #(.DEPTH(DEPTH)) u_selector (
    .clk           (clk),
    .test_mode     (test_mode),
    .insert_valid  (insert_valid),
    .insert_onehot (insert_onehot),
    .pick_enable   (pick_enable),
    .candidate     (candidate),
    .expired       (expired),
    .row_hit       (hit_merged),
    .pick_valid    (pick_valid),
    .pick_onehot   (pick_onehot),
    .pick_index    (pick_index)
  );

  // COMMAND SRAM
  assign insert_word = {26'd0, insert_burst, insert_slot, insert_class, insert_write, insert_line};

  mcfe_sram_64x64 u_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_select   (bist_select),
    .read_enable   (pick_valid),
    .read_address  (6'(pick_index)),
    .write_enable  (insert_valid),
    .write_address (insert_index),
    .write_data    (insert_word),
    .write_mask    ({64{1'b1}}),
    .read_data     (sram_read_data),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_pattern)
  );

  // PICKED COMMANDS
  // The link register is the presented request. A command read from the
  // SRAM goes behind it while it waits for its grant. The link word loads
  // only with a read in flight, so the request fields never show an
  // unwritten SRAM word.
  always_ff @(posedge clk) begin
    if (clear) begin
      inflight       <= 1'b0;
      inflight_index <= '0;
      link_valid     <= 1'b0;
      link_word      <= '0;
      link_index     <= '0;
      behind_valid   <= 1'b0;
      behind_word    <= '0;
      behind_index   <= '0;
    end else begin
      inflight       <= pick_valid;
      inflight_index <= 6'(pick_index);
      if (grant || !link_valid) begin
        if (behind_valid) begin
          link_valid   <= 1'b1;
          link_word    <= behind_word;
          link_index   <= behind_index;
          behind_valid <= inflight;
          behind_word  <= sram_read_data[37:0];
          behind_index <= inflight_index;
        end else begin
          link_valid <= inflight;
          if (inflight) begin
            link_word  <= sram_read_data[37:0];
            link_index <= inflight_index;
          end
        end
      end else if (inflight) begin
        behind_valid <= 1'b1;
        behind_word  <= sram_read_data[37:0];
        behind_index <= inflight_index;
      end
    end
  end

  assign req_valid = link_valid;
  assign req_col   = link_word[4:0];
  assign req_bank  = link_word[8:5];
  assign req_row   = link_word[25:9];
  assign req_write = link_word[26];
  assign req_class = link_word[28:27];
  assign req_slot  = link_word[33:29];
  assign req_burst = link_word[37:34];

endmodule
