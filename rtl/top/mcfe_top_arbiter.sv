// Arbiter: at each slot boundary (cycle A) grants at most one port's request.
module mcfe_top_arbiter (
  input  logic             clk,
  input  logic             rst_n,            // synchronous core reset
  input  logic             test_mode,
  input  logic             boundary,         // slot boundary: the arbitration cycle A
  input  logic             pre_boundary,     // the cycle before a boundary
  input  logic             entry_valid,      // slot table entry of this boundary
  input  logic [2:0]       entry_port,
  // partition request outputs
  input  logic [7:0]       req_valid,
  input  logic [7:0]       req_write,
  input  logic [7:0][1:0]  req_class,
  input  logic [7:0]       req_urgent,
  input  logic [7:0]       req_credit,
  input  logic [7:0][3:0]  req_bank,
  input  logic [7:0][16:0] req_row,
  input  logic [7:0][4:0]  req_col,
  input  logic [7:0][4:0]  req_slot,
  // state
  input  logic [7:0]       port_eligible,    // register: clock running, no sleep handshake
  input  logic             write_ok,         // register: four unreserved FIFO entries
  input  logic             command_ok,       // register: the skid buffer can take a command
  input  logic [7:0]       throttle_enable,  // shadow
  input  logic [6:0]       read_threshold,   // shadow
  input  logic [6:0]       write_threshold,  // shadow
  input  logic [6:0]       dram_free_rd,     // pins
  input  logic [6:0]       dram_free_wr,     // pins
  // winner (combinational, cycle A)
  output logic             win_valid,
  output logic [2:0]       win_port,
  output logic             win_write,
  output logic [37:0]      win_command,
  // registered outputs
  output logic [7:0]       gnt_valid,
  output logic             orow_valid,
  output logic [3:0]       orow_bank,
  output logic [16:0]      orow_row
);

  // REQUEST INPUT REGISTERS (clocked in the cycle before a boundary only)
  logic             request_clock;
  logic [7:0]       valid_q;
  logic [7:0]       write_q;
  logic [7:0][1:0]  class_q;
  logic [7:0]       urgent_q;
  logic [7:0]       credit_q;
  logic [7:0][3:0]  bank_q;
  logic [7:0][16:0] row_q;
  logic [7:0][4:0]  col_q;
  logic [7:0][4:0]  slot_q;

  mcfe_clock_gate u_request_clock_gate (
    .clk         (clk),
    .enable      (pre_boundary | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      valid_q  <= '0;
      write_q  <= '0;
      class_q  <= '0;
      urgent_q <= '0;
      credit_q <= '0;
    end else begin
      valid_q  <= req_valid;
      write_q  <= req_write;
      class_q  <= req_class;
      urgent_q <= req_urgent;
      credit_q <= req_credit;
    end
  end

  // command fields: used only through the one-hot winner
  always_ff @(posedge request_clock) begin
    bank_q <= req_bank;
    row_q  <= req_row;
    col_q  <= req_col;
    slot_q <= req_slot;
  end

  // THROTTLE: free entries registered, then compared into a registered flag
  logic [6:0] free_rd_q;
  logic [6:0] free_wr_q;
  logic       read_low_q;
  logic       write_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rd_q   <= '0;
      free_wr_q   <= '0;
      read_low_q  <= 1'b0;
      write_low_q <= 1'b0;
    end else begin
      free_rd_q   <= dram_free_rd;
      free_wr_q   <= dram_free_wr;
      read_low_q  <= free_rd_q < read_threshold;
      write_low_q <= free_wr_q < write_threshold;
    end
  end

  // ELIGIBILITY
  logic [7:0] throttled;
  logic [7:0] eligible;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      throttled[port] = throttle_enable[port] & (class_q[port] == 2'd2)
                      & (write_q[port] ? write_low_q : read_low_q);
      eligible[port]  = valid_q[port] & port_eligible[port] & ~throttled[port]
                      & (~write_q[port] | write_ok) & command_ok & boundary;
    end
  end

  // PRIORITY AND ROUND ROBIN
  logic [2:0] pointer;
  logic       reserved_hit;
  logic [7:0] urgent_vector;
  logic [7:0] credit_vector;
  logic [7:0] candidates;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] any_first;
  logic [7:0] round_robin;
  logic [7:0] win_onehot;

  assign reserved_hit  = entry_valid & eligible[entry_port];
  assign urgent_vector = eligible & urgent_q;
  assign credit_vector = eligible & credit_q;
  assign candidates    = (|urgent_vector) ? urgent_vector
                       : (|credit_vector) ? credit_vector
                       : eligible;
  // candidates at or above the pointer first, then from port 0
  assign upper       = candidates & ~((8'd1 << pointer) - 8'd1);
  assign upper_first = upper & (~upper + 8'd1);
  assign any_first   = candidates & (~candidates + 8'd1);
  assign round_robin = (|upper) ? upper_first : any_first;
  assign win_onehot  = reserved_hit ? (8'd1 << entry_port) : round_robin;
  assign win_valid   = |eligible;

  always_comb begin
    win_port = 3'd0;
    for (int port = 0; port < 8; port++) begin
      if (round_robin[port]) begin
        win_port = 3'(port);
      end
    end
    if (reserved_hit) begin
      win_port = entry_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (win_valid && !reserved_hit) begin
      pointer <= win_port + 3'd1;
    end
  end

  // WINNER FIELDS (and-or over the one-hot winner)
  logic [3:0]  win_bank;
  logic [16:0] win_row;
  logic [4:0]  win_col;
  logic [1:0]  win_class;
  logic        win_urgent;
  logic [4:0]  win_slot;

  always_comb begin
    win_write  = 1'b0;
    win_bank   = '0;
    win_row    = '0;
    win_col    = '0;
    win_class  = '0;
    win_urgent = 1'b0;
    win_slot   = '0;
    for (int port = 0; port < 8; port++) begin
      win_write  = win_write  | (win_onehot[port] & write_q[port]);
      win_bank   = win_bank   | ({4{win_onehot[port]}}  & bank_q[port]);
      win_row    = win_row    | ({17{win_onehot[port]}} & row_q[port]);
      win_col    = win_col    | ({5{win_onehot[port]}}  & col_q[port]);
      win_class  = win_class  | ({2{win_onehot[port]}}  & class_q[port]);
      win_urgent = win_urgent | (win_onehot[port] & urgent_q[port]);
      win_slot   = win_slot   | ({5{win_onehot[port]}}  & slot_q[port]);
    end
  end

  assign win_command = {win_write, win_bank, win_row, win_col, win_class, win_urgent,
                        win_port, win_slot};

  // GRANT AND OPEN-ROW BROADCAST REGISTERS
  logic orow_clock;

  mcfe_clock_gate u_orow_clock_gate (
    .clk         (clk),
    .enable      (boundary | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (orow_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid  <= '0;
      orow_valid <= 1'b0;
    end else begin
      gnt_valid  <= win_valid ? win_onehot : 8'd0;
      orow_valid <= win_valid;
    end
  end

  always_ff @(posedge orow_clock) begin
    if (!rst_n) begin
      orow_bank <= '0;
      orow_row  <= '0;
    end else begin
      orow_bank <= win_bank;
      orow_row  <= win_row;
    end
  end

endmodule
