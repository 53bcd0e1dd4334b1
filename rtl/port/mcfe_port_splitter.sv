// Burst splitter: cuts AR and AW bursts into runs of beats within one 64-byte line.
module mcfe_port_splitter #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        clear,
  input  logic [1:0]  port_type,

  // ADDRESS CHANNEL HEADS
  input  logic        ar_valid,
  input  logic [50:0] ar_data,         // id, address, length, size, burst
  output logic        ar_pop,
  input  logic        aw_valid,
  input  logic [50:0] aw_data,
  output logic        aw_pop,

  // RESOURCES
  input  logic [6:0]  entry_count,
  input  logic [6:0]  write_count,
  input  logic        read_slot_free,
  input  logic [4:0]  read_slot_index,
  output logic        read_slot_take,
  input  logic        write_slot_free,
  input  logic [4:0]  write_slot_index,
  output logic        write_slot_take,
  input  logic        merge_room,
  input  logic        burst_room,
  input  logic [3:0]  burst_index,
  output logic        burst_open,      // first run of a write burst
  output logic        burst_run,       // a write run of burst run_burst
  output logic        burst_close,     // its last run
  output logic [3:0]  run_burst,

  // SPLIT REGISTER
  output logic        split_valid,
  output logic        split_write,
  output logic [25:0] split_line,
  output logic [1:0]  split_class,
  output logic [4:0]  split_slot,
  output logic [3:0]  split_burst,
  output logic [5:0]  split_offset,
  output logic [5:0]  split_count,     // beats in the run minus one
  output logic [2:0]  split_size,
  output logic [2:0]  split_wrap,      // the run wraps within 2**split_wrap bytes
  output logic        split_last,
  output logic [5:0]  split_id,

  output logic        idle
);

  localparam int WRITE_LIMIT = DEPTH - 8;

  // BURST CONTEXTS
  logic        read_active;
  logic [25:0] read_line;
  logic [7:0]  read_remaining;
  logic        write_active;
  logic [25:0] write_line;
  logic [7:0]  write_remaining;
  logic [3:0]  write_burst;
  logic        last_was_write;

  logic        queue_room;
  logic        write_room;
  logic        read_ok;
  logic        write_ok;
  logic        take_write;
  logic        take;
  logic [1:0]  class_code;

  // NEXT RUNS
  // Both contexts compute their next run in parallel with the choice.
  logic [5:0]  read_id;
  logic [25:0] read_run_line;
  logic [5:0]  read_offset;
  logic [5:0]  read_run_count;
  logic [2:0]  read_size;
  logic [2:0]  read_wrap;
  logic        read_last;
  logic [25:0] read_next_line;
  logic [7:0]  read_next_remaining;
  logic [5:0]  write_id;
  logic [25:0] write_run_line;
  logic [5:0]  write_offset;
  logic [5:0]  write_run_count;
  logic [2:0]  write_size;
  logic [2:0]  write_wrap;
  logic        write_last;
  logic [25:0] write_next_line;
  logic [7:0]  write_next_remaining;

  mcfe_port_run u_read_run (
    .head              (ar_data),
    .active            (read_active),
    .context_line      (read_line),
    .context_remaining (read_remaining),
    .id                (read_id),
    .line              (read_run_line),
    .offset            (read_offset),
    .count             (read_run_count),
    .size              (read_size),
    .wrap_exponent     (read_wrap),
    .last              (read_last),
    .next_line         (read_next_line),
    .next_remaining    (read_next_remaining)
  );

  mcfe_port_run u_write_run (
    .head              (aw_data),
    .active            (write_active),
    .context_line      (write_line),
    .context_remaining (write_remaining),
    .id                (write_id),
    .line              (write_run_line),
    .offset            (write_offset),
    .count             (write_run_count),
    .size              (write_size),
    .wrap_exponent     (write_wrap),
    .last              (write_last),
    .next_line         (write_next_line),
    .next_remaining    (write_next_remaining)
  );

  // SOURCE CHOICE
  assign queue_room = split_valid ? (entry_count < 7'(DEPTH - 1)) : (entry_count < 7'(DEPTH));
  assign write_room = (split_valid & split_write) ? (write_count < 7'(WRITE_LIMIT - 1)) : (write_count < 7'(WRITE_LIMIT));
  assign read_ok    = ar_valid & read_slot_free & queue_room;
  assign write_ok   = aw_valid & write_slot_free & queue_room & merge_room & write_room
                    & (write_active | burst_room);
  assign take_write = write_ok & (~read_ok | ~last_was_write);
  assign take       = read_ok | write_ok;

  always_comb begin
    if (take_write) begin
      class_code = (port_type == 2'd1) ? 2'd1 : 2'd2;
    end else begin
      case (port_type)
        2'd0:    class_code = 2'd0;
        2'd1:    class_code = 2'd1;
        default: class_code = 2'd2;
      endcase
    end
  end

  // RESOURCE REQUESTS
  assign ar_pop          = take & ~take_write & read_last;
  assign aw_pop          = take_write & write_last;
  assign read_slot_take  = take & ~take_write;
  assign write_slot_take = take_write;
  assign burst_open      = take_write & ~write_active;
  assign burst_run       = take_write;
  assign burst_close     = take_write & write_last;
  assign run_burst       = write_active ? write_burst : burst_index;

  // CONTEXTS
  always_ff @(posedge clk) begin
    if (clear) begin
      read_active    <= 1'b0;
      write_active   <= 1'b0;
      last_was_write <= 1'b0;
    end else if (take) begin
      last_was_write <= take_write;
      if (take_write) begin
        write_active <= ~write_last;
      end else begin
        read_active <= ~read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && take_write) begin
      write_line      <= write_next_line;
      write_remaining <= write_next_remaining;
      write_burst     <= run_burst;
    end
    if (take && !take_write) begin
      read_line      <= read_next_line;
      read_remaining <= read_next_remaining;
    end
  end

  // SPLIT REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      split_write <= take_write;
      split_class <= class_code;
      split_burst <= run_burst;
      if (take_write) begin
        split_line   <= write_run_line;
        split_slot   <= write_slot_index;
        split_offset <= write_offset;
        split_count  <= write_run_count;
        split_size   <= write_size;
        split_wrap   <= write_wrap;
        split_last   <= write_last;
        split_id     <= write_id;
      end else begin
        split_line   <= read_run_line;
        split_slot   <= read_slot_index;
        split_offset <= read_offset;
        split_count  <= read_run_count;
        split_size   <= read_size;
        split_wrap   <= read_wrap;
        split_last   <= read_last;
        split_id     <= read_id;
      end
    end
  end

  assign idle = ~read_active & ~write_active & ~split_valid;

endmodule
