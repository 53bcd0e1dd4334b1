// Root clock gate control of one partition, with the sleep handshake and wake.
module mcfe_top_gate_fsm (
  input  logic        clk,
  input  logic        rst_n,          // synchronous core reset
  input  logic        test_mode,
  input  logic        force_open,     // register
  input  logic        port_enable,    // shadow
  input  logic        enable_rise,    // register: port_enable has risen
  input  logic        port_idle,      // input register
  input  logic        sleep_ack,      // input register
  input  logic        activity,       // registered awvalid | wvalid | arvalid
  input  logic        clk_req,        // synchronized
  input  logic [15:0] idle_gate,      // shadow, 0 never
  output logic        gate_enable,    // register, to the root clock gate
  output logic        sleep_req,      // register, to the partition
  output logic        eligible        // register: clock running, no handshake
);

  typedef enum logic [2:0] {
    OPEN    = 3'd0,
    REQUEST = 3'd1,
    STOPPED = 3'd2,
    RESTART = 3'd3,
    RELEASE = 3'd4
  } state_t;

  localparam logic [1:0] RELEASE_WAIT = 2'd3;

  state_t      state;
  state_t      state_next;
  logic [1:0]  release_count;
  logic        wake;
  logic        idle_expired;
  logic        sleep;

  // IDLE COUNTER: counts the cycles that the port has been idle in OPEN, and
  // restarts only when that ends. It is compared with the IDLE_GATE shadow as
  // it stands, so a configuration update restarts nothing. Its clock runs
  // only while it counts or must clear.
  logic        counter_clock;
  logic        counter_enable;
  logic        counting;
  logic        counted_q;     // the counter is away from zero
  logic [15:0] idle_count;
  logic        idle_reached;
  logic        idle_gate_on;

  assign idle_gate_on   = idle_gate != 16'd0;
  assign counting       = (state == OPEN) & port_idle & idle_gate_on;
  assign counter_enable = ~rst_n | counting | counted_q;
  assign idle_reached   = idle_count >= idle_gate - 16'd1;

  mcfe_clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (test_mode),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (!rst_n || !counting) begin
      idle_count <= '0;
      counted_q  <= 1'b0;
    end else if (!idle_reached) begin
      idle_count <= idle_count + 16'd1;
      counted_q  <= 1'b1;
    end
  end

  assign idle_expired = counting & idle_reached;

  // STATE
  assign wake  = activity | clk_req | enable_rise | force_open;
  assign sleep = port_idle & ~wake & ((~port_enable) | idle_expired);

  always_comb begin
    state_next = state;
    unique case (state)
      OPEN:    if (sleep) state_next = REQUEST;
      REQUEST: if (wake || !port_idle) state_next = RELEASE;
               else if (sleep_ack) state_next = STOPPED;
      STOPPED: if (wake) state_next = RESTART;
      RESTART: state_next = RELEASE;
      RELEASE: if (release_count == RELEASE_WAIT && !sleep_ack) state_next = OPEN;
      default: state_next = OPEN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= OPEN;
      release_count <= '0;
      gate_enable   <= 1'b1;
      sleep_req     <= 1'b0;
      eligible      <= 1'b1;
    end else begin
      state         <= state_next;
      release_count <= (state == RELEASE && release_count != RELEASE_WAIT) ? release_count + 2'd1
                     : (state == RELEASE) ? release_count : 2'd0;
      gate_enable   <= state_next != STOPPED;
      sleep_req     <= state_next == REQUEST || state_next == STOPPED || state_next == RESTART;
      eligible      <= state_next == OPEN;
    end
  end

endmodule
