// Next run of a burst: the beats of one burst that fall in one 64-byte line.
module mcfe_port_run (
  input  logic [50:0] head,            // id, address, length, size, burst
  input  logic        active,          // the burst has issued runs already
  input  logic [25:0] context_line,
  input  logic [7:0]  context_remaining,
  output logic [5:0]  id,
  output logic [25:0] line,
  output logic [5:0]  offset,
  output logic [5:0]  count,           // beats in the run minus one
  output logic [2:0]  size,
  output logic [2:0]  wrap_exponent,
  output logic        last,
  output logic [25:0] next_line,
  output logic [7:0]  next_remaining   // beats after the run minus one
);

  logic [31:0] address;
  logic [7:0]  length;
  logic [7:0]  remaining;              // beats left minus one
  logic        wrap;
  logic [1:0]  region_lines;           // lines of a wrap region minus one
  logic        wrap_in_line;
  logic [5:0]  size_mask;
  logic [5:0]  to_line_end;            // beats up to the end of the line minus one

  // BURST FIELDS
  assign id        = head[50:45];
  assign length    = head[12:5];
  assign size      = (head[4:2] > 3'd4) ? 3'd4 : head[4:2];
  assign address   = active ? {context_line, 6'd0} : head[44:13];
  assign remaining = active ? context_remaining : length;
  assign wrap      = (head[1:0] == 2'd2)
                   & ((length == 8'd1) | (length == 8'd3) | (length == 8'd7) | (length == 8'd15));

  assign region_lines = 2'((8'(length[3:0]) << size) >> 6);
  assign wrap_in_line = wrap & (region_lines == 2'd0);

  always_comb begin
    wrap_exponent = 3'd6;
    if (wrap_in_line) begin
      case (length[3:0])
        4'd1:    wrap_exponent = size + 3'd1;
        4'd3:    wrap_exponent = size + 3'd2;
        4'd7:    wrap_exponent = size + 3'd3;
        default: wrap_exponent = size + 3'd4;
      endcase
    end
  end

  // RUN LENGTH
  // A wrap within one line is a single run. Otherwise the run ends at the
  // line end or at the burst end, whichever comes first.
  assign size_mask   = 6'((7'd1 << size) - 7'd1);
  assign offset      = address[5:0] & ~size_mask;
  assign to_line_end = (~offset) >> size;
  assign last        = wrap_in_line | (remaining <= 8'(to_line_end));
  assign count       = last ? remaining[5:0] : to_line_end;
  assign line        = address[31:6];

  assign next_remaining = remaining - 8'(to_line_end) - 8'd1;

  // A wrap over several lines steps through the lines of its region only.
  always_comb begin
    next_line = line + 26'd1;
    if (wrap) begin
      next_line[1:0]  = (line[1:0] & ~region_lines) | ((line[1:0] + 2'd1) & region_lines);
      next_line[25:2] = line[25:2];
    end
  end

endmodule
