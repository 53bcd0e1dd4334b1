-- SIZES

const
  DEPTH: 3;               -- command queue entries
  READ_RESERVE: 1;        -- queue entries that only reads may take
  MAX_READS: 2;
  MAX_WRITES: 2;
  MAX_BURSTS: 2;          -- outstanding AXI bursts in all
  DRAM_DEPTH: 2;          -- commands the DRAM controller holds
  BEATS: 4;

  -- ORDERING RULES (false gives the port before the repair)
  W_AFTER_QUEUE: true;            -- W only for queued writes, in AW order
  READS_SPLIT_FIRST: true;        -- an AW is split after every AR taken before it

type
  AxiId: scalarset(2);
  Line: scalarset(2);             -- two lines in two banks
  Slot: scalarset(2);
  EntryIndex: scalarset(DEPTH);
  BurstLength: 1..2;
  WriteLength: 1..1;              -- two-line writes are in the message model
  Beat: 0..BEATS-1;
  Bit: 0..1;
  Phase: 0..3;
  Expect: enum { EXPECT_0, EXPECT_1, EXPECT_ANY };
  ReadIndex: 0..MAX_READS-1;
  WriteIndex: 0..MAX_WRITES-1;
  DramIndex: 0..DRAM_DEPTH-1;

  -- MASTER

  MasterRead: record
    id: AxiId;
    line: Line;
    length: BurstLength;
    done: 0..1;
    beat: Beat;
    expect: array [0..1] of Expect;
    releases: boolean;
  end;

  MasterWrite: record
    id: AxiId;
    line: Line;
    length: BurstLength;
    value: Bit;
    sent: 0..2;
    hold: boolean;
  end;

  Address: record
    valid: boolean;
    id: AxiId;
    line: Line;
    length: BurstLength;
  end;

  WData: record
    valid: boolean;
    value: Bit;
  end;

  -- PORT

  Split: record
    valid: boolean;
    id: AxiId;
    burst: WriteIndex;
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
    valid: boolean;
    write: boolean;
    line: Line;
    slot: Slot;                   -- reads
    burst: WriteIndex;            -- writes
    complete: boolean;            -- writes, data complete flag
    value: Bit;                   -- stands for the write buffer slot
    picked: boolean;
    overdue: boolean;             -- past its age limit
    tail: boolean;                -- youngest entry of its line's chain
    blocked: boolean;             -- same-line block
    blocker: EntryIndex;          -- the entry it waits for
    older: array [EntryIndex] of boolean;   -- age matrix row
    follows: 0..MAX_WRITES;       -- reads, checker only
  end;

  Pick: record
    valid: boolean;
    entry: EntryIndex;
  end;

  Request: record
    valid: boolean;
    entry: EntryIndex;
    write: boolean;
    line: Line;
    slot: Slot;
    burst: WriteIndex;
    complete: boolean;
    value: Bit;
  end;

  SlotState: enum { FREE, WAITING, FULL };

  ReadSlot: record
    state: SlotState;
    id: AxiId;
    line: Line;                   -- for the order check only
    last: boolean;
    value: Bit;
    next_valid: boolean;
    next: Slot;
  end;

  IdList: record
    valid: boolean;
    head: Slot;
    tail: Slot;
  end;

  ROutput: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
  end;

  WBuffer: record
    valid: boolean;
    value: Bit;
    line: Line;                   -- checker only
  end;

  PullState: record
    valid: boolean;
    burst: WriteIndex;
    value: Bit;
    beat: Beat;
  end;

  Port: record
    read_split: Split;
    write_split: Split;
    bursts: array [WriteIndex] of WriteBurst;
    burst_count: 0..MAX_WRITES;
    entries: array [EntryIndex] of Entry;
    pick: Pick;
    link: Request;
    behind: Request;
    grant: boolean;               -- gnt_valid input register
    grant_entry: EntryIndex;      -- checker only
    slots: array [Slot] of ReadSlot;
    lists: array [AxiId] of IdList;
    r: ROutput;
    w_buffer: WBuffer;            -- only before the repair
    pull: PullState;
  end;

  -- TOP AND DRAM CONTROLLER

  Command: record
    kind: enum { READ, WRITE, OTHER_READ };
    line: Line;
    slot: Slot;
    complete: boolean;
    value: Bit;
    expect: Expect;
  end;

  ReadReturn: record
    valid: boolean;
    slot: Slot;
    value: Bit;
    beat: Beat;
  end;

  Top: record
    phase: Phase;                 -- slot boundary at 0
    arbiter_input: Request;       -- req_* registered in the top
    grant: boolean;               -- gnt registered in the top
    grant_entry: EntryIndex;      -- checker only
    dram: array [DramIndex] of Command;
    dram_count: 0..DRAM_DEPTH;
    dram_return: ReadReturn;
    open_row: array [Line] of boolean;
  end;

  Decision: enum { NO_GRANT, GRANT_PORT, GRANT_OTHER_HIT, GRANT_OTHER_MISS };
  SplitChoice: enum { SPLIT_NONE, SPLIT_READ, SPLIT_WRITE };

var
  reads: array [ReadIndex] of MasterRead;
  read_count: 0..MAX_READS;
  writes: array [WriteIndex] of MasterWrite;
  write_count: 0..MAX_WRITES;
  ar: Address;
  aw: Address;
  w: WData;

  port: Port;
  top: Top;
  memory: array [Line] of Bit;

  latest: array [Line] of Bit;
  pending: array [Line] of 0..MAX_WRITES;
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

-- A read of this port returns the newest data once every earlier write of
-- the line has all its W data, even before B.
function own_expect(line: Line): Expect;
begin
  for v: WriteIndex do
    for i: 0..1 do
      if v < write_count & i < writes[v].length & i >= writes[v].sent
         & line_of(writes[v].line, i) = line then
        return EXPECT_ANY;
      end;
    end;
  end;
  if latest[line] = 0 then
    return EXPECT_0;
  end;
  return EXPECT_1;
end;

function other_expect(line: Line): Expect;
begin
  if pending[line] > 0 then
    return EXPECT_ANY;
  elsif latest[line] = 0 then
    return EXPECT_0;
  end;
  return EXPECT_1;
end;

procedure check_value(expect: Expect; value: Bit);
begin
  assert expect = EXPECT_ANY | (expect = EXPECT_0 & value = 0) | (expect = EXPECT_1 & value = 1)
    "read returned stale data";
end;

procedure relax_reads(line: Line);
begin
  for i: ReadIndex do
    for j: 0..1 do
      if i < read_count & j < reads[i].length & line_of(reads[i].line, j) = line then
        reads[i].expect[j] := EXPECT_ANY;
      end;
    end;
  end;
  for k: DramIndex do
    if k < top.dram_count & top.dram[k].kind = OTHER_READ & top.dram[k].line = line then
      top.dram[k].expect := EXPECT_ANY;
    end;
  end;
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
  alias split: port.read_split do
    if split.valid then
      if split.line = line & split.follows > 0 then
        split.follows := split.follows - 1;
      end;
      if split.left = 2 & other(split.line) = line & split.follows_next > 0 then
        split.follows_next := split.follows_next - 1;
      end;
    end;
  end;
  for e: EntryIndex do
    alias x: port.entries[e] do
      if x.valid & !x.write & x.line = line & x.follows > 0 then
        x.follows := x.follows - 1;
      end;
    end;
  end;
end;

-- MASTER

function dma_read_owed(): boolean;
begin
  return (exists v: WriteIndex do v < write_count & writes[v].hold end)
    & !(exists r: ReadIndex do r < read_count & reads[r].releases end);
end;

-- The oldest write with W data still to send, or MAX_WRITES.
function next_w(): 0..MAX_WRITES;
var v: 0..MAX_WRITES;
begin
  v := 0;
  while v < write_count & writes[v].sent = writes[v].length do
    v := v + 1;
  end;
  return v;
end;

function ar_room(): boolean;
begin
  return !ar.valid & read_count < MAX_READS & read_count + write_count < MAX_BURSTS;
end;

procedure raise_ar(id: AxiId; line: Line; length: BurstLength);
begin
  alias r: reads[read_count] do
    r.id := id;
    r.line := line;
    r.length := length;
    r.done := 0;
    r.beat := 0;
    undefine r.expect;
    r.releases := exists v: WriteIndex do v < write_count & writes[v].hold end;
  end;
  read_count := read_count + 1;
  ar.valid := true;
  ar.id := id;
  ar.line := line;
  ar.length := length;
end;

-- A DMA-style master holds the W data of a copy until its next read returns.
-- It keeps room for that read.
ruleset id: AxiId; line: Line; length: BurstLength do
  rule "master raises AR"
    ar_room()
  ==>
  begin
    raise_ar(id, line, length);
  end;
end;

ruleset id: AxiId; line: Line; length: WriteLength; hold: boolean do
  rule "master raises AW"
    !aw.valid & write_count < MAX_WRITES & read_count + write_count < MAX_BURSTS
    & (hold -> !dma_read_owed())
    & (hold | dma_read_owed() -> read_count < MAX_READS & read_count + write_count + 1 < MAX_BURSTS)
  ==>
  begin
    alias v: writes[write_count] do
      v.id := id;
      v.line := line;
      v.length := length;
      v.value := 1 - latest[line];
      v.sent := 0;
      v.hold := hold;
    end;
    write_count := write_count + 1;
    aw.valid := true;
    aw.id := id;
    aw.line := line;
    aw.length := length;
  end;
end;

-- The four W beats of a line are one transfer here.
function w_owed(): boolean;
begin
  return !w.valid & next_w() < write_count & !writes[next_w()].hold
    & (next_w() = write_count - 1 -> !aw.valid);
end;

rule "master raises W"
  w_owed()
==>
begin
  w.valid := true;
  w.value := writes[next_w()].value;
end;

-- SELECTOR

function eligible(e: EntryIndex): boolean;
begin
  alias x: port.entries[e] do
    return x.valid & !x.picked & !x.blocked & (x.write -> x.complete);
  end;
end;

-- Oldest overdue entry, else oldest row hit, else oldest.
function better(a: EntryIndex; b: EntryIndex): boolean;
var hit_a: boolean; hit_b: boolean;
begin
  if port.entries[a].overdue != port.entries[b].overdue then
    return port.entries[a].overdue;
  end;
  hit_a := top.open_row[port.entries[a].line];
  hit_b := top.open_row[port.entries[b].line];
  if hit_a != hit_b then
    return hit_a;
  end;
  return port.entries[b].older[a];
end;

-- CLOCK

procedure load(var request: Request; e: EntryIndex);
begin
  alias x: port.entries[e] do
    request.valid := true;
    request.entry := e;
    request.write := x.write;
    request.line := x.line;
    if x.write then
      undefine request.slot;
      request.burst := x.burst;
      request.complete := x.complete;
      if x.complete then
        request.value := x.value;
      else
        undefine request.value;
      end;
    else
      request.slot := x.slot;
      undefine request.burst;
      undefine request.complete;
      undefine request.value;
    end;
  end;
end;

procedure drop(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

-- The entries of a line form a chain, each waiting for the one queued before
-- it. A read whose line ends in a write still without data joins no chain.
procedure link_entry(n: EntryIndex);
var found: boolean; t: EntryIndex;
begin
  found := false;
  for j: EntryIndex do
    if j != n & port.entries[j].valid then
      if port.entries[j].tail & port.entries[j].line = port.entries[n].line then
        found := true;
        t := j;
      end;
    end;
  end;
  alias x: port.entries[n] do
    if found & !x.write & port.entries[t].write & !port.entries[t].complete then
      x.tail := false;
      x.blocked := false;
      undefine x.blocker;
    elsif found then
      port.entries[t].tail := false;
      x.tail := true;
      x.blocked := true;
      x.blocker := t;
    else
      x.tail := true;
      x.blocked := false;
      undefine x.blocker;
    end;
  end;
end;

procedure free_entry(e: EntryIndex);
begin
  undefine port.entries[e];
  port.entries[e].valid := false;
  for j: EntryIndex do
    if port.entries[j].valid then
      port.entries[j].older[e] := false;
    end;
  end;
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

procedure remove_burst(b: WriteIndex);
begin
  for i: WriteIndex do
    if i >= b & i + 1 < port.burst_count then
      port.bursts[i] := port.bursts[i + 1];
    end;
  end;
  undefine port.bursts[port.burst_count - 1];
  port.burst_count := port.burst_count - 1;
  for e: EntryIndex do
    if port.entries[e].valid & port.entries[e].write & port.entries[e].burst > b then
      port.entries[e].burst := port.entries[e].burst - 1;
    end;
  end;
  if port.link.valid & port.link.write & port.link.burst > b then
    port.link.burst := port.link.burst - 1;
  end;
  if port.behind.valid & port.behind.write & port.behind.burst > b then
    port.behind.burst := port.behind.burst - 1;
  end;
  if top.arbiter_input.valid & top.arbiter_input.write & top.arbiter_input.burst > b then
    top.arbiter_input.burst := top.arbiter_input.burst - 1;
  end;
  if port.pull.valid & port.pull.burst > b then
    port.pull.burst := port.pull.burst - 1;
  end;
  if port.write_split.valid & port.write_split.burst > b then
    port.write_split.burst := port.write_split.burst - 1;
  end;
end;

procedure remove_command(k: DramIndex);
begin
  for i: DramIndex do
    if i >= k & i + 1 < top.dram_count then
      top.dram[i] := top.dram[i + 1];
    end;
  end;
  undefine top.dram[top.dram_count - 1];
  top.dram_count := top.dram_count - 1;
end;

procedure master_takes_r(s: Slot; beat: Beat);
var r: 0..MAX_READS;
begin
  r := 0;
  while r < read_count & reads[r].id != port.slots[s].id do
    r := r + 1;
  end;
  if r = read_count then
    error "R beat with no read outstanding on its ID";
  end;
  alias rd: reads[r] do
    assert port.slots[s].line = line_of(rd.line, rd.done) "R out of order within its ID";
    assert rd.beat = beat "R beat out of order";
    check_value(rd.expect[rd.done], port.slots[s].value);
    if beat < BEATS - 1 then
      rd.beat := rd.beat + 1;
    else
      rd.beat := 0;
      assert port.slots[s].last = (rd.done = rd.length - 1) "rlast misplaced";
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

procedure master_takes_b(id: AxiId; b: WriteIndex);
var v: 0..MAX_WRITES;
begin
  v := 0;
  while v < write_count & writes[v].id != id do
    v := v + 1;
  end;
  if v = write_count then
    error "B with no write outstanding on its ID";
  end;
  assert v = b "B out of order within its ID";
  assert writes[v].sent = writes[v].length "B before the last W";
  for i: 0..1 do
    if i < writes[v].length then
      pending[line_of(writes[v].line, i)] := pending[line_of(writes[v].line, i)] - 1;
    end;
  end;
  remove_write(v);
end;

function oldest_without_data(state: Port; var chosen: EntryIndex): boolean;
var found: boolean;
begin
  found := false;
  for e: EntryIndex do
    if state.entries[e].valid & state.entries[e].write & !state.entries[e].complete then
      if !found then
        chosen := e;
        found := true;
      elsif state.entries[chosen].older[e] then
        chosen := e;
      end;
    end;
  end;
  return found;
end;

-- SPLITTER

function free_entries(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for e: EntryIndex do
    if !port.entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function queued_writes(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for e: EntryIndex do
    if port.entries[e].valid & port.entries[e].write then
      count := count + 1;
    end;
  end;
  return count;
end;

function read_can_split(): boolean;
begin
  return port.read_split.valid & free_entries() > 0
    & exists s: Slot do port.slots[s].state = FREE end;
end;

function write_can_split(): boolean;
begin
  return port.write_split.valid & free_entries() > 0
    & queued_writes() < DEPTH - READ_RESERVE
    & !port.write_split.after_read;
end;

-- One core clock edge. now and top_now hold the registers before the edge.
-- Reads of port and top see updates made earlier in the same edge, which is
-- used only for the open-row merge in the selector, for the request register
-- loaded as it is freed, and for the read buffer list that loses a slot and
-- gains one in the same cycle.
procedure clock(decision: Decision; execute: 0..DRAM_DEPTH; split: SplitChoice);
var
  now: Port;
  top_now: Top;
  chosen: EntryIndex;
  found: boolean;
  free: EntryIndex;
  have_free: boolean;
  slot: Slot;
  have_slot: boolean;
  used: 0..DEPTH;
  k: 0..DRAM_DEPTH;
begin
  now := port;
  top_now := top;

  -- top: arbitration at the slot boundary
  top.grant := false;
  undefine top.grant_entry;
  if top_now.phase = 0 then
    switch decision
    case GRANT_PORT:
      assert top_now.arbiter_input.valid & top_now.dram_count < DRAM_DEPTH "bad grant decision";
      top.grant := true;
      top.grant_entry := top_now.arbiter_input.entry;
      alias c: top.dram[top.dram_count]; q: top_now.arbiter_input do
        c.line := q.line;
        c.complete := false;
        undefine c.value;
        undefine c.expect;
        if q.write then
          assert q.complete "write granted without its data";
          c.kind := WRITE;
          undefine c.slot;
          write_granted(q.line);
        else
          assert port.entries[q.entry].valid & !port.entries[q.entry].write "bad grant decision";
          assert port.entries[q.entry].follows = 0
            "read granted ahead of a write whose W data came before its AR";
          c.kind := READ;
          c.slot := q.slot;
        end;
      end;
      top.dram_count := top.dram_count + 1;
      top.open_row[top_now.arbiter_input.line] := true;
    else
    end;
  end;

  -- selector
  undefine port.pick;
  port.pick.valid := false;
  used := 0;
  if now.link.valid then used := used + 1; end;
  if now.behind.valid then used := used + 1; end;
  if now.pick.valid then used := used + 1; end;
  if used < 2 then
    found := false;
    for e: EntryIndex do
      if eligible(e) then
        if !found then
          chosen := e;
          found := true;
        elsif better(e, chosen) then
          chosen := e;
        end;
      end;
    end;
    -- The age limit is one overtaking here. An eligible entry that a younger
    -- pick overtakes becomes overdue, and overtaking it again is starvation.
    if found then
      for e: EntryIndex do
        if e != chosen & eligible(e) & port.entries[chosen].older[e] then
          if port.entries[e].overdue then
            error "entry passed over after its age limit";
          end;
          port.entries[e].overdue := true;
        end;
      end;
      port.entries[chosen].picked := true;
      port.pick.valid := true;
      port.pick.entry := chosen;
    end;
  end;

  -- grant crosses the spine
  port.grant := top_now.grant;
  if top_now.grant then
    port.grant_entry := top_now.grant_entry;
  else
    undefine port.grant_entry;
  end;

  -- partition takes its grant: the entry leaves, behind moves up
  if now.grant then
    if !now.link.valid then
      error "grant with no request on the link";
    end;
    if now.link.entry != now.grant_entry then
      error "grant for a command the link no longer holds";
    end;
    for j: EntryIndex do
      if port.entries[j].valid & port.entries[j].blocked then
        if port.entries[j].blocker = now.link.entry then
          port.entries[j].blocked := false;
          undefine port.entries[j].blocker;
        end;
      end;
    end;
    free_entry(now.link.entry);
    if now.link.write then
      alias b: port.bursts[now.link.burst] do
        b.ungranted := b.ungranted - 1;
      end;
      if now.pull.valid & now.pull.beat != BEATS - 1 then
        error "write data pulls overlap";
      end;
    end;
    port.link := now.behind;
    drop(port.behind);
  end;

  -- SRAM word of last cycle's pick arrives
  if now.pick.valid then
    if !port.link.valid then
      load(port.link, now.pick.entry);
    elsif !port.behind.valid then
      load(port.behind, now.pick.entry);
    else
      error "picked command has no register";
    end;
  end;

  -- splitter writes one request into the queue, as chosen by the rule
  have_free := false;
  for e: EntryIndex do
    if !now.entries[e].valid & !have_free then
      free := e;
      have_free := true;
    end;
  end;
  have_slot := false;
  for s: Slot do
    if now.slots[s].state = FREE & !have_slot then
      slot := s;
      have_slot := true;
    end;
  end;
  if split = SPLIT_READ then
    assert have_free & have_slot & now.read_split.valid "bad split choice";
    alias x: port.entries[free]; id: now.read_split.id do
      x.valid := true;
      x.write := false;
      x.line := now.read_split.line;
      x.slot := slot;
      undefine x.burst;
      undefine x.complete;
      undefine x.value;
      x.picked := false;
      x.overdue := false;
      for j: EntryIndex do
        x.older[j] := port.entries[j].valid & j != free;
      end;
      x.follows := port.read_split.follows;
      link_entry(free);
      alias s: port.slots[slot] do
        s.state := WAITING;
        s.id := id;
        s.line := now.read_split.line;
        s.last := now.read_split.left = 1;
        undefine s.value;
        s.next_valid := false;
        undefine s.next;
      end;
    end;
    if now.read_split.left = 1 then
      undefine port.read_split;
      port.read_split.valid := false;
      if port.write_split.valid then
        port.write_split.after_read := false;
      end;
    else
      port.read_split.left := 1;
      port.read_split.line := other(now.read_split.line);
      port.read_split.follows := port.read_split.follows_next;
      undefine port.read_split.follows_next;
    end;
  elsif split = SPLIT_WRITE then
    assert have_free & now.write_split.valid & !now.write_split.after_read "bad split choice";
    alias x: port.entries[free] do
      x.valid := true;
      x.write := true;
      x.line := now.write_split.line;
      undefine x.slot;
      x.burst := now.write_split.burst;
      x.complete := false;
      undefine x.value;
      x.picked := false;
      x.overdue := false;
      for j: EntryIndex do
        x.older[j] := port.entries[j].valid & j != free;
      end;
      undefine x.follows;
      link_entry(free);
    end;
    if now.write_split.left = 1 then
      undefine port.write_split;
      port.write_split.valid := false;
    else
      port.write_split.left := 1;
      port.write_split.line := other(now.write_split.line);
    end;
  end;

  -- AXI address and write data handshakes
  if ar.valid & !now.read_split.valid then
    port.read_split.valid := true;
    port.read_split.id := ar.id;
    undefine port.read_split.burst;
    port.read_split.line := ar.line;
    port.read_split.left := ar.length;
    undefine port.read_split.after_read;
    port.read_split.follows := follows_of(ar.line);
    alias r: reads[read_count - 1] do
      r.expect[0] := own_expect(ar.line);
      if ar.length = 2 then
        r.expect[1] := own_expect(other(ar.line));
        port.read_split.follows_next := follows_of(other(ar.line));
      else
        undefine port.read_split.follows_next;
      end;
    end;
    undefine ar;
    ar.valid := false;
  end;
  if aw.valid & !now.write_split.valid then
    alias v: writes[write_count - 1] do
      for i: 0..1 do
        if i < v.length then
          latest[line_of(v.line, i)] := v.value;
          pending[line_of(v.line, i)] := pending[line_of(v.line, i)] + 1;
          ungranted[line_of(v.line, i)] := ungranted[line_of(v.line, i)] + 1;
          relax_reads(line_of(v.line, i));
        end;
      end;
    end;
    port.bursts[port.burst_count].id := aw.id;
    port.bursts[port.burst_count].ungranted := aw.length;
    port.bursts[port.burst_count].unhanded := aw.length;
    port.write_split.valid := true;
    port.write_split.id := aw.id;
    port.write_split.burst := port.burst_count;
    port.write_split.line := aw.line;
    port.write_split.left := aw.length;
    port.write_split.after_read := READS_SPLIT_FIRST & port.read_split.valid;
    undefine port.write_split.follows;
    undefine port.write_split.follows_next;
    port.burst_count := port.burst_count + 1;
    undefine aw;
    aw.valid := false;
  end;
  -- W goes to the oldest queued write without data. Before the repair it
  -- went into a one-line buffer for any accepted AW, queued or not.
  if !W_AFTER_QUEUE & now.w_buffer.valid then
    if oldest_without_data(now, chosen) then
      assert now.entries[chosen].line = now.w_buffer.line "W data taken by the wrong request";
      port.entries[chosen].complete := true;
      port.entries[chosen].value := now.w_buffer.value;
      undefine port.w_buffer;
      port.w_buffer.valid := false;
    end;
  end;
  if w.valid then
    if W_AFTER_QUEUE then
      if oldest_without_data(now, chosen) then
        alias v: writes[next_w()] do
          assert now.entries[chosen].line = line_of(v.line, v.sent) "W data taken by the wrong request";
          v.sent := v.sent + 1;
        end;
        port.entries[chosen].complete := true;
        port.entries[chosen].value := w.value;
        undefine w;
        w.valid := false;
      end;
    elsif !now.w_buffer.valid then
      alias v: writes[next_w()] do
        port.w_buffer.valid := true;
        port.w_buffer.value := w.value;
        port.w_buffer.line := line_of(v.line, v.sent);
        v.sent := v.sent + 1;
      end;
      undefine w;
      w.valid := false;
    end;
  end;

  -- write data pull, one beat a cycle
  if now.pull.valid then
    if now.pull.beat = BEATS - 1 then
      k := 0;
      while k < top.dram_count & !(top.dram[k].kind = WRITE & !top.dram[k].complete) do
        k := k + 1;
      end;
      if k = top.dram_count then
        error "write data with no write command waiting for it";
      end;
      top.dram[k].complete := true;
      top.dram[k].value := now.pull.value;
      port.bursts[now.pull.burst].unhanded := port.bursts[now.pull.burst].unhanded - 1;
      undefine port.pull;
      port.pull.valid := false;
    else
      port.pull.beat := now.pull.beat + 1;
    end;
  end;

  -- gnt_pull follows the grant, four beats back to back behind the last
  if now.grant then
    if now.link.write then
      port.pull.valid := true;
      port.pull.burst := now.link.burst;
      port.pull.value := now.link.value;
      port.pull.beat := 0;
    end;
  end;

  -- read data beats into the return buffer
  if top_now.dram_return.valid then
    alias s: port.slots[top_now.dram_return.slot] do
      if s.state != WAITING then
        error "read data for a slot that is not waiting";
      end;
      if top_now.dram_return.beat = BEATS - 1 then
        s.state := FULL;
        s.value := top_now.dram_return.value;
        undefine top.dram_return;
        top.dram_return.valid := false;
      else
        top.dram_return.beat := top_now.dram_return.beat + 1;
      end;
    end;
  end;

  -- DRAM controller completes one command
  if execute < top_now.dram_count then
    alias c: top_now.dram[execute] do
      assert !(exists j: DramIndex do j < execute & top_now.dram[j].line = c.line end)
        "bad DRAM choice";
      switch c.kind
      case WRITE:
        assert c.complete "bad DRAM choice";
        memory[c.line] := c.value;
      case READ:
        assert !top.dram_return.valid "bad DRAM choice";
        top.dram_return.valid := true;
        top.dram_return.slot := c.slot;
        top.dram_return.value := memory[c.line];
        top.dram_return.beat := 0;
      case OTHER_READ:
        check_value(c.expect, memory[c.line]);
      end;
    end;
    remove_command(execute);
  end;

  -- R beats, a slot at a time from the head of its ID's list
  if now.r.valid then
    master_takes_r(now.r.slot, now.r.beat);
    if now.r.beat = BEATS - 1 then
      alias s: now.slots[now.r.slot]; list: port.lists[now.slots[now.r.slot].id] do
        if s.next_valid then
          list.head := s.next;
        else
          undefine list;
          list.valid := false;
        end;
      end;
      undefine port.slots[now.r.slot];
      port.slots[now.r.slot].state := FREE;
      undefine port.r;
      port.r.valid := false;
    else
      port.r.beat := now.r.beat + 1;
    end;
  else
    for id: AxiId do
      if now.lists[id].valid & !port.r.valid then
        if now.slots[now.lists[id].head].state = FULL then
          port.r.valid := true;
          port.r.slot := now.lists[id].head;
          port.r.beat := 0;
        end;
      end;
    end;
  end;

  -- a new slot joins the tail of its ID's list, after any removal above
  if have_slot & port.slots[slot].state = WAITING & now.slots[slot].state = FREE then
    alias list: port.lists[port.slots[slot].id] do
      if list.valid then
        port.slots[list.tail].next_valid := true;
        port.slots[list.tail].next := slot;
        list.tail := slot;
      else
        list.valid := true;
        list.head := slot;
        list.tail := slot;
      end;
    end;
  end;

  -- B, one a cycle, oldest burst of its ID first
  found := false;
  for b: WriteIndex do
    if !found & b < now.burst_count & now.bursts[b].ungranted = 0 & now.bursts[b].unhanded = 0
       & !exists c: WriteIndex do c < b & now.bursts[c].id = now.bursts[b].id end then
      found := true;
      master_takes_b(now.bursts[b].id, b);
      remove_burst(b);
    end;
  end;

  -- req_* into the arbiter's input register
  top.arbiter_input := now.link;
  top.phase := (top_now.phase + 1) % 4;
end;

-- ENVIRONMENT CHOICES

-- The DRAM controller completes at most one command a slot, at the boundary.
function executable(k: DramIndex): boolean;
begin
  return top.phase = 0 & k < top.dram_count
    & !(exists j: DramIndex do j < k & top.dram[j].line = top.dram[k].line end)
    & (top.dram[k].kind = WRITE -> top.dram[k].complete)
    & (top.dram[k].kind = READ -> !top.dram_return.valid);
end;

function grant_allowed(decision: Decision): boolean;
begin
  switch decision
  case NO_GRANT:
    return true;
  case GRANT_PORT:
    return top.phase = 0 & top.arbiter_input.valid & top.dram_count < DRAM_DEPTH
      & (top.arbiter_input.write -> top.arbiter_input.complete);
  case GRANT_OTHER_HIT:
    return top.phase = 0 & top.dram_count < DRAM_DEPTH
      & !exists k: DramIndex do k < top.dram_count & top.dram[k].kind = OTHER_READ end;
  case GRANT_OTHER_MISS:
    return top.phase = 0;
  end;
  return false;
end;

-- Other ports' grants open rows in our banks. A hit stands for a read of our
-- line, which must see every write whose B has been sent. One such read at a
-- time is enough.
procedure other_grant(decision: Decision; line: Line);
begin
  if top.phase = 0 then
    if decision = GRANT_OTHER_HIT then
      alias c: top.dram[top.dram_count] do
        c.kind := OTHER_READ;
        c.line := line;
        undefine c.slot;
        c.complete := false;
        undefine c.value;
        c.expect := other_expect(line);
      end;
      top.dram_count := top.dram_count + 1;
      top.open_row[line] := true;
    elsif decision = GRANT_OTHER_MISS then
      top.open_row[line] := false;
    end;
  end;
end;

-- The splitter may queue any read or write that has its entry and slot, or
-- hold both. Holding stands for read slots, write slots and response entries
-- taken by bursts that the model leaves out.
function split_allowed(split: SplitChoice): boolean;
begin
  switch split
  case SPLIT_READ:
    return read_can_split();
  case SPLIT_WRITE:
    return write_can_split();
  end;
  return true;
end;

ruleset decision: Decision; execute: 0..DRAM_DEPTH; split: SplitChoice do
  rule "clock"
    (decision = NO_GRANT | decision = GRANT_PORT) & grant_allowed(decision)
    & (execute < DRAM_DEPTH -> executable(execute)) & split_allowed(split)
  ==>
  begin
    clock(decision, execute, split);
  end;
end;

ruleset decision: Decision; line: Line; execute: 0..DRAM_DEPTH; split: SplitChoice do
  rule "clock, another port granted"
    (decision = GRANT_OTHER_HIT | decision = GRANT_OTHER_MISS)
    & grant_allowed(decision)
    & (execute < DRAM_DEPTH -> executable(execute)) & split_allowed(split)
  ==>
  begin
    other_grant(decision, line);
    clock(decision, execute, split);
  end;
end;

-- PROGRESS

-- The masters may stop at any slot boundary. From then on only a DMA read
-- still owed and owed W data are sent, the top grants the port at every
-- boundary, the DRAM controller completes the oldest command it can and the
-- splitter takes a read before a write. Every state on that path is also
-- reached while the masters run, so each state at a boundary is checked: the
-- port is empty, a master can still send owed data, or one such slot changes
-- something. A slot that changes nothing is a hang.
function drained(): boolean;
begin
  return read_count = 0 & write_count = 0 & top.dram_count = 0;
end;

procedure drain_slot();
var decision: Decision; execute: 0..DRAM_DEPTH; split: SplitChoice;
begin
  for cycle: Phase do
    if grant_allowed(GRANT_PORT) then
      decision := GRANT_PORT;
    else
      decision := NO_GRANT;
    end;
    execute := DRAM_DEPTH;
    for k: DramIndex do
      if execute = DRAM_DEPTH & executable(k) then
        execute := k;
      end;
    end;
    if read_can_split() then
      split := SPLIT_READ;
    elsif write_can_split() then
      split := SPLIT_WRITE;
    else
      split := SPLIT_NONE;
    end;
    clock(decision, execute, split);
  end;
end;

-- The slot is undone afterwards, so the rule leaves the state as it was.
rule "masters stop"
  top.phase = 0 & !drained() & !(dma_read_owed() & ar_room()) & !w_owed()
==>
var
  saved_port: Port;
  saved_top: Top;
  saved_reads: array [ReadIndex] of MasterRead;
  saved_read_count: 0..MAX_READS;
  saved_writes: array [WriteIndex] of MasterWrite;
  saved_write_count: 0..MAX_WRITES;
  saved_ar: Address;
  saved_aw: Address;
  saved_w: WData;
  saved_memory: array [Line] of Bit;
  saved_latest: array [Line] of Bit;
  saved_pending: array [Line] of 0..MAX_WRITES;
  saved_ungranted: array [Line] of 0..MAX_WRITES;
begin
  saved_port := port;
  saved_top := top;
  saved_reads := reads;
  saved_read_count := read_count;
  saved_writes := writes;
  saved_write_count := write_count;
  saved_ar := ar;
  saved_aw := aw;
  saved_w := w;
  saved_memory := memory;
  saved_latest := latest;
  saved_pending := pending;
  saved_ungranted := ungranted;

  drain_slot();
  if port = saved_port & top = saved_top & reads = saved_reads & writes = saved_writes
     & read_count = saved_read_count & write_count = saved_write_count
     & memory = saved_memory then
    error "port hangs once the masters stop";
  end;

  port := saved_port;
  top := saved_top;
  reads := saved_reads;
  read_count := saved_read_count;
  writes := saved_writes;
  write_count := saved_write_count;
  ar := saved_ar;
  aw := saved_aw;
  w := saved_w;
  memory := saved_memory;
  latest := saved_latest;
  pending := saved_pending;
  ungranted := saved_ungranted;
end;

-- CHECKS

invariant "a picked write has all its data"
  (port.link.valid & port.link.write -> port.link.complete)
  & (port.behind.valid & port.behind.write -> port.behind.complete);

invariant "every picked entry is in the pick register, the link or behind it"
  forall e: EntryIndex do
    port.entries[e].valid & port.entries[e].picked
    -> (port.pick.valid & port.pick.entry = e) | (port.link.valid & port.link.entry = e)
       | (port.behind.valid & port.behind.entry = e)
  end;

-- START

startstate
begin
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;
  undefine ar;
  ar.valid := false;
  undefine aw;
  aw.valid := false;
  undefine w;
  w.valid := false;

  undefine port;
  port.read_split.valid := false;
  port.write_split.valid := false;
  port.burst_count := 0;
  for e: EntryIndex do
    port.entries[e].valid := false;
  end;
  port.pick.valid := false;
  port.link.valid := false;
  port.behind.valid := false;
  port.grant := false;
  for s: Slot do
    port.slots[s].state := FREE;
  end;
  for id: AxiId do
    port.lists[id].valid := false;
  end;
  port.r.valid := false;
  port.w_buffer.valid := false;
  port.pull.valid := false;

  undefine top;
  top.phase := 0;
  top.arbiter_input.valid := false;
  top.grant := false;
  top.dram_count := 0;
  top.dram_return.valid := false;
  for l: Line do
    top.open_row[l] := false;
    memory[l] := 0;
    latest[l] := 0;
    pending[l] := 0;
    ungranted[l] := 0;
  end;
end;
