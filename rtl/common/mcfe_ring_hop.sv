// One node of the configuration ring, with an input and an output register.
module mcfe_ring_hop #(
  parameter logic [3:0] NODE     = 4'd0,
  parameter bit         RELATIVE = 1'b0    // count the node field down by one at every hop
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ  = 2'd2;

  logic        in_valid;
  logic [15:0] in_data;
  logic        previous_valid;     // word before the one in the input register
  logic        data_phase;         // input register holds the word after a header
  logic        header_write;       // the last header writes this node
  logic        header_read;        // the last header reads this node
  logic [7:0]  header_address;
  logic        is_header;
  logic        is_data;
  logic        addressed;
  logic [15:0] out_word;

  // INPUT REGISTER
  // After a ring reset a header is recognized only behind an idle cycle, so a
  // frame cut by the reset is passed on untouched.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid       <= 1'b0;
      in_data        <= '0;
      previous_valid <= 1'b1;
    end else begin
      in_valid       <= ring_in_valid;
      in_data        <= ring_in_data;
      previous_valid <= in_valid;
    end
  end

  // FRAME DECODE
  assign is_header = in_valid & ~previous_valid;
  assign is_data   = in_valid & data_phase;
  assign addressed = (in_data[13:10] == NODE)
                   & ((in_data[15:14] == OPERATION_WRITE) | (in_data[15:14] == OPERATION_READ));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase     <= 1'b0;
      header_write   <= 1'b0;
      header_read    <= 1'b0;
      header_address <= '0;
    end else begin
      data_phase <= is_header;
      if (is_header) begin
        header_write   <= addressed & (in_data[15:14] == OPERATION_WRITE);
        header_read    <= addressed & (in_data[15:14] == OPERATION_READ);
        header_address <= in_data[7:0];
      end
    end
  end

  // REGISTER ACCESS
  assign reg_write      = is_data & header_write;
  assign reg_address    = header_address;
  assign reg_write_data = in_data;

  always_comb begin
    out_word = in_data;
    if (is_header && addressed) begin
      out_word[9] = 1'b1;
    end
    if (is_header && RELATIVE) begin
      out_word[13:10] = in_data[13:10] - 4'd1;
    end
    if (is_data && header_read) begin
      out_word = reg_read_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= out_word;
    end
  end

endmodule
