// Four-phase update handshake from a ring node to its core shadow registers.
module mcfe_update_handshake (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  input  logic clk,
  input  logic rst_n,
  output logic load,
  output logic loaded
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   pending;                 // start or boot seen while ack was still high
  logic   pending_next;
  logic   request;                 // ring_clk register, the four-phase request
  logic   request_sync;
  logic   acknowledge;             // clk register, the four-phase acknowledge
  logic   acknowledge_sync;
  logic   boot;                    // clk register, a load is owed since the core reset
  logic   boot_sync;
  logic   wanted;

  // CROSSINGS
  mcfe_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  mcfe_sync #(.WIDTH(2), .STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   ({boot, acknowledge}),
    .q   ({boot_sync, acknowledge_sync})
  );

  // RING SIDE
  // A new request waits for the acknowledge to be low, so an acknowledge left
  // high by a ring reset in mid handshake cannot complete it without a load.
  assign wanted = start | boot_sync | pending;

  always_comb begin
    state_next   = state;
    pending_next = pending;
    done         = 1'b0;
    case (state)
      IDLE: begin
        if (wanted && !acknowledge_sync) begin
          state_next   = REQUEST;
          pending_next = 1'b0;
        end else if (wanted) begin
          pending_next = 1'b1;
        end
      end
      REQUEST: begin
        if (acknowledge_sync) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_sync) begin
          state_next = IDLE;
          done       = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state   <= IDLE;
      pending <= 1'b0;
      request <= 1'b0;
      busy    <= 1'b0;
    end else begin
      state   <= state_next;
      pending <= pending_next;
      request <= (state_next == REQUEST);
      busy    <= (state_next != IDLE) | pending_next;
    end
  end

  // CORE SIDE
  // The acknowledge may fall but not rise during a core reset. A request that
  // meets the reset stays pending and is loaded after it, and an acknowledge
  // already given is not withdrawn early.
  assign load = rst_n & request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync & (rst_n | acknowledge);
    if (!rst_n) begin
      boot   <= 1'b1;
      loaded <= 1'b0;
    end else if (load) begin
      boot   <= 1'b0;
      loaded <= 1'b1;
    end
  end

endmodule
