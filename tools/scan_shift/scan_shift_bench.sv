// Flushes every scan chain of two copies of a netlist and unloads them after capture.
`timescale 1ns / 1ps

module scan_shift_bench #(
  parameter int CHAINS = 1,
  parameter int FUNCTIONAL_BITS = 1
);

  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       scan_en;
  logic                       test_mode;
  logic [CHAINS-1:0]          scan_in_quiet;
  logic [CHAINS-1:0]          scan_in_toggle;
  logic [CHAINS-1:0]          scan_out_quiet;
  logic [CHAINS-1:0]          scan_out_toggle;
  logic [FUNCTIONAL_BITS-1:0] functional;

  // The quiet copy holds scan_in low through capture, the toggle copy does
  // not. Every other input of the two copies is the same net.
  `include "scan_shift_duts.svh"

  function automatic logic [CHAINS-1:0] random_chains();
    logic [CHAINS-1:0] value;
    for (int chain = 0; chain < CHAINS; chain++) value[chain] = 1'($urandom);
    return value;
  endfunction

  function automatic logic [FUNCTIONAL_BITS-1:0] random_functional();
    logic [FUNCTIONAL_BITS-1:0] value;
    for (int bit_index = 0; bit_index < FUNCTIONAL_BITS; bit_index++) value[bit_index] = 1'($urandom);
    return value;
  endfunction

  task automatic pulse_clocks(input logic pulse_clk, input logic pulse_ring_clk);
    clk      = pulse_clk;
    ring_clk = pulse_ring_clk;
    #5;
    clk      = 1'b0;
    ring_clk = 1'b0;
  endtask

  int stream;

  // Inputs change at the falling edge, and scan_out is sampled 5 ns later,
  // just before the rising edge.
  task automatic shift(input string phase, input int unsigned cycles, input logic pulse_clk,
                       input logic pulse_ring_clk);
    logic [CHAINS-1:0] pattern;
    repeat (cycles) begin
      pattern        = random_chains();
      scan_in_quiet  = pattern;
      scan_in_toggle = pattern;
      #5;
      $fwrite(stream, "%s %b %b %b\n", phase, pattern, scan_out_quiet, scan_out_toggle);
      pulse_clocks(pulse_clk, pulse_ring_clk);
    end
  endtask

  initial begin
    int unsigned shift_cycles;
    int unsigned capture_cycles;
    int unsigned unload_cycles;
    string       stream_name;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles) ||
        !$value$plusargs("capture_cycles=%d", capture_cycles) ||
        !$value$plusargs("unload_cycles=%d", unload_cycles) ||
        !$value$plusargs("stream=%s", stream_name)) begin
      $fatal(1, "scan_shift_bench needs +shift_cycles, +capture_cycles, +unload_cycles and +stream");
    end
    stream = $fopen(stream_name, "w");
    if (stream == 0) $fatal(1, "cannot write %s", stream_name);

    // SHIFT ON EACH CLOCK, THEN ON BOTH
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    functional     = random_functional();
    scan_in_quiet  = '0;
    scan_in_toggle = '0;
    shift("shift_clk", shift_cycles, 1'b1, 1'b0);
    shift("shift_ring_clk", shift_cycles, 1'b0, 1'b1);
    shift("shift", shift_cycles, 1'b1, 1'b1);

    // CAPTURE
    scan_en = 1'b0;
    repeat (capture_cycles) begin
      functional     = random_functional();
      scan_in_quiet  = '0;
      scan_in_toggle = random_chains();
      #5;
      pulse_clocks(1'b1, 1'b1);
    end

    // UNLOAD
    scan_en        = 1'b1;
    scan_in_quiet  = '0;
    scan_in_toggle = '0;
    repeat (unload_cycles) begin
      #5;
      $fwrite(stream, "unload %b %b\n", scan_out_quiet, scan_out_toggle);
      pulse_clocks(1'b1, 1'b1);
    end

    $fwrite(stream, "end\n");
    $fclose(stream);
    $finish;
  end

endmodule
