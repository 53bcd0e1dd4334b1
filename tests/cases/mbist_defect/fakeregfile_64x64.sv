// Model of the 64x64 register file macro with one stuck-at cell, for the
// MBIST defect runs of tools/mbist_defect. It has the pins and the behaviour
// of the project's model (rtl/models/fakeregfile_64x64.sv), except that in
// the instance whose hierarchical name ends in the plusarg +defect=PATH
// followed by ".u_macro", bit +defect_bit= of word +defect_word= always
// reads +defect_value=. Without +defect every instance is sound.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  bit          defective = 1'b0;
  int          defect_word = 0;
  int          defect_bit = 0;
  int          defect_value = 0;
  string       defect_path;

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    if ($value$plusargs("defect=%s", defect_path)) begin
      defective = ends_with($sformatf("%m"), {".", defect_path, ".u_macro"});
      if (!$value$plusargs("defect_word=%d", defect_word) || !$value$plusargs("defect_bit=%d", defect_bit)
          || !$value$plusargs("defect_value=%d", defect_value)) begin
        $error("+defect needs +defect_word, +defect_bit and +defect_value");
      end
      if (defective) $display("defect: %m word %0d bit %0d stuck at %0d", defect_word, defect_bit, defect_value);
    end
  end

  // A read in the cycle of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (defective && int'(raddr_in) == defect_word) rdata_out[defect_bit] <= defect_value[0];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
