// Lowest set bit of a vector, as a one-hot vector and an index, in log depth.
module mcfe_port_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [WIDTH-1:0]         onehot,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] below [LEVELS + 1];  // below[LEVELS][i]: some request under bit i

  // PREFIX OR
  assign below[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign below[level + 1] = below[level] | (below[level] << (1 << level));
  end

  assign onehot = request & ~below[LEVELS];
  assign found  = |request;

  // ENCODE
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | LEVELS'(i);
      end
    end
  end

endmodule
