// Ring node 0 of the top with its registers, shadows and held status.
module mcfe_top_registers (
  input  logic             ring_clk,
  input  logic             ring_rst_n,       // synchronous ring reset
  input  logic             clk,
  input  logic             rst_n,            // synchronous core reset
  input  logic             test_mode,
  // ring
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,
  // core status
  input  logic [7:0]       port_idle,        // input registers
  input  logic [7:0]       clock_running,    // root gate enables
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [15:0]      mbist_cycles,
  // core shadows and control
  output logic [7:0]       port_enable,
  output logic [7:0]       throttle_enable,
  output logic [6:0]       read_threshold,
  output logic [6:0]       write_threshold,
  output logic [15:0]      idle_gate,
  output logic [63:0]      slot_valid,
  output logic [63:0][2:0] slot_port,
  output logic             shadow_load,      // pulse: shadows load at the end of this cycle
  output logic             loaded,           // register: loaded since the core reset
  output logic             mbist_start       // pulse: accepted MBIST start
);

  localparam logic [7:0] ADDRESS_PORT_ENABLE     = 8'h00;
  localparam logic [7:0] ADDRESS_THROTTLE_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD       = 8'h02;
  localparam logic [7:0] ADDRESS_IDLE_GATE       = 8'h03;
  localparam logic [7:0] ADDRESS_CONTROL         = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h05;
  localparam logic [7:0] ADDRESS_PORT_STATUS     = 8'h06;
  localparam logic [7:0] ADDRESS_MBIST_CYCLES    = 8'h07;

  // RING HOP AND HANDSHAKE
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        update_start;
  logic        busy;
  logic        done;

  mcfe_ring_hop #(.NODE(4'd0)) u_hop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  mcfe_update_handshake u_update (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (update_start),
    .busy       (busy),
    .done       (done),
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (shadow_load),
    .loaded     (loaded)
  );

  // RING-SIDE REGISTERS
  logic             write_accepted;
  logic             ring_clock;
  logic [7:0]       ring_port_enable;
  logic [7:0]       ring_throttle_enable;
  logic [6:0]       ring_read_threshold;
  logic [6:0]       ring_write_threshold;
  logic [15:0]      ring_idle_gate;
  logic [1:0]       ring_control;
  logic [63:0]      ring_slot_valid;
  logic [63:0][2:0] ring_slot_port;
  logic [3:0]       ring_status;        // held: {fail, refused, done, running}
  logic [15:0]      ring_port_status;   // held
  logic [15:0]      ring_mbist_cycles;  // held

  // held status in the core
  logic [3:0]       held_status;
  logic [15:0]      held_port_status;
  logic [15:0]      held_mbist_cycles;

  assign write_accepted = reg_write & ~busy;
  assign update_start   = write_accepted & (reg_address == ADDRESS_CONTROL) & reg_write_data[0];

  mcfe_clock_gate u_ring_clock_gate (
    .clk         (ring_clk),
    .enable      (reg_write | done | ~ring_rst_n),
    .test_enable (test_mode),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      ring_port_enable     <= 8'hff;
      ring_throttle_enable <= 8'h00;
      ring_read_threshold  <= 7'd16;
      ring_write_threshold <= 7'd16;
      ring_idle_gate       <= 16'd0;
      ring_control         <= 2'd0;
      ring_slot_valid      <= '0;
      ring_slot_port       <= '0;
      ring_status          <= '0;
      ring_port_status     <= '0;
      ring_mbist_cycles    <= '0;
    end else begin
      if (write_accepted) begin
        unique case (reg_address)
          ADDRESS_PORT_ENABLE:     ring_port_enable     <= reg_write_data[7:0];
          ADDRESS_THROTTLE_ENABLE: ring_throttle_enable <= reg_write_data[7:0];
          ADDRESS_THRESHOLD: begin
            ring_read_threshold  <= reg_write_data[6:0];
            ring_write_threshold <= reg_write_data[14:8];
          end
          ADDRESS_IDLE_GATE:       ring_idle_gate       <= reg_write_data;
          ADDRESS_CONTROL:         ring_control         <= reg_write_data[1:0];
          default: begin
            if (reg_address[7:6] == 2'b01) begin
              ring_slot_valid[reg_address[5:0]] <= reg_write_data[3];
              ring_slot_port[reg_address[5:0]]  <= reg_write_data[2:0];
            end
          end
        endcase
      end
      if (done) begin
        ring_control      <= 2'd0;
        ring_status       <= held_status;
        ring_port_status  <= held_port_status;
        ring_mbist_cycles <= held_mbist_cycles;
      end
    end
  end

  always_comb begin
    reg_read_data = '0;
    unique case (reg_address)
      ADDRESS_PORT_ENABLE:     reg_read_data = {8'd0, ring_port_enable};
      ADDRESS_THROTTLE_ENABLE: reg_read_data = {8'd0, ring_throttle_enable};
      ADDRESS_THRESHOLD:       reg_read_data = {1'b0, ring_write_threshold, 1'b0, ring_read_threshold};
      ADDRESS_IDLE_GATE:       reg_read_data = ring_idle_gate;
      ADDRESS_CONTROL:         reg_read_data = {14'd0, ring_control};
      ADDRESS_STATUS:          reg_read_data = {11'd0, ring_status, busy};
      ADDRESS_PORT_STATUS:     reg_read_data = ring_port_status;
      ADDRESS_MBIST_CYCLES:    reg_read_data = ring_mbist_cycles;
      default: begin
        if (reg_address[7:6] == 2'b01) begin
          reg_read_data = {12'd0, ring_slot_valid[reg_address[5:0]], ring_slot_port[reg_address[5:0]]};
        end
      end
    endcase
  end

  // CORE SHADOWS: loaded from the ring registers on the load pulse
  logic shadow_clock;

  mcfe_clock_gate u_shadow_clock_gate (
    .clk         (clk),
    .enable      (shadow_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (shadow_clock)
  );

  logic start_request;
  logic start_ok;
  logic refused;

  assign start_request = shadow_load & ring_control[1];
  // A port disabled by this same update may still take a transfer before its
  // readies drop, so the start also needs every port disabled beforehand.
  assign start_ok      = (ring_port_enable == 8'd0) & (port_enable == 8'd0) & (&port_idle) & ~mbist_running;
  assign mbist_start   = start_request & start_ok;

  always_ff @(posedge shadow_clock) begin
    if (!rst_n) begin
      port_enable       <= 8'hff;
      throttle_enable   <= 8'h00;
      read_threshold    <= 7'd16;
      write_threshold   <= 7'd16;
      idle_gate         <= 16'd0;
      slot_valid        <= '0;
      slot_port         <= '0;
      refused           <= 1'b0;
      held_status       <= '0;
      held_port_status  <= '0;
      held_mbist_cycles <= '0;
    end else begin
      port_enable       <= ring_port_enable;
      throttle_enable   <= ring_throttle_enable;
      read_threshold    <= ring_read_threshold;
      write_threshold   <= ring_write_threshold;
      idle_gate         <= ring_idle_gate;
      slot_valid        <= ring_slot_valid;
      slot_port         <= ring_slot_port;
      refused           <= start_request ? ~start_ok : refused;
      held_status       <= {mbist_fail & ~mbist_start,
                            start_request ? ~start_ok : refused,
                            mbist_done & ~mbist_start,
                            mbist_running | mbist_start};
      held_port_status  <= {clock_running, port_idle};
      held_mbist_cycles <= mbist_start ? 16'd0 : mbist_cycles;
    end
  end

endmodule
