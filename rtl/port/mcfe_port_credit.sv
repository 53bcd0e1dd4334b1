// Credit regulator: token bucket with one token per grant.
module mcfe_port_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        refill,          // until loaded, and when the clock restarts
  input  logic [11:0] credit_period,
  input  logic [3:0]  credit_max,
  input  logic        grant,
  output logic        req_credit
);

  logic [3:0]  tokens;
  logic [11:0] period_count;
  logic        gain;
  logic [3:0]  tokens_next;

  // PERIOD
  assign gain = (period_count + 12'd1 >= credit_period);

  always_ff @(posedge clk) begin
    if (!rst_n || gain) begin
      period_count <= '0;
    end else begin
      period_count <= period_count + 12'd1;
    end
  end

  // BUCKET
  always_comb begin
    tokens_next = tokens;
    if (gain && !grant && tokens < credit_max) begin
      tokens_next = tokens + 4'd1;
    end else if (grant && !gain && tokens != 4'd0) begin
      tokens_next = tokens - 4'd1;
    end
    if (tokens_next > credit_max) begin
      tokens_next = credit_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || refill) begin
      tokens     <= credit_max;
      req_credit <= (credit_max != 4'd0);
    end else begin
      tokens     <= tokens_next;
      req_credit <= (tokens_next != 4'd0);
    end
  end

endmodule
