// Write response tracking: bursts in AW order, each with its count of lines still in the port.
module mcfe_port_bresp (
  input  logic       clk,
  input  logic       clear,

  // BURSTS
  output logic       burst_room,
  output logic [3:0] burst_index,      // the entry a new burst takes
  input  logic       burst_open,
  input  logic [5:0] burst_id,
  input  logic       burst_run,
  input  logic       burst_close,
  input  logic [3:0] run_burst,
  input  logic       line_left,
  input  logic [3:0] line_left_burst,

  // AXI B
  output logic       axi_bvalid,
  input  logic       axi_bready,
  output logic [5:0] axi_bid,

  output logic       empty
);

  logic [5:0] burst_ids   [16];
  logic [5:0] burst_lines [16];        // lines split and not yet sent on wd_*
  logic [15:0] closed;                 // every line of the burst has been split
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] fill;
  logic       counted_run;
  logic       counted_close;
  logic [3:0] counted_burst;
  logic       head_done;
  logic       pop;
  logic [1:0] response_valid;
  logic [1:0] response_valid_next;
  logic [5:0] response_id [2];
  logic       write_pointer;
  logic       read_pointer;

  assign burst_room  = (fill != 5'd16);
  assign burst_index = tail;

  // RUN EVENTS
  // Runs are counted one cycle after the split. Their lines leave much later,
  // and a burst closes with its last count, so the delay is never seen at B.
  always_ff @(posedge clk) begin
    if (clear) begin
      counted_run   <= 1'b0;
      counted_close <= 1'b0;
      counted_burst <= '0;
    end else begin
      counted_run   <= burst_run;
      counted_close <= burst_close;
      counted_burst <= run_burst;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (burst_open && tail == 4'(e)) begin
        burst_ids[e]   <= burst_id;
        burst_lines[e] <= '0;
        closed[e]      <= 1'b0;
      end else begin
        burst_lines[e] <= burst_lines[e] + 6'(counted_run && counted_burst == 4'(e))
                        - 6'(line_left && line_left_burst == 4'(e));
        if (counted_close && counted_burst == 4'(e)) begin
          closed[e] <= 1'b1;
        end
      end
    end
  end

  // ORDER
  assign head_done = (fill != 5'd0) & closed[head] & (burst_lines[head] == 6'd0);
  assign pop       = head_done & ~(&response_valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      head <= head + 4'(pop);
      tail <= tail + 4'(burst_open);
      fill <= fill + 5'(burst_open) - 5'(pop);
    end
  end

  // B SLICE
  // A burst moves into the slice only while it is not full before this
  // cycle's pop, so axi_bready reaches nothing but the valid bits and the read
  // pointer.
  always_comb begin
    response_valid_next = response_valid;
    if (axi_bready) begin
      response_valid_next[read_pointer] = 1'b0;
    end
    if (pop) begin
      response_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      response_valid <= '0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      write_pointer  <= write_pointer ^ pop;
      read_pointer   <= read_pointer ^ (axi_bvalid & axi_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      response_id[write_pointer] <= burst_ids[head];
    end
  end

  assign axi_bvalid = response_valid[read_pointer];
  assign axi_bid    = response_id[read_pointer];

  assign empty = (fill == 5'd0) & ~(|response_valid);

endmodule
