package mcfe_model_pkg;

  localparam int PORTS = 8;
  localparam int IDS = 64;

  typedef bit [25:0] line_t;

  typedef class Burst;

  // ADDRESS MAP

  function automatic line_t line_of(bit [31:0] address);
    return address[31:6];
  endfunction

  function automatic line_t command_line(bit [16:0] row, bit [3:0] bank, bit [4:0] column);
    return {row, bank, column};
  endfunction

  function automatic bit [31:0] line_address(bit [16:0] row, bit [3:0] bank, bit [4:0] column);
    return {row, bank, column, 6'd0};
  endfunction

  // Unwritten lines hold a pattern of their own address, so that a misrouted line never matches.
  function automatic bit [511:0] initial_line(line_t line);
    bit [511:0] value;
    bit [31:0] hash;
    hash = {6'd0, line} * 32'h9E3779B1 + 32'h7F4A7C15;
    for (int word = 0; word < 16; word++) begin
      hash ^= hash << 13;
      hash ^= hash >> 17;
      hash ^= hash << 5;
      value[word*32 +: 32] = hash;
    end
    return value;
  endfunction

  // PORT CLASSES

  function automatic bit [1:0] read_class(int port_type);
    case (port_type)
      0: return 2'd0;
      1: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic bit [1:0] write_class(int port_type);
    return (port_type == 1) ? 2'd1 : 2'd2;
  endfunction

  // RANDOM NUMBERS

  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function bit [127:0] beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // LINE REQUEST

  class Segment;
    Burst       burst;
    int         index;
    line_t      line;
    int         first_beat;
    int         last_beat;
    bit [511:0] data;            // merged write bytes
    bit [63:0]  strobe;
    bit [1:0]   expected_class;
    bit         issued;
    longint     issue_cycle;     // first cycle of dram_cmd_valid
    bit [7:0]   tag;
    bit         urgent;          // dram_cmd_urgent of its command
    bit         snapshot_valid;
    bit [511:0] snapshot;
    int         beats_returned;
    Segment     must_follow[$];  // writes whose B came before this burst's address handshake

    function int beats();
      return last_beat - first_beat + 1;
    endfunction
  endclass

  // AXI BURST

  class Burst;
    static int  next_serial = 0;
    int         serial;
    int         port;
    bit         write;
    bit [5:0]   id;
    bit [31:0]  address;
    int         length;          // beats
    int         size;
    bit [1:0]   kind;
    bit [31:0]  beat_address[$];
    int         beat_segment[$];
    Segment     segments[$];
    bit [127:0] wdata[$];
    bit [15:0]  wstrb[$];
    bit [127:0] rdata[$];

    // stimulus controls
    Burst       after;           // address not presented before this burst is done
    Burst       w_after;         // W beats held until this burst is done
    int         w_pause;         // W stops after this many beats until w_release
    bit         w_release;
    longint     not_before;      // master cycle

    // progress
    bit         accepted;
    bit         done;
    longint     accept_cycle;
    longint     done_cycle;
    int         w_sent;
    longint     w_last_cycle;
    int         r_received;
    int         latency;

    function new(int port, bit write, bit [5:0] id, bit [31:0] address, int length, int size, bit [1:0] kind);
      this.serial = next_serial;
      next_serial++;
      this.port = port;
      this.write = write;
      this.id = id;
      this.address = address;
      this.length = length;
      this.size = size;
      this.kind = kind;
      this.w_pause = -1;
      this.latency = -1;
      plan();
    endfunction

    function int bytes();
      return 1 << size;
    endfunction

    // FIXED and the reserved code behave as INCR.
    function void plan();
      bit [31:0] aligned;
      int window;
      bit [31:0] lower;
      aligned = address & ~32'(bytes() - 1);
      window = bytes() * length;
      lower = address & ~32'(window - 1);
      for (int beat = 0; beat < length; beat++) begin
        bit [31:0] beat_at;
        if (kind == 2'd2) beat_at = lower + 32'((address - lower + 32'(beat * bytes())) % 32'(window));
        else if (beat == 0) beat_at = address;
        else beat_at = aligned + 32'(beat * bytes());
        beat_address.push_back(beat_at);
        if (beat == 0 || line_of(beat_at) != line_of(beat_address[beat - 1])) begin
          Segment segment = new;
          segment.burst = this;
          segment.index = segments.size();
          segment.line = line_of(beat_at);
          segment.first_beat = beat;
          segments.push_back(segment);
        end
        segments[segments.size() - 1].last_beat = beat;
        beat_segment.push_back(segments.size() - 1);
      end
    endfunction

    // Byte lanes that beat k may strobe
    function bit [15:0] lanes(int beat);
      bit [15:0] mask;
      int low;
      int high;
      low = int'(beat_address[beat][3:0]);
      high = int'((beat_address[beat] & ~32'(bytes() - 1)) & 32'hf) + bytes() - 1;
      mask = '0;
      for (int lane = low; lane <= high; lane++) mask[lane] = 1'b1;
      return mask;
    endfunction

    // Write data with a random share of strobes left out
    function void fill(Random random, int sparse_percent);
      for (int beat = 0; beat < length; beat++) begin
        bit [15:0] strobe;
        strobe = lanes(beat);
        if (random.percent(sparse_percent)) strobe &= 16'(random.next());
        wdata.push_back(random.beat());
        wstrb.push_back(strobe);
      end
      merge();
    endfunction

    function void fill_with(bit [127:0] data[$], bit [15:0] strobe[$]);
      wdata = data;
      wstrb = strobe;
      merge();
    endfunction

    function void merge();
      foreach (segments[index]) begin
        segments[index].data = '0;
        segments[index].strobe = '0;
      end
      for (int beat = 0; beat < length; beat++) begin
        Segment segment;
        bit [15:0] strobe;
        int offset;
        segment = segments[beat_segment[beat]];
        strobe = wstrb[beat] & lanes(beat);
        offset = int'(beat_address[beat][5:4]) * 16;
        for (int lane = 0; lane < 16; lane++) begin
          if (strobe[lane]) begin
            segment.data[(offset + lane)*8 +: 8] = wdata[beat][lane*8 +: 8];
            segment.strobe[offset + lane] = 1'b1;
          end
        end
      end
    endfunction

    function string describe();
      return $sformatf("%s port %0d id %0d addr %h len %0d size %0d burst %0d",
                       write ? "write" : "read", port, id, address, length, size, kind);
    endfunction
  endclass

  // DRAM COMMAND
  class Command;
    bit         write;
    line_t      line;
    Segment     segment;
    bit         complete;
    bit [511:0] data;
    bit [63:0]  mask;
  endclass

  // SCOREBOARD

  class Scoreboard;
    int         port_type[PORTS];
    int         errors;
    string      first_error;
    longint     cycle;

    // AXI side
    Burst       read_order[PORTS][IDS][$];
    Burst       write_order[PORTS][$];
    int         r_lock[PORTS];
    Segment     read_waiting[PORTS][$];
    Segment     write_waiting[PORTS][$];
    Segment     b_pending[line_t][$];
    int         outstanding[PORTS];

    // DRAM side
    Command     in_order[$];
    Command     write_unpaired[$];
    bit [127:0] beat_data[$];
    bit [15:0]  beat_mask[$];
    int         beat_count;
    Segment     tag_owner[256];
    Segment     unreturned[$];       // read lines executed and not yet returned
    bit [511:0] memory[line_t];

    // counts
    int         commands[PORTS];
    int         read_commands;
    int         write_commands;
    int         r_beats[PORTS];
    int         b_count[PORTS];
    longint     max_read_latency;
    int         early_tag_reuses[PORTS]; // read tags sent again while beats of their last line wait on R
    Segment     issue_log[$];
    bit         keep_log;
    longint     cmd_hold_cycle;          // last cycle the controller held a command back

    function new();
      foreach (port_type[port]) port_type[port] = 2;
      foreach (r_lock[port]) r_lock[port] = -1;
      errors = 0;
      first_error = "";
      max_read_latency = 0;
      foreach (early_tag_reuses[port]) early_tag_reuses[port] = 0;
      cmd_hold_cycle = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void check(bit condition, string message);
      if (!condition) fail(message);
    endfunction

    function bit [511:0] line_value(line_t line);
      if (memory.exists(line)) return memory[line];
      return initial_line(line);
    endfunction

    // ADDRESS HANDSHAKE

    function void accept(Burst burst, longint at);
      burst.accepted = 1'b1;
      burst.accept_cycle = at;
      outstanding[burst.port]++;
      foreach (burst.segments[index]) begin
        Segment segment = burst.segments[index];
        segment.expected_class = burst.write ? write_class(port_type[burst.port]) : read_class(port_type[burst.port]);
        if (b_pending.exists(segment.line)) segment.must_follow = b_pending[segment.line];
        if (burst.write) write_waiting[burst.port].push_back(segment);
        else read_waiting[burst.port].push_back(segment);
      end
      if (burst.write) write_order[burst.port].push_back(burst);
      else read_order[burst.port][burst.id].push_back(burst);
    endfunction

    function void w_beat(Burst burst);
      burst.w_sent++;
      if (burst.w_sent == burst.length) burst.w_last_cycle = cycle;
    endfunction

    // READ DATA

    function void r_beat(int port, bit [5:0] id, bit [127:0] data, bit last, bit [1:0] response);
      Burst burst;
      Segment segment;
      int beat;
      bit [127:0] expected;
      check(response == 2'd0, $sformatf("port %0d rresp %0d", port, response));
      if (read_order[port][id].size() == 0) begin
        fail($sformatf("port %0d R beat with ID %0d and no read of that ID outstanding", port, id));
        return;
      end
      if (r_lock[port] >= 0 && r_lock[port] != int'(id))
        fail($sformatf("port %0d R beat of ID %0d inside a line of ID %0d", port, id, r_lock[port]));
      burst = read_order[port][id][0];
      beat = burst.r_received;
      segment = burst.segments[burst.beat_segment[beat]];
      if (beat == segment.first_beat) take_snapshot(port, segment, data, burst.beat_address[beat]);
      if (!segment.snapshot_valid) begin
        fail($sformatf("port %0d R beat %0d of %s before its line %h was read from DRAM", port, beat, burst.describe(), segment.line));
      end else begin
        expected = segment.snapshot[int'(burst.beat_address[beat][5:4])*128 +: 128];
        if (data !== expected)
          fail($sformatf("port %0d R beat %0d of %s at %h: data %h, expected %h", port, beat, burst.describe(),
                         burst.beat_address[beat], data, expected));
      end
      check(last == (beat == burst.length - 1),
            $sformatf("port %0d rlast %0d on beat %0d of %s", port, last, beat, burst.describe()));
      burst.rdata.push_back(data);
      burst.r_received++;
      segment.beats_returned++;
      r_beats[port]++;
      r_lock[port] = (beat == segment.last_beat) ? -1 : int'(id);
      if (beat == segment.last_beat)
        foreach (unreturned[index])
          if (unreturned[index] == segment) begin
            unreturned.delete(index);
            break;
          end
      if (burst.r_received == burst.length) begin
        burst.done = 1'b1;
        burst.done_cycle = cycle;
        void'(read_order[port][id].pop_front());
        outstanding[port]--;
      end
    endfunction

    // Reads of one line from one port may reach DRAM in either order, and commands are paired with the
    // oldest waiting read of their line. At the first beat, a read whose snapshot does not hold its data
    // takes the matching snapshot of another read of the port and line that has returned nothing yet.
    function void take_snapshot(int port, Segment segment, bit [127:0] data, bit [31:0] address);
      int offset;
      offset = int'(address[5:4]) * 128;
      if (segment.snapshot_valid && segment.snapshot[offset +: 128] === data) return;
      foreach (unreturned[index]) begin
        Segment other;
        other = unreturned[index];
        if (other != segment && other.burst.port == port && other.line == segment.line && other.snapshot_valid &&
            other.beats_returned == 0 && other.snapshot[offset +: 128] === data) begin
          bit [511:0] swapped;
          bit valid;
          swapped = other.snapshot;
          valid = segment.snapshot_valid;
          other.snapshot = segment.snapshot;
          other.snapshot_valid = valid;
          segment.snapshot = swapped;
          segment.snapshot_valid = 1'b1;
          return;
        end
      end
    endfunction

    // WRITE RESPONSE

    function void b_response(int port, bit [5:0] id, bit [1:0] response);
      Burst burst;
      check(response == 2'd0, $sformatf("port %0d bresp %0d", port, response));
      if (write_order[port].size() == 0) begin
        fail($sformatf("port %0d B with ID %0d and no write outstanding", port, id));
        return;
      end
      burst = write_order[port][0];
      if (burst.id != id) fail($sformatf("port %0d B with ID %0d, the oldest write is %s", port, id, burst.describe()));
      if (burst.w_sent != burst.length)
        fail($sformatf("port %0d B of %s after %0d of its W beats", port, burst.describe(), burst.w_sent));

      // A granted line reaches a free command channel seven cycles or more before its data has left the port.
      if (cmd_hold_cycle < burst.accept_cycle) begin
        foreach (burst.segments[index]) begin
          if (!burst.segments[index].issued)
            fail($sformatf("port %0d B of %s before its line %h was granted", port, burst.describe(),
                           burst.segments[index].line));
        end
      end
      foreach (burst.segments[index]) begin
        Segment segment = burst.segments[index];
        if (!segment.issued) b_pending[segment.line].push_back(segment);
      end
      burst.done = 1'b1;
      burst.done_cycle = cycle;
      b_count[port]++;
      void'(write_order[port].pop_front());
      outstanding[port]--;
    endfunction

    // DRAM COMMANDS

    function void dram_command(bit write, bit [3:0] bank, bit [16:0] row, bit [4:0] column, bit [1:0] command_class,
                               bit urgent, bit [7:0] tag, longint valid_start);
      line_t line;
      int port;
      Segment segment;
      Command command;
      line = command_line(row, bank, column);
      port = int'(tag[7:5]);
      segment = null;
      if (write) begin
        foreach (write_waiting[port][index]) begin
          if (write_waiting[port][index].line == line) begin
            segment = write_waiting[port][index];
            write_waiting[port].delete(index);
            break;
          end
        end
      end else begin
        foreach (read_waiting[port][index]) begin
          if (read_waiting[port][index].line == line) begin
            segment = read_waiting[port][index];
            read_waiting[port].delete(index);
            break;
          end
        end
      end
      command = new;
      command.write = write;
      command.line = line;
      command.segment = segment;
      in_order.push_back(command);
      if (write) begin
        write_commands++;
        write_unpaired.push_back(command);
      end else begin
        read_commands++;
      end
      commands[port]++;
      if (segment == null) begin
        fail($sformatf("DRAM %s command for line %h (bank %0d row %0d col %0d) with tag %h matches no request of port %0d",
                       write ? "write" : "read", line, bank, row, column, tag, port));
      end else begin
        segment.issued = 1'b1;
        segment.issue_cycle = valid_start;
        segment.tag = tag;
        segment.urgent = urgent;
        if (keep_log) issue_log.push_back(segment);
        if (write && segment.burst.w_sent <= segment.last_beat)
          fail($sformatf("DRAM write command of line %h of %s after only %0d of its W beats", line,
                         segment.burst.describe(), segment.burst.w_sent));
        if (command_class != segment.expected_class)
          fail($sformatf("DRAM command of %s line %h has class %0d, expected %0d", segment.burst.describe(), line,
                         command_class, segment.expected_class));
        foreach (segment.must_follow[index]) begin
          if (!segment.must_follow[index].issued)
            fail($sformatf("%s line %h reached DRAM before the write %s whose B came first",
                           segment.burst.describe(), line, segment.must_follow[index].burst.describe()));
        end
        if (write) begin
          if (b_pending.exists(line)) begin
            foreach (b_pending[line][index]) begin
              if (b_pending[line][index] == segment) begin
                b_pending[line].delete(index);
                break;
              end
            end
            if (b_pending[line].size() == 0) b_pending.delete(line);
          end
        end else begin
          // The slot and tag are free once the last beat is read from the macros, with up to three beats
          // of the line still waiting for rready at the SRAM output and in the R slice.
          if (tag_owner[tag] != null) begin
            int waiting;
            waiting = tag_owner[tag].beats() - tag_owner[tag].beats_returned;
            if (waiting > 3)
              fail($sformatf("read tag %h reused by %s while %0d beats of line %h of %s have not returned", tag,
                             segment.burst.describe(), waiting, tag_owner[tag].line, tag_owner[tag].burst.describe()));
            else if (waiting > 0)
              early_tag_reuses[port]++;
          end
          tag_owner[tag] = segment;
          if (segment.index == 0) begin
            segment.burst.latency = int'(valid_start - segment.burst.accept_cycle);
            if (longint'(segment.burst.latency) > max_read_latency) max_read_latency = longint'(segment.burst.latency);
          end
        end
      end
      pair();
      execute();
    endfunction

    function void dram_write_beat(bit [127:0] data, bit [15:0] mask, bit last);
      check(last == (beat_count % 4 == 3), $sformatf("dram_wd_last %0d on write beat %0d of its line", last, beat_count % 4));
      beat_count++;
      beat_data.push_back(data);
      beat_mask.push_back(mask);
      pair();
      execute();
    endfunction

    // Beats pair with write commands in command order, four each.
    function void pair();
      while (write_unpaired.size() > 0 && beat_data.size() >= 4) begin
        Command command;
        command = write_unpaired.pop_front();
        for (int beat = 0; beat < 4; beat++) begin
          command.data[beat*128 +: 128] = beat_data.pop_front();
          command.mask[beat*16 +: 16] = beat_mask.pop_front();
        end
        command.complete = 1'b1;
        if (command.segment != null) compare_write(command);
      end
    endfunction

    function void compare_write(Command command);
      Segment segment;
      int wrong;
      segment = command.segment;
      wrong = -1;
      for (int index = 0; index < 64; index++) begin
        if (segment.strobe[index]) begin
          if (command.mask[index] || command.data[index*8 +: 8] != segment.data[index*8 +: 8]) wrong = index;
        end else if (!command.mask[index]) begin
          wrong = index;
        end
      end
      if (wrong >= 0)
        fail($sformatf("DRAM write of line %h from %s: byte %0d mask %0d data %h, expected strobe %0d data %h",
                       command.line, segment.burst.describe(), wrong, command.mask[wrong], command.data[wrong*8 +: 8],
                       segment.strobe[wrong], segment.data[wrong*8 +: 8]));
    endfunction

    // Commands take effect in acceptance order, a write once its beats are in.
    function void execute();
      while (in_order.size() > 0) begin
        Command command;
        command = in_order[0];
        if (command.write && !command.complete) break;
        if (command.write) begin
          bit [511:0] value;
          value = line_value(command.line);
          for (int index = 0; index < 64; index++)
            if (!command.mask[index]) value[index*8 +: 8] = command.data[index*8 +: 8];
          memory[command.line] = value;
        end else if (command.segment != null) begin
          command.segment.snapshot = line_value(command.line);
          command.segment.snapshot_valid = 1'b1;
          unreturned.push_back(command.segment);
        end
        void'(in_order.pop_front());
      end
    endfunction

    // RESET

    // A core reset also resets the DRAM controller, so requests, tags and unpaired beats are gone.
    function void core_reset();
      foreach (read_order[port, id]) read_order[port][id].delete();
      foreach (write_order[port]) write_order[port].delete();
      foreach (read_waiting[port]) read_waiting[port].delete();
      foreach (write_waiting[port]) write_waiting[port].delete();
      foreach (r_lock[port]) r_lock[port] = -1;
      foreach (outstanding[port]) outstanding[port] = 0;
      b_pending.delete();
      in_order.delete();
      unreturned.delete();
      write_unpaired.delete();
      beat_data.delete();
      beat_mask.delete();
      beat_count = 0;
      foreach (tag_owner[tag]) tag_owner[tag] = null;
    endfunction

    // END OF RUN

    function int pending();
      int count;
      count = 0;
      foreach (outstanding[port]) count += outstanding[port];
      return count;
    endfunction

    function void final_check();
      foreach (outstanding[port]) begin
        if (outstanding[port] != 0) fail($sformatf("port %0d ends with %0d bursts unanswered", port, outstanding[port]));
        if (read_waiting[port].size() != 0)
          fail($sformatf("port %0d ends with %0d read lines never sent to DRAM", port, read_waiting[port].size()));
        if (write_waiting[port].size() != 0)
          fail($sformatf("port %0d ends with %0d write lines never sent to DRAM", port, write_waiting[port].size()));
      end
      if (write_unpaired.size() != 0) fail($sformatf("%0d DRAM write commands without their beats", write_unpaired.size()));
      if (beat_data.size() != 0) fail($sformatf("%0d DRAM write beats without a command", beat_data.size()));
    endfunction
  endclass

  // AXI MASTER SETTINGS
  class MasterControl;
    Burst   aw_queue[$];
    Burst   ar_queue[$];
    int     gap_percent;          // chance of an idle cycle before an address
    int     w_gap_percent;
    int     rready_percent;
    int     bready_percent;
    bit     forbid_address;       // awready or arready high is an error
    int     presented;            // addresses driven and not yet taken
    longint cycle;                // the master's own count, which not_before refers to
    Random  random;

    function new(int seed);
      random = new(64'(seed));
      gap_percent = 0;
      w_gap_percent = 0;
      rready_percent = 100;
      bready_percent = 100;
      forbid_address = 1'b0;
      presented = 0;
      cycle = 0;
    endfunction

    function int queued();
      return aw_queue.size() + ar_queue.size() + presented;
    endfunction
  endclass

  // DRAM CONTROLLER MODEL SETTINGS
  class DramControl;
    bit    cmd_stall;
    bit    wd_stall;
    int    force_free_rd;        // -1 follows the queue
    int    force_free_wr;
    int    latency_min;
    int    latency_max;
    int    rd_gap_percent;
    bit    reorder;
    int    write_retire;
    Random random;

    function new(int seed);
      random = new(64'(seed) + 64'd1000);
      cmd_stall = 1'b0;
      wd_stall = 1'b0;
      force_free_rd = -1;
      force_free_wr = -1;
      latency_min = 12;
      latency_max = 20;
      rd_gap_percent = 0;
      reorder = 1'b0;
      write_retire = 24;
    endfunction
  endclass

  Scoreboard    board;
  MasterControl masters[PORTS];
  DramControl   dram;

  function automatic void create(int seed);
    board = new;
    foreach (masters[port]) masters[port] = new(seed * 16 + port + 1);
    dram = new(seed);
  endfunction

endpackage
