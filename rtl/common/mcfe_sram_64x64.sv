// Command queue SRAM with its BIST input mux and write clock gate.
module mcfe_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        bist_select,     // register output, held by case analysis

  // FUNCTIONAL PORTS
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  // BIST PORTS
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_data
);

  logic        mux_read_enable;
  logic [5:0]  mux_read_address;
  logic        mux_write_enable;
  logic [5:0]  mux_write_address;
  logic [63:0] mux_write_data;
  logic [63:0] mux_write_mask;
  logic        write_clock;

  // BIST INPUT MUX
  assign mux_read_enable   = bist_select ? bist_read    : read_enable;
  assign mux_read_address  = bist_select ? bist_address : read_address;
  assign mux_write_enable  = bist_select ? bist_write   : write_enable;
  assign mux_write_address = bist_select ? bist_address : write_address;
  assign mux_write_data    = bist_select ? bist_data    : write_data;
  assign mux_write_mask    = bist_select ? '1           : write_mask;

  // The read clock runs free: a gate on it would sit in the batch selector's
  // single-cycle path from the pick to the SRAM address.
  mcfe_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (mux_write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (mux_read_enable),
    .raddr_in  (mux_read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (mux_write_enable),
    .waddr_in  (mux_write_address),
    .wdata_in  (mux_write_data),
    .wmask_in  (mux_write_mask)
  );

endmodule
