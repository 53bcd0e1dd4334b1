// Reset synchronizers and distribution of the top.
module mcfe_top_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,            // pin, asynchronous
  input  logic       ring_rst_n,       // pin, asynchronous
  output logic       core_rst_n,       // register: synchronous reset of the top's core logic
  output logic       ring_reset_n,     // register: synchronous reset of the top's ring logic
  output logic [7:0] port_rst_n,       // register per partition
  output logic [7:0] port_ring_rst_n   // register per partition
);

  localparam int STRETCH = 16;

  logic       core_sync_n;
  logic       ring_sync_n;
  logic [3:0] stretch_count;

  mcfe_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  mcfe_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  // CORE RESET STRETCH
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
      core_rst_n    <= 1'b0;
    end else if (!core_rst_n) begin
      stretch_count <= stretch_count + 4'd1;
      core_rst_n    <= stretch_count == 4'(STRETCH - 1);
    end
  end

  always_ff @(posedge clk) begin
    port_rst_n <= {8{core_rst_n}};
  end

  // RING RESET
  always_ff @(posedge ring_clk) begin
    ring_reset_n    <= ring_sync_n;
    port_ring_rst_n <= {8{ring_sync_n}};
  end

endmodule
