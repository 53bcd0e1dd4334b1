`timescale 1ps / 1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #625 clk = ~clk;
  always #5000 ring_clk = ~ring_clk;

  integer ring_reset_cycles = 8;         // ring_clk rising edges with ring_rst_n low
  integer core_reset_cycles = 64;        // clk rising edges with rst_n low
  integer run_cycles = 400;              // clk cycles after rst_n rises
  reg     response_ready = 1'b1;         // idle value of bready and rready

  // At the top the reset pins pass two synchronizer stages and up to four
  // registers before they reach the readies, so the core-reset outputs are
  // judged from the ninth clk cycle, as in the top-level testbench, and
  // ring_out_valid from the fourth ring_clk cycle.
  localparam CORE_SETTLE = 8;
  localparam RING_SETTLE = 3;

  `include "reset_x_dut.vh"

  // REPORTING
  localparam CORE_RESET = 0;
  localparam RING_RESET = 1;
  localparam AFTER_RESET = 2;
  localparam RUN_END = 3;

  reg [OUTPUTS-1:0] flagged [0:3];
  reg [OUTPUTS-1:0] flagged_any = {OUTPUTS{1'b0}};
  string            phase_name [0:3];
  integer           judged [0:3];
  integer           failed = 0;

  // Each output is printed the first time it fails in each phase. The phase
  // is passed down rather than kept in a shared variable, because Icarus may
  // run another process between a task call and its body.
  task report;
    input integer phase;
    input integer index;
    input string name;
    input string value;
    begin
      if (!flagged[phase][index])
        $display("reset x: %0s at %0t ps: %0s = %0s", phase_name[phase], $time, name, value);
      if (!flagged_any[index]) failed = failed + 1;
      flagged[phase][index] = 1'b1;
      flagged_any[index] = 1'b1;
    end
  endtask

  // SEQUENCE
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer end_cycle = -1;
  integer boot_cycle = -1;
  integer phase;

  always @(posedge clk) core_cycle = core_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  initial begin
    for (phase = 0; phase < 4; phase = phase + 1) begin
      flagged[phase] = {OUTPUTS{1'b0}};
      judged[phase] = 0;
    end
    phase_name[CORE_RESET] = "core reset";
    phase_name[RING_RESET] = "ring reset";
    phase_name[AFTER_RESET] = "after reset";
    phase_name[RUN_END] = "end of run";
    if ($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ;
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) ;
    if ($value$plusargs("run_cycles=%d", run_cycles)) ;
    if ($value$plusargs("response_ready=%d", response_ready)) ;
    $display("reset x: ring_rst_n low for %0d ring_clk cycles, rst_n low for %0d clk cycles, then %0d clk cycles",
             ring_reset_cycles, core_reset_cycles, run_cycles);
    $display("reset x: bready and rready held at %0d", response_ready);
  end

  // Each reset is released a little after a rising edge of its own clock, as
  // a register in the top would release it.
  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #2000 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (core_reset_cycles) @(posedge clk);
    #375 rst_n = 1'b1;
    end_cycle = core_cycle + run_cycles;
  end

  // CHECKS
  // All clk checks and the end of the run are in one process, so that no two
  // checks of one output can meet at one edge.
  always @(negedge clk) begin
    if (!rst_n && core_cycle > CORE_SETTLE) begin
      check_low_in_core_reset(CORE_RESET);
      judged[CORE_RESET] = judged[CORE_RESET] + 1;
    end
    if (rst_n && ring_rst_n) begin
      check_known(AFTER_RESET);
      judged[AFTER_RESET] = judged[AFTER_RESET] + 1;
      if (boot_cycle < 0 && address_readies === 1'b1) boot_cycle = core_cycle;
    end
    if (rst_n && core_cycle >= end_cycle) begin
      check_known(RUN_END);
      check_readies_high(RUN_END);
      $display("reset x: judged %0d clk edges in core reset, %0d ring_clk edges in ring reset, %0d clk edges after",
               judged[CORE_RESET], judged[RING_RESET], judged[AFTER_RESET]);
      if (boot_cycle < 0) $display("reset x: the AXI address readies did not rise after the boot load");
      else $display("reset x: AXI address readies high from clk cycle %0d", boot_cycle);
      $display("reset x: checked %0d control outputs, %0d failed", OUTPUTS, failed);
      $finish;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_cycle > RING_SETTLE) begin
      check_low_in_ring_reset(RING_RESET);
      judged[RING_RESET] = judged[RING_RESET] + 1;
    end
  end

endmodule
