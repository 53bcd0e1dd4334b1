// Batch selector: oldest urgent entry, else oldest row hit, else oldest entry.
module mcfe_port_selector #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     insert_valid,
  input  logic [DEPTH-1:0]         insert_onehot,
  input  logic                     pick_enable,
  input  logic [DEPTH-1:0]         candidate,
  input  logic [DEPTH-1:0]         expired,        // urgent or overdue
  input  logic [DEPTH-1:0]         row_hit,        // registered hit merged with this cycle's open row
  output logic                     pick_valid,
  output logic [DEPTH-1:0]         pick_onehot,
  output logic [$clog2(DEPTH)-1:0] pick_index
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic             age_clk;
  logic [DEPTH-1:0] older [DEPTH];   // older[i][j]: entry j was written before entry i
  logic [DEPTH-1:0] expired_set;
  logic [DEPTH-1:0] hit_set;
  logic [DEPTH-1:0] pick_set;

  // AGE MATRIX
  // Only the upper triangle is stored. It changes only when an entry is
  // written, so it sits behind one clock gate.
  mcfe_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  for (genvar j = 0; j < DEPTH; j++) begin : g_row
    for (genvar i = 0; i < DEPTH; i++) begin : g_column
      if (j < i) begin : g_stored
        logic written_before;
        always_ff @(posedge age_clk) begin
          if (insert_onehot[i]) begin
            written_before <= 1'b1;
          end else if (insert_onehot[j]) begin
            written_before <= 1'b0;
          end
        end
        assign older[i][j] = written_before;
      end else if (j > i) begin : g_mirrored
        assign older[i][j] = ~g_row[i].g_column[j].g_stored.written_before;
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // CANDIDATE SET
  assign expired_set = candidate & expired;
  assign hit_set     = candidate & row_hit;

  always_comb begin
    if (|expired_set) begin
      pick_set = expired_set;
    end else if (|hit_set) begin
      pick_set = hit_set;
    end else begin
      pick_set = candidate;
    end
  end

  // OLDEST PICK
  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    assign pick_onehot[i] = pick_set[i] & ~(|(pick_set & older[i]));
  end

  assign pick_valid = pick_enable & (|candidate);

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick_onehot[i]) begin
        pick_index = pick_index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
