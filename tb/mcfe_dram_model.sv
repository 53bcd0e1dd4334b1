module mcfe_dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [3:0]   cmd_bank,
  input  logic [16:0]  cmd_row,
  input  logic [4:0]   cmd_col,
  input  logic [1:0]   cmd_class,
  input  logic         cmd_urgent,
  input  logic [7:0]   cmd_tag,
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [127:0] wd_data,
  input  logic [15:0]  wd_mask,
  input  logic         wd_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic [7:0]   rd_tag,
  output logic         rd_last,
  output logic [6:0]   free_rd,
  output logic [6:0]   free_wr
);

  import mcfe_model_pkg::*;

  localparam int ENTRIES = 64;
  localparam int BEAT_BUFFER = 64;

  typedef struct packed {
    logic         write;
    logic [25:0]  line;
    logic [7:0]   tag;
    logic         complete;
    logic [511:0] data;
    logic [63:0]  mask;
  } entry_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [63:0]  due;
    logic [511:0] data;
  } reply_t;

  entry_t       queue[$];
  reply_t       replies[$];
  logic [127:0] beat_data[$];
  logic [15:0]  beat_mask[$];
  longint       retire[$];
  logic [511:0] memory[logic [25:0]];
  longint       cycle = 0;
  reply_t       current;
  bit           sending = 1'b0;
  int           reply_beat = 0;
  int           reads = 0;
  int           writes = 0;

  logic cmd_ready_q = 1'b0;
  logic wd_ready_q = 1'b0;
  logic rd_valid_q = 1'b0;

  assign cmd_ready = cmd_ready_q & rst_n;
  assign wd_ready = wd_ready_q & rst_n;
  assign rd_valid = rd_valid_q & rst_n;

  function automatic logic [511:0] stored(logic [25:0] line);
    if (memory.exists(line)) return memory[line];
    return initial_line(line);
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      queue.delete();
      replies.delete();
      beat_data.delete();
      beat_mask.delete();
      retire.delete();
      sending = 1'b0;
      reply_beat = 0;
      cmd_ready_q <= 1'b0;
      wd_ready_q <= 1'b0;
      rd_valid_q <= 1'b0;
      free_rd <= 7'd64;
      free_wr <= 7'd64;
    end else begin

      // ACCEPT
      if (cmd_valid && cmd_ready_q) begin
        entry_t entry;
        entry = '0;
        entry.write = cmd_write;
        entry.line = {cmd_row, cmd_bank, cmd_col};
        entry.tag = cmd_tag;
        queue.push_back(entry);
      end
      if (wd_valid && wd_ready_q) begin
        beat_data.push_back(wd_data);
        beat_mask.push_back(wd_mask);
      end

      // PAIR WRITE BEATS
      foreach (queue[index]) begin
        if (queue[index].write && !queue[index].complete) begin
          if (beat_data.size() < 4) break;
          for (int beat = 0; beat < 4; beat++) begin
            queue[index].data[beat*128 +: 128] = beat_data.pop_front();
            queue[index].mask[beat*16 +: 16] = beat_mask.pop_front();
          end
          queue[index].complete = 1'b1;
        end
      end

      // EXECUTE IN ORDER
      while (queue.size() > 0) begin
        if (queue[0].write && !queue[0].complete) break;
        if (queue[0].write) begin
          logic [511:0] value;
          value = stored(queue[0].line);
          for (int index = 0; index < 64; index++)
            if (!queue[0].mask[index]) value[index*8 +: 8] = queue[0].data[index*8 +: 8];
          memory[queue[0].line] = value;
          retire.push_back(cycle + longint'(dram.write_retire));
        end else begin
          reply_t reply;
          reply.tag = queue[0].tag;
          reply.due = 64'(cycle + longint'(dram.random.range(dram.latency_min, dram.latency_max)));
          reply.data = stored(queue[0].line);
          replies.push_back(reply);
        end
        void'(queue.pop_front());
      end
      while (retire.size() > 0 && retire[0] <= cycle) void'(retire.pop_front());

      // READ RETURN
      if (rd_valid_q && rd_ready) begin
        rd_valid_q <= 1'b0;
        reply_beat++;
        if (reply_beat == 4) sending = 1'b0;
      end
      if (!sending) begin
        int pick;
        int due_count;
        pick = -1;
        due_count = 0;
        foreach (replies[index]) if (replies[index].due <= 64'(cycle)) due_count++;
        if (due_count > 0) begin
          int choice;
          choice = dram.reorder ? dram.random.range(0, due_count - 1) : 0;
          foreach (replies[index]) begin
            if (replies[index].due <= 64'(cycle)) begin
              if (choice == 0 && pick < 0) pick = index;
              choice--;
            end
          end
          current = replies[pick];
          replies.delete(pick);
          sending = 1'b1;
          reply_beat = 0;
        end
      end
      if (sending && (!rd_valid_q || rd_ready) && !dram.random.percent(dram.rd_gap_percent)) begin
        rd_data <= current.data[reply_beat*128 +: 128];
        rd_tag <= current.tag;
        rd_last <= (reply_beat == 3);
        rd_valid_q <= 1'b1;
      end

      // FREE ENTRIES AND READIES
      reads = replies.size() + int'(sending);
      writes = retire.size();
      foreach (queue[index]) begin
        if (queue[index].write) writes++;
        else reads++;
      end
      free_rd <= 7'((dram.force_free_rd >= 0) ? dram.force_free_rd : ((reads >= ENTRIES) ? 0 : ENTRIES - reads));
      free_wr <= 7'((dram.force_free_wr >= 0) ? dram.force_free_wr : ((writes >= ENTRIES) ? 0 : ENTRIES - writes));
      cmd_ready_q <= !dram.cmd_stall && reads < ENTRIES && writes < ENTRIES;
      wd_ready_q <= !dram.wd_stall && beat_data.size() < BEAT_BUFFER - 4;
    end
  end

  initial begin
    rd_data = '0;
    rd_tag = '0;
    rd_last = 1'b0;
    free_rd = 7'd64;
    free_wr = 7'd64;
  end

endmodule
