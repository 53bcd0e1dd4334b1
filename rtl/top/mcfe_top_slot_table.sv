// Slot timing and the 64-slot reservation table.
module mcfe_top_slot_table (
  input  logic           clk,
  input  logic           rst_n,         // synchronous core reset
  input  logic [63:0]    slot_valid,    // shadow table
  input  logic [63:0][2:0] slot_port,   // shadow table
  output logic           boundary,      // slot boundary: the arbitration cycle A
  output logic           pre_boundary,  // the cycle before a boundary
  output logic           entry_valid,   // register: the boundary's slot is reserved
  output logic [2:0]     entry_port     // register: its port
);

  logic [5:0] pointer;
  logic [3:0] phase;   // one-hot: phase[0] is a slot boundary

  assign boundary     = phase[0];
  assign pre_boundary = phase[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 4'b0001;
      pointer     <= '0;
      entry_valid <= 1'b0;
      entry_port  <= '0;
    end else begin
      phase <= {phase[2:0], phase[3]};
      if (phase[0]) begin
        pointer <= pointer + 6'd1;
      end
      if (phase[3]) begin
        entry_valid <= slot_valid[pointer];
        entry_port  <= slot_port[pointer];
      end
    end
  end

endmodule
