// Multi-stage synchronizer for a level crossing into the clk domain.
module mcfe_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // No reset on the stages, so that nothing but the flops' own chain loads them
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign q = stage[STAGES - 1];

endmodule
