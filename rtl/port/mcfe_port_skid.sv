// Two-entry input buffer with a registered ready, for the AW, W and AR channels.
module mcfe_port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             allow,          // readies may be high next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_valid;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic [1:0]       entry_valid_next;

  assign push = in_valid & in_ready;

  // STORAGE
  // The channel inputs go straight into the entry registers.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
    end
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (out_pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ out_pop;
      in_ready      <= allow & ~(&entry_valid_next);
    end
  end

  assign out_valid = entry_valid[read_pointer];
  assign out_data  = entry_data[read_pointer];
  assign empty     = ~(|entry_valid);

endmodule
