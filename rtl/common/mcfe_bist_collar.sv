// BIST collar of one partition's six macros, with a sticky fail flag per macro.
module mcfe_bist_collar (
  input  logic             clk,
  input  logic             rst_n,            // synchronous core reset
  input  logic             bist_active,      // partition pins; the collar registers them first
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [6:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_checker,
  input  logic             bist_clear,
  output logic             bist_select,      // register output, to every wrapper's bist_select
  output logic             queue_bist_read,  // to the 64x64 wrapper, low when the address is above 63
  output logic             queue_bist_write,
  output logic             buffer_bist_read, // to the five 128x64 wrappers
  output logic             buffer_bist_write,
  output logic [6:0]       bist_address,     // 64x64 takes bits 5:0
  output logic [63:0]      bist_pattern,
  input  logic [5:0][63:0] macro_read_data,  // 0 queue, 1 write data low, 2 write data high, 3 write strobes, 4 read data low, 5 read data high
  output logic [5:0]       fail              // sticky, cleared by bist_clear
);

  // INPUT REGISTERS
  logic       active_q;
  logic       write_q;
  logic       read_q;
  logic       clear_q;
  logic [6:0] address_q;
  logic       even_q;     // pattern value of the even bits
  logic       odd_q;      // pattern value of the odd bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      clear_q   <= 1'b0;
      address_q <= '0;
      even_q    <= 1'b0;
      odd_q     <= 1'b0;
    end else begin
      active_q  <= bist_active;
      write_q   <= bist_active & bist_write;
      read_q    <= bist_active & bist_read;
      clear_q   <= bist_active & bist_clear;
      address_q <= bist_addr;
      even_q    <= bist_data ^ (bist_checker &  bist_addr[0]);
      odd_q     <= bist_data ^ (bist_checker & ~bist_addr[0]);
    end
  end

  // WRAPPER BIST LEGS
  assign bist_select       = active_q;
  assign queue_bist_read   = read_q  & ~address_q[6];
  assign queue_bist_write  = write_q & ~address_q[6];
  assign buffer_bist_read  = read_q;
  assign buffer_bist_write = write_q;
  assign bist_address      = address_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      bist_pattern[bit_index] = bit_index[0] ? odd_q : even_q;
    end
  end

  // COMPARE STAGE: the read data of an operation arrives one cycle after it
  logic        compare_queue_q;
  logic        compare_buffer_q;
  logic        expect_even_q;
  logic        expect_odd_q;
  logic [63:0] expected;
  logic [5:0]  mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_queue_q  <= 1'b0;
      compare_buffer_q <= 1'b0;
      expect_even_q    <= 1'b0;
      expect_odd_q     <= 1'b0;
    end else begin
      compare_queue_q  <= queue_bist_read;
      compare_buffer_q <= buffer_bist_read;
      expect_even_q    <= even_q;
      expect_odd_q     <= odd_q;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      expected[bit_index] = bit_index[0] ? expect_odd_q : expect_even_q;
    end
    mismatch[0] = compare_queue_q & (|(macro_read_data[0] ^ expected));
    for (int macro = 1; macro < 6; macro++) begin
      mismatch[macro] = compare_buffer_q & (|(macro_read_data[macro] ^ expected));
    end
  end

  // STICKY FAIL FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
