// Last ring register, driving the top's ring outputs.
module mcfe_top_ring_tail (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // synchronous ring reset
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,  // register
  output logic [15:0] ring_out_data    // register
);

  localparam logic [3:0] PARTITION_HOPS = 4'd8;

  logic        previous_valid;
  logic [15:0] word;

  always_comb begin
    word = ring_in_data;
    if (ring_in_valid && !previous_valid) begin
      word[13:10] = ring_in_data[13:10] + PARTITION_HOPS;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_valid <= 1'b1;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      previous_valid <= ring_in_valid;
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= word;
    end
  end

endmodule
