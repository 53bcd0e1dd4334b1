// The eight root clock gates and their control.
module mcfe_top_clock_control (
  input  logic            clk,
  input  logic            rst_n,           // synchronous core reset
  input  logic            test_mode,
  input  logic [7:0]      axi_awvalid,     // top pins
  input  logic [7:0]      axi_wvalid,
  input  logic [7:0]      axi_arvalid,
  input  logic [7:0]      clk_req,         // partition outputs, ring_clk domain
  input  logic [7:0]      port_idle,       // partition outputs
  input  logic [7:0]      sleep_ack,       // partition outputs
  input  logic [7:0]      port_enable,     // shadow
  input  logic [15:0]     idle_gate,       // shadow
  input  logic            loaded,          // the top's configuration has loaded since reset
  input  logic            mbist_running,   // register
  output logic [7:0]      port_clk,        // gated clocks to the partitions
  output logic [7:0]      sleep_req,       // registers
  output logic [7:0]      eligible,        // registers: clock running and no handshake
  output logic [7:0]      clock_running,   // registers: gate enable per port
  output logic [7:0]      port_idle_q,     // input registers
  output logic            force_open       // register
);

  logic [7:0] awvalid_q;
  logic [7:0] wvalid_q;
  logic [7:0] arvalid_q;
  logic [7:0] sleep_ack_q;
  logic [7:0] clk_req_sync;
  logic [7:0] enable_q;
  logic [7:0] enable_rise;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q      <= '0;
      wvalid_q       <= '0;
      arvalid_q      <= '0;
      port_idle_q    <= '0;
      sleep_ack_q    <= '0;
      enable_q       <= '0;
      enable_rise    <= '0;
      force_open     <= 1'b1;
    end else begin
      awvalid_q      <= axi_awvalid;
      wvalid_q       <= axi_wvalid;
      arvalid_q      <= axi_arvalid;
      port_idle_q    <= port_idle;
      sleep_ack_q    <= sleep_ack;
      enable_q       <= port_enable;
      enable_rise    <= port_enable & ~enable_q;
      force_open     <= ~loaded | mbist_running;
    end
  end

  mcfe_sync #(.WIDTH(8)) u_clk_req_sync (
    .clk (clk),
    .d   (clk_req),
    .q   (clk_req_sync)
  );

  // GATE FSMS AND ROOT CLOCK GATES
  for (genvar port = 0; port < 8; port++) begin : g_port
    mcfe_top_gate_fsm u_fsm (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .force_open     (force_open),
      .port_enable    (port_enable[port]),
      .enable_rise    (enable_rise[port]),
      .port_idle      (port_idle_q[port]),
      .sleep_ack      (sleep_ack_q[port]),
      .activity       (awvalid_q[port] | wvalid_q[port] | arvalid_q[port]),
      .clk_req        (clk_req_sync[port]),
      .idle_gate      (idle_gate),
      .gate_enable    (clock_running[port]),
      .sleep_req      (sleep_req[port]),
      .eligible       (eligible[port])
    );

    mcfe_clock_gate u_root_clock_gate (
      .clk         (clk),
      .enable      (clock_running[port]),
      .test_enable (test_mode),
      .gated_clk   (port_clk[port])
    );
  end

endmodule
