// Ring node of the port: registers, update handshake, core shadows and held status.
module mcfe_port_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // partition pin
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        clk_req,

  input  logic        clk,
  input  logic        rst_n,           // registered core reset
  input  logic        test_mode,
  input  logic        status_idle,
  input  logic [5:0]  status_fail,
  output logic        loaded,
  output logic [1:0]  port_type,
  output logic [7:0]  read_timeout,
  output logic [7:0]  write_timeout,
  output logic [7:0]  age_limit,
  output logic [11:0] credit_period,
  output logic [3:0]  credit_max
);

  localparam logic [7:0] ADDRESS_PORT_TYPE     = 8'h00;
  localparam logic [7:0] ADDRESS_READ_TIMEOUT  = 8'h01;
  localparam logic [7:0] ADDRESS_WRITE_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDRESS_AGE_LIMIT     = 8'h03;
  localparam logic [7:0] ADDRESS_CREDIT_PERIOD = 8'h04;
  localparam logic [7:0] ADDRESS_CREDIT_MAX    = 8'h05;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h07;
  localparam logic [7:0] ADDRESS_BIST_FAIL     = 8'h08;

  // RING SIDE
  logic        ring_reset_n;           // input register of the ring reset
  logic        register_reset_n;       // one cycle later, for the configuration registers
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        start;
  logic        busy;
  logic        done;
  logic        control_update;
  logic [1:0]  ring_port_type;
  logic [7:0]  ring_read_timeout;
  logic [7:0]  ring_write_timeout;
  logic [7:0]  ring_age_limit;
  logic [11:0] ring_credit_period;
  logic [3:0]  ring_credit_max;
  logic        ring_idle;
  logic [5:0]  ring_fail;

  // CORE SIDE
  logic        load;
  logic        shadow_clk;
  logic        held_idle;
  logic [5:0]  held_fail;

  always_ff @(posedge ring_clk) begin
    ring_reset_n     <= ring_rst_n;
    register_reset_n <= ring_reset_n;
  end

  // HOP
  // The hardened partitions are identical, so each one answers to node 1 and
  // counts the node field of every header down by one as it passes.
  mcfe_ring_hop #(.NODE(4'd1), .RELATIVE(1'b1)) u_hop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // REGISTERS
  // The configuration registers leave reset one cycle after the handshake,
  // so a core load in flight at a ring reset copies settled values.
  assign start = reg_write & ~busy & (reg_address == ADDRESS_CONTROL) & reg_write_data[0];

  always_ff @(posedge ring_clk) begin
    if (!register_reset_n) begin
      ring_port_type     <= 2'd2;
      ring_read_timeout  <= 8'd16;
      ring_write_timeout <= 8'd16;
      ring_age_limit     <= 8'd64;
      ring_credit_period <= 12'd32;
      ring_credit_max    <= 4'd8;
    end else if (reg_write && !busy) begin
      case (reg_address)
        ADDRESS_PORT_TYPE:     ring_port_type     <= reg_write_data[1:0];
        ADDRESS_READ_TIMEOUT:  ring_read_timeout  <= reg_write_data[7:0];
        ADDRESS_WRITE_TIMEOUT: ring_write_timeout <= reg_write_data[7:0];
        ADDRESS_AGE_LIMIT:     ring_age_limit     <= reg_write_data[7:0];
        ADDRESS_CREDIT_PERIOD: ring_credit_period <= reg_write_data[11:0];
        ADDRESS_CREDIT_MAX:    ring_credit_max    <= reg_write_data[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      control_update <= 1'b0;
      ring_idle      <= 1'b0;
      ring_fail      <= '0;
    end else begin
      if (start) begin
        control_update <= 1'b1;
      end else if (done) begin
        control_update <= 1'b0;
      end
      if (done) begin
        ring_idle <= held_idle;
        ring_fail <= held_fail;
      end
    end
  end

  always_comb begin
    case (reg_address)
      ADDRESS_PORT_TYPE:     reg_read_data = {14'd0, ring_port_type};
      ADDRESS_READ_TIMEOUT:  reg_read_data = {8'd0, ring_read_timeout};
      ADDRESS_WRITE_TIMEOUT: reg_read_data = {8'd0, ring_write_timeout};
      ADDRESS_AGE_LIMIT:     reg_read_data = {8'd0, ring_age_limit};
      ADDRESS_CREDIT_PERIOD: reg_read_data = {4'd0, ring_credit_period};
      ADDRESS_CREDIT_MAX:    reg_read_data = {12'd0, ring_credit_max};
      ADDRESS_CONTROL:       reg_read_data = {15'd0, control_update};
      ADDRESS_STATUS:        reg_read_data = {14'd0, ring_idle, busy};
      ADDRESS_BIST_FAIL:     reg_read_data = {10'd0, ring_fail};
      default:               reg_read_data = '0;
    endcase
  end

  // HANDSHAKE
  mcfe_update_handshake u_handshake (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .loaded     (loaded)
  );

  assign clk_req = busy;

  // SHADOWS AND HELD STATUS
  mcfe_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      port_type     <= 2'd2;
      read_timeout  <= 8'd16;
      write_timeout <= 8'd16;
      age_limit     <= 8'd64;
      credit_period <= 12'd32;
      credit_max    <= 4'd8;
      held_idle     <= 1'b0;
      held_fail     <= '0;
    end else begin
      port_type     <= ring_port_type;
      read_timeout  <= ring_read_timeout;
      write_timeout <= ring_write_timeout;
      age_limit     <= ring_age_limit;
      credit_period <= ring_credit_period;
      credit_max    <= ring_credit_max;
      held_idle     <= status_idle;
      held_fail     <= status_fail;
    end
  end

endmodule
