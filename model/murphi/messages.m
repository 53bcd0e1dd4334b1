-- SIZES

const
  QUEUE_DEPTH: 3;
  READ_RESERVE: 1;        -- queue entries that only reads may take
  MAX_READS: 2;           -- outstanding AR bursts
  MAX_WRITES: 2;          -- outstanding AW bursts
  MAX_BURSTS: 3;          -- outstanding bursts in all
  DRAM_DEPTH: 2;          -- commands the DRAM controller holds
  FIFO_WRITES: 1;         -- south write data FIFO, in whole writes
  BEATS: 4;

  -- ORDERING RULES (false gives the port before the repair)
  W_AFTER_QUEUE: true;            -- W only for queued writes, in AW order
  READS_SPLIT_FIRST: true;        -- an AW is split after every AR taken before it

type
  AxiId: scalarset(2);
  Line: scalarset(2);     -- two lines in two banks
  Slot: scalarset(2);
  BurstLength: 1..2;
  Beat: 0..BEATS-1;
  Bit: 0..1;
  Expect: enum { EXPECT_0, EXPECT_1, EXPECT_ANY };
  ReadIndex: 0..MAX_READS-1;
  WriteIndex: 0..MAX_WRITES-1;
  EntryIndex: 0..QUEUE_DEPTH-1;
  DramIndex: 0..DRAM_DEPTH-1;

  MasterRead: record
    id: AxiId;
    line: Line;                   -- first line
    length: BurstLength;
    done: 0..1;                   -- lines fully received
    beat: Beat;                   -- next beat of the current line
    expect: array [0..1] of Expect;
    releases: boolean;            -- its last beat lets held W data go
  end;

  MasterWrite: record
    id: AxiId;
    line: Line;
    length: BurstLength;
    value: Bit;
    sent: 0..2;                   -- lines of W data sent
    hold: boolean;                -- W data waits for a later read
  end;

  Split: record
    valid: boolean;
    id: AxiId;
    burst: WriteIndex;            -- writes
    line: Line;
    left: BurstLength;
    after_read: boolean;          -- writes, an earlier AR is still unsplit
    follows: 0..MAX_WRITES;       -- reads, checker only
    follows_next: 0..MAX_WRITES;  -- the same for the second line
  end;

  WriteBurst: record
    id: AxiId;
    ungranted: 0..2;
    unhanded: 0..2;
  end;

  Entry: record
    write: boolean;
    line: Line;
    slot: Slot;                   -- reads
    burst: WriteIndex;            -- writes
    complete: boolean;            -- writes, all data in the write buffer
    value: Bit;
    tail: boolean;                -- youngest entry of its line's chain
    blocked: boolean;
    blocker: EntryIndex;          -- the entry it waits for
    follows: 0..MAX_WRITES;       -- reads, checker only
  end;

  SlotState: enum { FREE, WAITING, READY };

  ReadSlot: record
    state: SlotState;
    id: AxiId;
    line: Line;                   -- for the order check only
    last: boolean;
    value: Bit;
    behind: boolean;              -- linked behind an older slot of its ID
    previous: Slot;
  end;

  WBuffer: record
    valid: boolean;
    value: Bit;
    line: Line;                   -- checker only
  end;

  Pull: record
    burst: WriteIndex;
    value: Bit;
  end;

  -- a read of another port carries its expected value
  Command: record
    kind: enum { READ, WRITE, OTHER_READ };
    line: Line;
    slot: Slot;
    complete: boolean;
    value: Bit;
    expect: Expect;
  end;

var
  -- master
  reads: array [ReadIndex] of MasterRead;
  read_count: 0..MAX_READS;
  writes: array [WriteIndex] of MasterWrite;
  write_count: 0..MAX_WRITES;

  -- port
  read_split: Split;
  write_split: Split;
  bursts: array [WriteIndex] of WriteBurst;
  burst_count: 0..MAX_WRITES;
  queue: array [EntryIndex] of Entry;          -- oldest first
  queue_count: 0..QUEUE_DEPTH;
  slots: array [Slot] of ReadSlot;
  tail_valid: array [AxiId] of boolean;
  tail: array [AxiId] of Slot;
  w_buffer: WBuffer;                           -- only before the repair
  pulls: array [0..FIFO_WRITES-1] of Pull;
  pull_count: 0..FIFO_WRITES;

  -- DRAM controller, commands in grant order
  dram: array [DramIndex] of Command;
  dram_count: 0..DRAM_DEPTH;
  memory: array [Line] of Bit;

  -- checker
  latest: array [Line] of Bit;                 -- value of the last AW to the line
  pending: array [Line] of 0..MAX_WRITES;      -- writes to the line without B
  ungranted: array [Line] of 0..MAX_WRITES;    -- accepted writes not yet granted

-- HELPERS

function other(line: Line): Line;
begin
  for l: Line do
    if l != line then
      return l;
    end;
  end;
  error "one line only";
end;

function line_of(first: Line; index: 0..1): Line;
begin
  if index = 0 then
    return first;
  end;
  return other(first);
end;

function expect_of(line: Line): Expect;
begin
  if pending[line] > 0 then
    return EXPECT_ANY;
  elsif latest[line] = 0 then
    return EXPECT_0;
  else
    return EXPECT_1;
  end;
end;

-- A read of this port returns the newest data once every earlier write of
-- the line has all its W data, even before B.
function own_expect(line: Line): Expect;
begin
  for w: WriteIndex do
    for i: 0..1 do
      if w < write_count & i < writes[w].length & i >= writes[w].sent
         & line_of(writes[w].line, i) = line then
        return EXPECT_ANY;
      end;
    end;
  end;
  if latest[line] = 0 then
    return EXPECT_0;
  end;
  return EXPECT_1;
end;

-- A read whose AR came after the last W beat of every earlier write of its
-- line must be granted after those writes. It counts the ones not yet granted.
function follows_of(line: Line): 0..MAX_WRITES;
begin
  if own_expect(line) = EXPECT_ANY then
    return 0;
  end;
  return ungranted[line];
end;

procedure write_granted(line: Line);
begin
  ungranted[line] := ungranted[line] - 1;
  if read_split.valid then
    if read_split.line = line & read_split.follows > 0 then
      read_split.follows := read_split.follows - 1;
    end;
    if read_split.left = 2 & other(read_split.line) = line & read_split.follows_next > 0 then
      read_split.follows_next := read_split.follows_next - 1;
    end;
  end;
  for i: EntryIndex do
    if i < queue_count & !queue[i].write & queue[i].line = line & queue[i].follows > 0 then
      queue[i].follows := queue[i].follows - 1;
    end;
  end;
end;

function queued_writes(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: EntryIndex do
    if i < queue_count & queue[i].write then
      count := count + 1;
    end;
  end;
  return count;
end;

function eligible(k: EntryIndex): boolean;
begin
  return !queue[k].blocked & (queue[k].write -> queue[k].complete);
end;

-- The entries of a line form a chain, each waiting for the one queued before
-- it. A read whose line ends in a write still without data joins no chain.
procedure link_entry(n: EntryIndex);
var found: boolean; t: EntryIndex;
begin
  found := false;
  for j: EntryIndex do
    if j < n & queue[j].tail & queue[j].line = queue[n].line then
      found := true;
      t := j;
    end;
  end;
  if found & !queue[n].write & queue[t].write & !queue[t].complete then
    queue[n].tail := false;
    queue[n].blocked := false;
    undefine queue[n].blocker;
  elsif found then
    queue[t].tail := false;
    queue[n].tail := true;
    queue[n].blocked := true;
    queue[n].blocker := t;
  else
    queue[n].tail := true;
    queue[n].blocked := false;
    undefine queue[n].blocker;
  end;
end;

-- The entry that waited for the granted one may go. Positions move down.
procedure remove_entry(k: EntryIndex);
begin
  for i: EntryIndex do
    if i < queue_count & queue[i].blocked then
      if queue[i].blocker = k then
        queue[i].blocked := false;
        undefine queue[i].blocker;
      elsif queue[i].blocker > k then
        queue[i].blocker := queue[i].blocker - 1;
      end;
    end;
  end;
  for i: EntryIndex do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure remove_read(k: ReadIndex);
begin
  for i: ReadIndex do
    if i >= k & i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[read_count - 1];
  read_count := read_count - 1;
end;

procedure remove_write(k: WriteIndex);
begin
  for i: WriteIndex do
    if i >= k & i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[write_count - 1];
  write_count := write_count - 1;
end;

-- Burst indices held elsewhere move down with the table.
procedure remove_burst(b: WriteIndex);
begin
  for i: WriteIndex do
    if i >= b & i + 1 < burst_count then
      bursts[i] := bursts[i + 1];
    end;
  end;
  undefine bursts[burst_count - 1];
  burst_count := burst_count - 1;
  for i: EntryIndex do
    if i < queue_count & queue[i].write & queue[i].burst > b then
      queue[i].burst := queue[i].burst - 1;
    end;
  end;
  for i: 0..FIFO_WRITES-1 do
    if i < pull_count & pulls[i].burst > b then
      pulls[i].burst := pulls[i].burst - 1;
    end;
  end;
  if write_split.valid & write_split.burst > b then
    write_split.burst := write_split.burst - 1;
  end;
end;

procedure remove_dram(k: DramIndex);
begin
  for i: DramIndex do
    if i >= k & i + 1 < dram_count then
      dram[i] := dram[i + 1];
    end;
  end;
  undefine dram[dram_count - 1];
  dram_count := dram_count - 1;
end;

-- A new AW makes either value acceptable to reads already in flight.
procedure relax_reads(line: Line);
begin
  for i: ReadIndex do
    for j: 0..1 do
      if i < read_count & j < reads[i].length & line_of(reads[i].line, j) = line then
        reads[i].expect[j] := EXPECT_ANY;
      end;
    end;
  end;
  for i: DramIndex do
    if i < dram_count & dram[i].kind = OTHER_READ & dram[i].line = line then
      dram[i].expect := EXPECT_ANY;
    end;
  end;
end;

procedure check_value(expect: Expect; value: Bit);
begin
  assert expect = EXPECT_ANY | (expect = EXPECT_0 & value = 0) | (expect = EXPECT_1 & value = 1)
    "read returned stale data";
end;

function dma_read_owed(): boolean;
begin
  return (exists w: WriteIndex do w < write_count & writes[w].hold end)
    & !(exists r: ReadIndex do r < read_count & reads[r].releases end);
end;

-- A disabled port takes no new AW, and takes AR only while an accepted
-- write still waits for W data.
function missing_w(): boolean;
begin
  return write_split.valid
    | exists k: EntryIndex do k < queue_count & queue[k].write & !queue[k].complete end;
end;

-- MASTER AND ADDRESS CHANNELS

-- The AR and AW handshakes hand the burst straight to the splitter.
-- A DMA-style master holds the W data of a copy until its next read returns.
-- It keeps room for that read, and a disabled port still takes it.
function ar_room(): boolean;
begin
  return read_count < MAX_READS & read_count + write_count < MAX_BURSTS & !read_split.valid;
end;

ruleset id: AxiId; line: Line; length: BurstLength do
  rule "master sends AR"
    ar_room()
  ==>
  begin
    alias r: reads[read_count] do
      r.id := id;
      r.line := line;
      r.length := length;
      r.done := 0;
      r.beat := 0;
      r.expect[0] := own_expect(line);
      if length = 2 then
        r.expect[1] := own_expect(other(line));
      else
        undefine r.expect[1];
      end;
      r.releases := exists w: WriteIndex do w < write_count & writes[w].hold end;
    end;
    read_count := read_count + 1;
    read_split.valid := true;
    read_split.id := id;
    undefine read_split.burst;
    read_split.line := line;
    read_split.left := length;
    undefine read_split.after_read;
    read_split.follows := follows_of(line);
    if length = 2 then
      read_split.follows_next := follows_of(other(line));
    else
      undefine read_split.follows_next;
    end;
  end;
end;

-- Every write changes the first line's data, so a stale read shows.
ruleset id: AxiId; line: Line; length: BurstLength; hold: boolean do
  rule "master sends AW"
    write_count < MAX_WRITES & read_count + write_count < MAX_BURSTS & !write_split.valid
    & (hold -> !dma_read_owed())
    & (hold | dma_read_owed() -> read_count < MAX_READS & read_count + write_count + 1 < MAX_BURSTS)
  ==>
  var value: Bit;
  begin
    value := 1 - latest[line];
    alias w: writes[write_count] do
      w.id := id;
      w.line := line;
      w.length := length;
      w.value := value;
      w.sent := 0;
      w.hold := hold;
    end;
    write_count := write_count + 1;
    for i: 0..1 do
      if i < length then
        latest[line_of(line, i)] := value;
        pending[line_of(line, i)] := pending[line_of(line, i)] + 1;
        ungranted[line_of(line, i)] := ungranted[line_of(line, i)] + 1;
        relax_reads(line_of(line, i));
      end;
    end;
    bursts[burst_count].id := id;
    bursts[burst_count].ungranted := length;
    bursts[burst_count].unhanded := length;
    write_split.valid := true;
    write_split.id := id;
    write_split.burst := burst_count;
    write_split.line := line;
    write_split.left := length;
    write_split.after_read := READS_SPLIT_FIRST & read_split.valid;
    undefine write_split.follows;
    undefine write_split.follows_next;
    burst_count := burst_count + 1;
  end;
end;

-- W data goes out in AW order, so a held write stops every later one.
function w_owed(): boolean;
begin
  return exists w: WriteIndex do
    w < write_count & writes[w].sent < writes[w].length & !writes[w].hold
    & forall v: WriteIndex do v < w -> writes[v].sent = writes[v].length end
  end;
end;

function next_w(): WriteIndex;
var w: WriteIndex;
begin
  w := 0;
  while writes[w].sent = writes[w].length do
    w := w + 1;
  end;
  return w;
end;

function waiting_for_w(): boolean;
begin
  return exists k: EntryIndex do k < queue_count & queue[k].write & !queue[k].complete end;
end;

function first_without_data(): EntryIndex;
var k: EntryIndex;
begin
  k := 0;
  while !(queue[k].write & !queue[k].complete) do
    k := k + 1;
  end;
  return k;
end;

-- wready is high only while a queued write waits for its data.
function w_to_queue(): boolean;
begin
  return W_AFTER_QUEUE & w_owed() & waiting_for_w();
end;

-- Before the repair wready was high whenever an accepted AW lacked data and
-- the buffer had room, whether or not the write was queued.
function w_to_buffer(): boolean;
begin
  return !W_AFTER_QUEUE & w_owed() & !w_buffer.valid;
end;

function buffer_to_queue(): boolean;
begin
  return !W_AFTER_QUEUE & w_buffer.valid & waiting_for_w();
end;

rule "master sends W"
  w_to_queue()
==>
var w: WriteIndex; k: EntryIndex;
begin
  w := next_w();
  k := first_without_data();
  assert queue[k].line = line_of(writes[w].line, writes[w].sent) "W data taken by the wrong request";
  queue[k].complete := true;
  queue[k].value := writes[w].value;
  writes[w].sent := writes[w].sent + 1;
end;

rule "master sends W into the buffer"
  w_to_buffer()
==>
var w: WriteIndex;
begin
  w := next_w();
  w_buffer.valid := true;
  w_buffer.value := writes[w].value;
  w_buffer.line := line_of(writes[w].line, writes[w].sent);
  writes[w].sent := writes[w].sent + 1;
end;

rule "port moves buffered W to the queue"
  buffer_to_queue()
==>
var k: EntryIndex;
begin
  k := first_without_data();
  assert queue[k].line = w_buffer.line "W data taken by the wrong request";
  queue[k].complete := true;
  queue[k].value := w_buffer.value;
  undefine w_buffer;
  w_buffer.valid := false;
end;

-- SPLITTER

-- Reads and writes keep separate split state, so a write burst that waits
-- for queue space never holds up a read. A write waits for every AR taken
-- before its AW.
function read_can_queue(s: Slot): boolean;
begin
  return read_split.valid & queue_count < QUEUE_DEPTH & slots[s].state = FREE;
end;

function write_can_queue(): boolean;
begin
  return write_split.valid & !write_split.after_read & queue_count < QUEUE_DEPTH
    & queued_writes() < QUEUE_DEPTH - READ_RESERVE;
end;

ruleset s: Slot do
  rule "port queues a read"
    read_can_queue(s)
  ==>
  begin
    alias slot: slots[s]; id: read_split.id do
      slot.state := WAITING;
      slot.id := id;
      slot.line := read_split.line;
      slot.last := read_split.left = 1;
      undefine slot.value;
      slot.behind := tail_valid[id];
      if tail_valid[id] then
        slot.previous := tail[id];
      else
        undefine slot.previous;
      end;
      tail_valid[id] := true;
      tail[id] := s;
    end;
    alias e: queue[queue_count] do
      e.write := false;
      e.line := read_split.line;
      e.slot := s;
      undefine e.burst;
      undefine e.complete;
      undefine e.value;
      e.follows := read_split.follows;
    end;
    link_entry(queue_count);
    queue_count := queue_count + 1;
    if read_split.left = 1 then
      undefine read_split;
      read_split.valid := false;
      if write_split.valid then
        write_split.after_read := false;
      end;
    else
      read_split.left := read_split.left - 1;
      read_split.line := other(read_split.line);
      read_split.follows := read_split.follows_next;
      undefine read_split.follows_next;
    end;
  end;
end;

rule "port queues a write"
  write_can_queue()
==>
begin
  alias e: queue[queue_count] do
    e.write := true;
    e.line := write_split.line;
    undefine e.slot;
    e.burst := write_split.burst;
    e.complete := false;
    undefine e.value;
    undefine e.follows;
  end;
  link_entry(queue_count);
  queue_count := queue_count + 1;
  if write_split.left = 1 then
    undefine write_split;
    write_split.valid := false;
  else
    write_split.left := write_split.left - 1;
    write_split.line := other(write_split.line);
  end;
end;

-- ARBITER

-- The selector may pick any eligible entry, so every pick order is tried.
-- Commands reach the DRAM controller in grant order.
function grantable(k: EntryIndex): boolean;
begin
  return k < queue_count & dram_count < DRAM_DEPTH & eligible(k)
    & (queue[k].write -> pull_count < FIFO_WRITES);
end;

ruleset k: EntryIndex do
  rule "arbiter grants the port"
    grantable(k)
  ==>
  begin
    alias e: queue[k]; c: dram[dram_count] do
      c.line := e.line;
      c.complete := false;
      undefine c.value;
      undefine c.expect;
      if e.write then
        c.kind := WRITE;
        undefine c.slot;
        write_granted(e.line);
        bursts[e.burst].ungranted := bursts[e.burst].ungranted - 1;
        pulls[pull_count].burst := e.burst;
        pulls[pull_count].value := e.value;
        pull_count := pull_count + 1;
      else
        assert e.follows = 0 "read granted ahead of a write whose W data came before its AR";
        c.kind := READ;
        c.slot := e.slot;
      end;
    end;
    dram_count := dram_count + 1;
    remove_entry(k);
  end;
end;

-- A read of another port granted after a B must see that write. It can only
-- go wrong while the DRAM controller still holds the write, and one such read
-- at a time is enough.
ruleset line: Line do
  rule "arbiter grants a read of another port"
    dram_count < DRAM_DEPTH & pending[line] = 0 & memory[line] != latest[line]
    & !exists j: DramIndex do j < dram_count & dram[j].kind = OTHER_READ end
  ==>
  begin
    alias c: dram[dram_count] do
      c.kind := OTHER_READ;
      c.line := line;
      undefine c.slot;
      c.complete := false;
      undefine c.value;
      c.expect := expect_of(line);
    end;
    dram_count := dram_count + 1;
  end;
end;

-- Pulled data reaches the DRAM controller in grant order, so it belongs to
-- the oldest write command still without data.
rule "port hands write data to the top"
  pull_count > 0
==>
var k: 0..DRAM_DEPTH;
begin
  k := 0;
  while k < dram_count & !(dram[k].kind = WRITE & !dram[k].complete) do
    k := k + 1;
  end;
  if k = dram_count then
    error "write data with no write command waiting for it";
  end;
  dram[k].complete := true;
  dram[k].value := pulls[0].value;
  bursts[pulls[0].burst].unhanded := bursts[pulls[0].burst].unhanded - 1;
  for i: 0..FIFO_WRITES-1 do
    if i + 1 < pull_count then
      pulls[i] := pulls[i + 1];
    end;
  end;
  undefine pulls[pull_count - 1];
  pull_count := pull_count - 1;
end;

-- B RESPONSE

function b_ready(b: WriteIndex): boolean;
begin
  return b < burst_count & bursts[b].ungranted = 0 & bursts[b].unhanded = 0
    & forall c: WriteIndex do c < b -> bursts[c].id != bursts[b].id end;
end;

ruleset b: WriteIndex do
  rule "port sends B"
    b_ready(b)
  ==>
  var w: 0..MAX_WRITES;
  begin
    w := 0;
    while w < write_count & writes[w].id != bursts[b].id do
      w := w + 1;
    end;
    if w = write_count then
      error "B with no write outstanding on its ID";
    end;
    assert w = b "B out of order within its ID";
    assert writes[w].sent = writes[w].length "B before the last W beat";
    for i: 0..1 do
      if i < writes[w].length then
        pending[line_of(writes[w].line, i)] := pending[line_of(writes[w].line, i)] - 1;
      end;
    end;
    remove_write(w);
    remove_burst(b);
  end;
end;

-- READ RETURN

-- The four beats of a tag arrive back to back, so they are one step here.
procedure read_return(s: Slot; value: Bit);
begin
  for beat: Beat do
    if slots[s].state != WAITING then
      error "read data for a slot that is not waiting";
    end;
    if beat = BEATS - 1 then
      slots[s].state := READY;
      slots[s].value := value;
    end;
  end;
end;

procedure master_takes_r(s: Slot; beat: Beat);
var r: 0..MAX_READS;
begin
  r := 0;
  while r < read_count & reads[r].id != slots[s].id do
    r := r + 1;
  end;
  if r = read_count then
    error "R beat with no read outstanding on its ID";
  end;
  for i: ReadIndex do
    if i < read_count & i != r & reads[i].beat != 0 then
      error "R interleaved inside a 64-byte line";
    end;
  end;
  alias rd: reads[r] do
    assert slots[s].line = line_of(rd.line, rd.done) "R out of order within its ID";
    assert rd.beat = beat "R beat out of order";
    check_value(rd.expect[rd.done], slots[s].value);
    if beat < BEATS - 1 then
      rd.beat := rd.beat + 1;
    else
      rd.beat := 0;
      assert slots[s].last = (rd.done = rd.length - 1) "rlast misplaced";
      if rd.done = rd.length - 1 then
        if rd.releases then
          for i: WriteIndex do
            if i < write_count then
              writes[i].hold := false;
            end;
          end;
        end;
        remove_read(r);
      else
        rd.done := rd.done + 1;
      end;
    end;
  end;
end;

procedure free_slot(s: Slot);
begin
  for t: Slot do
    if slots[t].state != FREE & slots[t].behind then
      if slots[t].previous = s then
        slots[t].behind := false;
        undefine slots[t].previous;
      end;
    end;
  end;
  if tail_valid[slots[s].id] then
    if tail[slots[s].id] = s then
      tail_valid[slots[s].id] := false;
      undefine tail[slots[s].id];
    end;
  end;
  undefine slots[s];
  slots[s].state := FREE;
end;

-- Different IDs interleave only at 64-byte boundaries, so the four R beats
-- of a slot are one step.
function r_ready(s: Slot): boolean;
begin
  return slots[s].state = READY & !slots[s].behind;
end;

ruleset s: Slot do
  rule "port sends R from a slot"
    r_ready(s)
  ==>
  begin
    for beat: Beat do
      master_takes_r(s, beat);
    end;
    free_slot(s);
  end;
end;

-- DRAM CONTROLLER

-- Commands to different lines complete in any order.
function executable(k: DramIndex): boolean;
begin
  return k < dram_count
    & (dram[k].kind = WRITE -> dram[k].complete)
    & forall j: DramIndex do j < k -> dram[j].line != dram[k].line end;
end;

ruleset k: DramIndex do
  rule "DRAM controller executes a command"
    executable(k)
  ==>
  begin
    alias c: dram[k] do
      switch c.kind
      case WRITE:
        memory[c.line] := c.value;
      case READ:
        read_return(c.slot, memory[c.line]);
      case OTHER_READ:
        check_value(c.expect, memory[c.line]);
      end;
    end;
    remove_dram(k);
  end;
end;

-- START

startstate
begin
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;

  undefine read_split;
  read_split.valid := false;
  undefine write_split;
  write_split.valid := false;
  undefine bursts;
  burst_count := 0;
  undefine queue;
  queue_count := 0;
  for s: Slot do
    undefine slots[s];
    slots[s].state := FREE;
  end;
  for id: AxiId do
    tail_valid[id] := false;
    undefine tail[id];
  end;
  undefine w_buffer;
  w_buffer.valid := false;
  undefine pulls;
  pull_count := 0;

  undefine dram;
  dram_count := 0;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
    pending[l] := 0;
    ungranted[l] := 0;
  end;
end;

-- PROGRESS

-- The masters may stop, or software may disable the port, at any time. From
-- then on only a DMA read still owed is sent, and a disabled port takes it
-- only while an accepted write lacks W data. Every state reached after a stop
-- is also reached without one, so it is enough that every state with a
-- transfer outstanding has a step that is not a new request or another
-- port's read. A state without one is a hang.
function drain_step(): boolean;
begin
  return (ar_room() & dma_read_owed() & missing_w())
    | w_to_queue() | w_to_buffer() | buffer_to_queue()
    | (exists s: Slot do read_can_queue(s) end) | write_can_queue()
    | (exists k: EntryIndex do grantable(k) end) | pull_count > 0
    | (exists b: WriteIndex do b_ready(b) end) | (exists s: Slot do r_ready(s) end)
    | (exists k: DramIndex do executable(k) end);
end;

invariant "every transfer finishes once the masters stop"
  (read_count = 0 & write_count = 0 & dram_count = 0) | drain_step();
