// Command register and its two-entry skid buffer towards the DRAM controller.
module mcfe_top_command_path (
  input  logic        clk,
  input  logic        rst_n,          // synchronous core reset
  input  logic        test_mode,
  input  logic        boundary,       // phase[0]
  input  logic        grant,          // a command is granted in this cycle
  input  logic [37:0] grant_command,
  output logic        command_ok,     // register
  output logic        dram_cmd_valid,
  input  logic        dram_cmd_ready,
  output logic        dram_cmd_write,
  output logic [3:0]  dram_cmd_bank,
  output logic [16:0] dram_cmd_row,
  output logic [4:0]  dram_cmd_col,
  output logic [1:0]  dram_cmd_class,
  output logic        dram_cmd_urgent,
  output logic [7:0]  dram_cmd_tag
);

  logic        head_valid;
  logic [37:0] head;
  logic [1:0]  skid_count;
  logic [37:0] skid0;     // older
  logic [37:0] skid1;
  logic        head_free;
  logic        head_valid_next;
  logic [1:0]  skid_count_next;

  // The registers change only at a boundary or while a command is held, so
  // their clock runs only then.
  logic command_clock;

  mcfe_clock_gate u_command_clock_gate (
    .clk         (clk),
    .enable      (boundary | head_valid | (skid_count != 2'd0) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (command_clock)
  );

  assign head_free = ~head_valid | dram_cmd_ready;

  always_comb begin
    head_valid_next = head_valid;
    skid_count_next = skid_count;
    if (head_free) begin
      if (skid_count != 2'd0) begin
        head_valid_next = 1'b1;
        skid_count_next = skid_count - 2'd1 + {1'b0, grant};
      end else begin
        head_valid_next = grant;
      end
    end else begin
      skid_count_next = skid_count + {1'b0, grant};
    end
  end

  always_ff @(posedge command_clock) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_count <= '0;
      command_ok <= 1'b0;
      head       <= '0;
    end else begin
      head_valid <= head_valid_next;
      skid_count <= skid_count_next;
      command_ok <= ({1'b0, head_valid_next} + {1'b0, skid_count_next}) < 3'd3;
      if (head_free) begin
        head <= (skid_count != 2'd0) ? skid0 : grant_command;
      end
    end
  end

  // skid entries: data only, valid by skid_count; a write to a free entry
  // without a grant is harmless
  always_ff @(posedge command_clock) begin
    if (head_free) begin
      if (skid_count != 2'd0) begin
        skid0 <= (skid_count == 2'd2) ? skid1 : grant_command;
        skid1 <= grant_command;
      end
    end else if (skid_count == 2'd0) begin
      skid0 <= grant_command;
    end else if (skid_count == 2'd1) begin
      skid1 <= grant_command;
    end
  end

  assign dram_cmd_valid  = head_valid;
  assign dram_cmd_write  = head[37];
  assign dram_cmd_bank   = head[36:33];
  assign dram_cmd_row    = head[32:16];
  assign dram_cmd_col    = head[15:11];
  assign dram_cmd_class  = head[10:9];
  assign dram_cmd_urgent = head[8];
  assign dram_cmd_tag    = head[7:0];

endmodule
