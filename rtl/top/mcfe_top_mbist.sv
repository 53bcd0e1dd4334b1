// March C- controller for all 48 macros at once, with two data backgrounds.
module mcfe_top_mbist (
  input  logic            clk,
  input  logic            rst_n,        // synchronous core reset
  input  logic            test_mode,
  input  logic            start,        // pulse: an accepted start
  input  logic [7:0]      port_fail,    // per partition: some macro failed (sticky)
  output logic            running,      // register: WAIT to FLUSH
  output logic            done,         // register: sticky until the next start
  output logic            fail,         // register: some macro failed in the last march
  output logic [15:0]     cycles,       // register: cycles of the last march
  // bus per row: {active, write, read, addr[6:0], data, checker, clear}
  output logic [3:0]      bist_active,
  output logic [3:0]      bist_write,
  output logic [3:0]      bist_read,
  output logic [3:0][6:0] bist_addr,
  output logic [3:0]      bist_data,
  output logic [3:0]      bist_checker,
  output logic [3:0]      bist_clear
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    WAIT  = 3'd1,
    CLEAR = 3'd2,
    MARCH = 3'd3,
    DRAIN = 3'd4,
    FLUSH = 3'd5
  } state_t;

  localparam logic [3:0] WAIT_CYCLES  = 4'd7;
  localparam logic [3:0] DRAIN_CYCLES = 4'd7;
  localparam logic [3:0] FLUSH_CYCLES = 4'd7;

  state_t     state;
  logic [3:0] wait_count;
  logic       background;    // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic [6:0] address;
  logic       second;        // second operation (write) of elements 1 to 4
  logic       descending;
  logic       single;        // element with one operation
  logic       last_operation;
  logic       last_address;
  logic       operation_write;
  logic       operation_data;

  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign single          = (element == 3'd0) | (element == 3'd5);
  assign last_address    = descending ? (address == 7'd0) : (address == 7'd127);
  assign last_operation  = single | second;
  // element 0 writes 0; elements 1/3 read 0 then write 1; 2/4 read 1 then
  // write 0; element 5 reads 0
  assign operation_write = (element == 3'd0) | second;
  assign operation_data  = second ? element[0] : ((element == 3'd2) | (element == 3'd4));

  // CONTROLLER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      cycles     <= '0;
    end else begin
      if (running) begin
        cycles <= cycles + 16'd1;
      end
      unique case (state)
        IDLE: begin
          if (start) begin
            state      <= WAIT;
            wait_count <= '0;
            running    <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            cycles     <= '0;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == WAIT_CYCLES) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state      <= MARCH;
          background <= 1'b0;
          element    <= '0;
          address    <= '0;
          second     <= 1'b0;
        end
        MARCH: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              // elements 3 and 4 run down from 127, the others up from 0
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            end else if (!background) begin
              background <= 1'b1;
              element    <= '0;
              address    <= '0;
            end else begin
              state      <= DRAIN;
              wait_count <= '0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES) begin
            state      <= FLUSH;
            wait_count <= '0;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == FLUSH_CYCLES) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
            fail    <= |port_fail;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // BUS: controller register, then one register per row. Clocked only while
  // the controller runs (FLUSH leaves zeros in every stage).
  localparam int BUS = 13;
  logic           bus_clock;
  logic [BUS-1:0] bus_next;
  logic [BUS-1:0] bus;
  logic [3:0][BUS-1:0] row_bus;

  always_comb begin
    bus_next = '0;
    unique case (state)
      CLEAR:   bus_next = {1'b1, 1'b0, 1'b0, 7'd0, 1'b0, 1'b0, 1'b1};
      MARCH:   bus_next = {1'b1, operation_write, ~operation_write, address,
                           operation_data, background, 1'b0};
      DRAIN:   bus_next = {1'b1, 12'd0};
      default: bus_next = '0;
    endcase
  end

  mcfe_clock_gate u_bus_clock_gate (
    .clk         (clk),
    .enable      (running | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (!rst_n) begin
      bus     <= '0;
      row_bus <= '0;
    end else begin
      bus     <= bus_next;
      row_bus <= {row_bus[2:0], bus};
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign bist_active[row]  = row_bus[row][12];
    assign bist_write[row]   = row_bus[row][11];
    assign bist_read[row]    = row_bus[row][10];
    assign bist_addr[row]    = row_bus[row][9:3];
    assign bist_data[row]    = row_bus[row][2];
    assign bist_checker[row] = row_bus[row][1];
    assign bist_clear[row]   = row_bus[row][0];
  end

endmodule
