// Read data path: dram_rd_* input register, one mid-spine register, then the partitions.
module mcfe_top_read_data (
  input  logic         clk,
  input  logic         rst_n,          // synchronous core reset
  input  logic         test_mode,
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,  // register
  input  logic [127:0] dram_rd_data,
  input  logic [7:0]   dram_rd_tag,
  input  logic         dram_rd_last,
  output logic [7:0]   rd_valid,       // registers, one per port
  output logic [127:0] rd_data,        // registers, broadcast
  output logic [4:0]   rd_slot,
  output logic         rd_last
);

  logic         in_valid;
  logic [127:0] in_data;
  logic [7:0]   in_tag;
  logic         in_last;
  logic         in_clock;
  logic         mid_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_rd_ready <= 1'b0;
      in_valid      <= 1'b0;
      rd_valid      <= '0;
    end else begin
      dram_rd_ready <= 1'b1;
      in_valid      <= dram_rd_valid & dram_rd_ready;
      for (int port = 0; port < 8; port++) begin
        rd_valid[port] <= in_valid & (in_tag[7:5] == 3'(port));
      end
    end
  end

  // INPUT REGISTER
  mcfe_clock_gate u_in_clock_gate (
    .clk         (clk),
    .enable      (dram_rd_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    if (!rst_n) begin
      in_data <= '0;
      in_tag  <= '0;
      in_last <= 1'b0;
    end else begin
      in_data <= dram_rd_data;
      in_tag  <= dram_rd_tag;
      in_last <= dram_rd_last;
    end
  end

  // MID-SPINE REGISTER
  mcfe_clock_gate u_mid_clock_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (mid_clock)
  );

  always_ff @(posedge mid_clock) begin
    if (!rst_n) begin
      rd_data <= '0;
      rd_slot <= '0;
      rd_last <= 1'b0;
    end else begin
      rd_data <= in_data;
      rd_slot <= in_tag[4:0];
      rd_last <= in_last;
    end
  end

endmodule
