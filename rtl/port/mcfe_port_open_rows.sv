// Open-row table: the row of the last grant to each bank, from every port's grants.
module mcfe_port_open_rows (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        orow_valid,
  input  logic [3:0]  orow_bank,
  input  logic [16:0] orow_row,
  input  logic [3:0]  lookup_bank,
  input  logic [16:0] lookup_row,
  output logic        lookup_hit
);

  logic [15:0] open;
  logic [16:0] open_row [16];
  logic [15:0] update;

  // TABLE
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic bank_clk;

    assign update[bank] = orow_valid & (orow_bank == 4'(bank));

    mcfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (update[bank]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk)
    );

    logic [16:0] row_q;

    always_ff @(posedge bank_clk) begin
      row_q <= orow_row;
    end

    assign open_row[bank] = row_q;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      open <= '0;
    end else begin
      open <= open | update;
    end
  end

  // LOOKUP
  // The update of this cycle wins over the table, as it does for the queued entries.
  always_comb begin
    if (orow_valid && orow_bank == lookup_bank) begin
      lookup_hit = (orow_row == lookup_row);
    end else begin
      lookup_hit = open[lookup_bank] & (open_row[lookup_bank] == lookup_row);
    end
  end

endmodule
