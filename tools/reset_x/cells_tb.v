`timescale 1ps / 1ps

module cells_tb;

  reg clk = 1'b0;
  reg data = 1'b1;
  reg scan_enable = 1'b0;
  reg scan_data = 1'bx;
  reg enable = 1'bx;
  reg test_enable = 1'b0;
  reg [5:0] address = 6'd0;
  integer errors = 0;

  wire scan_qn;
  wire plain_qn;
  wire gated_clk;
  wire gated_qn;
  wire [63:0] read_data;
  wire [63:0] wide_read_data;

  SDFHx1_ASAP7_75t_L u_scan_flop (.CLK(clk), .D(data), .SE(scan_enable), .SI(scan_data), .QN(scan_qn));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(data), .QN(plain_qn));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_gated_flop (.CLK(gated_clk), .D(data), .QN(gated_qn));
  fakeregfile_64x64 u_sram (.rclk(clk), .ren_in(1'b1), .raddr_in(address), .rdata_out(read_data),
                            .wclk(1'b0), .wen_in(1'b0), .waddr_in(6'd0), .wdata_in(64'd0), .wmask_in(64'd0));
  fakeregfile_128x64 u_wide_sram (.rclk(clk), .ren_in(1'b1), .raddr_in({1'b1, address}), .rdata_out(wide_read_data),
                                  .wclk(1'b0), .wen_in(1'b0), .waddr_in(7'd0), .wdata_in(64'd0), .wmask_in(64'd0));

  task compare(input string what, input logic actual, input logic expected);
    begin
      if (actual !== expected) begin
        $display("cell models: %0s is %b, expected %b", what, actual, expected);
        errors = errors + 1;
      end
    end
  endtask

  task cycle;
    begin
      #500 clk = 1'b1;
      #500 clk = 1'b0;
      #100;
    end
  endtask

  initial begin
    // POWER-UP STATE
    #100;
    compare("SDFH QN before a clock edge", scan_qn, 1'bx);
    compare("DFFHQN QN before a clock edge", plain_qn, 1'bx);

    // UNKNOWN GATE ENABLE
    // The gated clock rises to X, so the flop behind it must stay unknown.
    cycle;
    compare("ICG GCLK low with ENA unknown", gated_clk, 1'b0);
    compare("flop behind a gate with ENA unknown", gated_qn, 1'bx);
    compare("SDFH QN after D=1 with SE=0 and SI unknown", scan_qn, 1'b0);
    compare("DFFHQN QN after D=1", plain_qn, 1'b0);
    compare("64x64 SRAM read of a word never written", ^read_data, 1'bx);
    compare("128x64 SRAM read of a word never written", ^wide_read_data, 1'bx);

    // UNKNOWN DATA AND SCAN SHIFT
    data = 1'bx;
    cycle;
    compare("SDFH QN after D unknown", scan_qn, 1'bx);
    data = 1'b0;
    scan_enable = 1'b1;
    scan_data = 1'b1;
    cycle;
    compare("SDFH QN after SI=1 with SE=1", scan_qn, 1'b0);

    // KNOWN GATE ENABLE
    enable = 1'b1;
    data = 1'b1;
    cycle;
    compare("flop behind an open gate", gated_qn, 1'b0);
    enable = 1'b0;
    data = 1'b0;
    cycle;
    compare("flop behind a closed gate", gated_qn, 1'b0);
    test_enable = 1'b1;
    cycle;
    compare("flop behind a gate held open by SE", gated_qn, 1'b1);

    if (errors == 0) $display("cell models: PASS");
    else $fatal(1, "cell models: FAIL (%0d)", errors);
    $finish;
  end

endmodule
