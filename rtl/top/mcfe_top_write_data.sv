// Write data path: pull timing, OR chain down the spine, 16-beat south FIFO.
module mcfe_top_write_data (
  input  logic              clk,
  input  logic              rst_n,         // synchronous core reset
  input  logic              test_mode,
  input  logic              grant_write,   // a write is granted in this cycle (A)
  input  logic [2:0]        grant_port,
  output logic              write_ok,      // register
  output logic [7:0]        gnt_pull,      // registers
  input  logic [7:0]        wd_valid,      // partition outputs
  input  logic [7:0][127:0] wd_data,
  input  logic [7:0][15:0]  wd_mask,
  input  logic [7:0]        wd_last,
  output logic              dram_wd_valid,
  input  logic              dram_wd_ready,
  output logic [127:0]      dram_wd_data,
  output logic [15:0]       dram_wd_mask,
  output logic              dram_wd_last
);

  localparam int BEAT = 145;  // {last, mask[15:0], data[127:0]}
  localparam int HISTORY = 11;

  // GRANT HISTORY: history[j] is high in A+1+j for a write granted in A
  logic [HISTORY-1:0] history;
  logic [2:0][2:0]    history_port;  // ports of history[0..2]

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history      <= '0;
      history_port <= '0;
    end else begin
      history      <= {history[HISTORY-2:0], grant_write};
      history_port <= {history_port[1:0], grant_port};
    end
  end

  // PULL REGISTERS: row r set at the end of A+r
  function automatic int row_of(input int port);
    row_of = (port < 4) ? port : 7 - port;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_pull <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (row_of(port) == 0) begin
          gnt_pull[port] <= grant_write & (grant_port == 3'(port));
        end else begin
          gnt_pull[port] <= history[row_of(port) - 1]
                          & (history_port[row_of(port) - 1] == 3'(port));
        end
      end
    end
  end

  // OR CHAIN
  logic [7:0][BEAT-1:0] port_beat;
  logic [3:0][BEAT-1:0] chain;
  logic [3:0]           chain_valid;
  logic [3:0]           chain_clock;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      port_beat[port] = {wd_last[port], wd_mask[port], wd_data[port]};
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_chain
    // beat window of chain[row]: A+4+row .. A+8+row
    mcfe_clock_gate u_chain_clock_gate (
      .clk         (clk),
      .enable      ((|history[7+row:3+row]) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (chain_clock[row])
    );

    logic [BEAT-1:0] upstream;
    logic            upstream_valid;
    if (row == 0) begin : g_first
      assign upstream       = '0;
      assign upstream_valid = 1'b0;
    end else begin : g_next
      assign upstream       = chain[row-1];
      assign upstream_valid = chain_valid[row-1];
    end

    logic [BEAT-1:0] stage;
    logic            stage_valid;

    always_ff @(posedge chain_clock[row]) begin
      if (!rst_n) begin
        stage       <= '0;
        stage_valid <= 1'b0;
      end else begin
        stage       <= upstream | port_beat[row] | port_beat[7-row];
        stage_valid <= upstream_valid | wd_valid[row] | wd_valid[7-row];
      end
    end

    assign chain[row]       = stage;
    assign chain_valid[row] = stage_valid;
  end

  // SOUTH FIFO
  logic [15:0][BEAT-1:0] entry;
  logic [15:0]           entry_clock;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            entry_count;
  logic [4:0]            used;
  logic                  out_valid;
  logic [BEAT-1:0]       out_beat;
  logic                  out_free;
  logic                  pop_entry;
  logic [4:0]            used_next;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    mcfe_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (chain_valid[3] & (write_pointer == 4'(index))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[index])
    );

    // data only: an entry is read only after it has been written
    logic [BEAT-1:0] value;

    always_ff @(posedge entry_clock[index]) begin
      value <= chain[3];
    end

    assign entry[index] = value;
  end

  assign out_free  = ~out_valid | dram_wd_ready;
  assign pop_entry = out_free & (entry_count != 5'd0);
  assign used_next = used + (grant_write ? 5'd4 : 5'd0) - {4'd0, out_valid & dram_wd_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
      used          <= '0;
      write_ok      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (chain_valid[3]) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 4'd1;
      end
      entry_count <= entry_count + {4'd0, chain_valid[3]} - {4'd0, pop_entry};
      used        <= used_next;
      write_ok    <= used_next <= 5'd12;
      if (out_free) begin
        out_valid <= entry_count != 5'd0;
      end
    end
  end

  // OUTPUT REGISTER: clocked only while it holds a beat or one waits
  logic out_clock;

  mcfe_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      ((entry_count != 5'd0) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (out_free) begin
      out_beat <= entry[read_pointer];
    end
  end

  assign dram_wd_valid = out_valid;
  assign dram_wd_data  = out_beat[127:0];
  assign dram_wd_mask  = out_beat[143:128];
  assign dram_wd_last  = out_beat[144];

endmodule
