-- Slice pipeline S1 to S3 with the search table, block flag and write slot, one rule a clock cycle.

const
  ENTRIES: 2;
  MAX_COUNT: 2;

  -- CONFIGURATION
  SHOOTDOWNS: 1;
  REMAPS: 1;

  -- RULES
  -- Each switch is a rule of the specification. run.sh clears one at a time
  -- and expects the error that the rule prevents.
  FLAG_AT_S1: true;          -- false: lookups see the flag only after the invalidate at S3
  ACK_AFTER_FLAG: true;      -- false: acknowledge in the block step's own S1 cycle
  MARKER_IN_ORDER: true;     -- false: the marker leaves at the release's S1
  HOLD_IN_WRITE_CYCLE: true;
  ONE_WRITE_OP: true;        -- false: a write op may enter S1 while the one ahead is in S2
  UNDO_STORES: true;
  STALL_WHEN_FULL: true;     -- false: a store that finds no entry goes on uncounted

type
  Key: enum { K, J, L };     -- K is the shootdown's cluster; K and J share a set
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Epoch: 0..1;

  OpKind: enum { OP_NONE, OP_LOAD, OP_STORE, OP_FILL, OP_BLOCK, OP_RELEASE };

  Way: record
    valid: boolean;
    epoch: Epoch;
  end;

  SetWord: record            -- the set that holds K and J
    k: Way;
    j: boolean;
  end;

  Op: record
    kind: OpKind;
    key: Key;
    counted: boolean;        -- store counted at S1
    entry: Entry;
    blocked: boolean;        -- met the block flag at S1 (lookup or fill)
    after_block: boolean;    -- entered S1 after the block step did
    word: SetWord;           -- read at S1, on the SRAM outputs at S2
    epoch: Epoch;            -- fill of K: mapping it carries
  end;

  TableEntry: record
    key: Key;
    count: 0..MAX_COUNT;
    flag: boolean;
  end;

  Shootdown: enum { SD_IDLE, SD_BLOCK, SD_ACKED, SD_RELEASE, SD_DONE };

var
  input: Op;                 -- slice input register
  fill_buffer: Op;
  step: Op;                  -- shootdown step waiting for S1
  s1: Op;
  s2: Op;
  s3: Op;
  undo: EntryOrNone;         -- decrement in the cycle after S3
  table: array [Entry] of TableEntry;
  sram: SetWord;

  shootdown: Shootdown;
  shootdowns_left: 0..SHOOTDOWNS;
  remaps_left: 0..REMAPS;
  mapping: Epoch;            -- page tables of K
  block_seen: boolean;       -- a block step has passed S1 and no release yet
  block_written: boolean;    -- the block step's invalidate is in the SRAM
  marker_sent: boolean;
  outstanding: array [Entry] of 0..MAX_COUNT;  -- translated stores not yet completed
  fill_first: boolean;       -- order of a fill and a step that wait together

-- FUNCTIONS

function is_write(o: Op): boolean;
begin
  return o.kind = OP_FILL | o.kind = OP_BLOCK | o.kind = OP_RELEASE;
end;

function is_lookup(o: Op): boolean;
begin
  return o.kind = OP_LOAD | o.kind = OP_STORE;
end;

function allocated(e: Entry): boolean;
begin
  return table[e].count > 0 | table[e].flag;
end;

function match(x: Key): EntryOrNone;
begin
  for e: Entry do
    if allocated(e) then
      if table[e].key = x then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): EntryOrNone;
begin
  for e: Entry do
    if !allocated(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function blocked_key(x: Key): boolean;
var e: EntryOrNone;
begin
  e := match(x);
  if e = ENTRIES then
    return false;
  end;
  return table[e].flag & (FLAG_AT_S1 | block_written);
end;

function in_flight(e: Entry): 0..3;
var c: 0..3;
begin
  c := 0;
  if s2.kind = OP_STORE then
    if s2.counted & s2.entry = e then
      c := c + 1;
    end;
  end;
  if s3.kind = OP_STORE then
    if s3.counted & s3.entry = e then
      c := c + 1;
    end;
  end;
  if undo = e then
    c := c + 1;
  end;
  return c;
end;

procedure empty(var o: Op);
begin
  undefine o;
  o.kind := OP_NONE;
end;

-- An entry that must be found or taken at S1: the key's own, else a free one.
function entry_for(x: Key): EntryOrNone;
var e: EntryOrNone;
begin
  e := match(x);
  if e = ENTRIES then
    e := free_entry();
  end;
  return e;
end;

-- S1 cannot finish this cycle: a lookup in the write cycle, a store with no
-- entry or a full count, a block step with no entry.
function s1_stalls(): boolean;
var e: EntryOrNone;
begin
  if s1.kind = OP_NONE then
    return false;
  end;
  if (is_lookup(s1) | !ONE_WRITE_OP & s1.kind != OP_RELEASE) & s3.kind != OP_NONE
     & HOLD_IN_WRITE_CYCLE then
    if is_write(s3) then
      return true;
    end;
  end;
  if s1.kind = OP_STORE & STALL_WHEN_FULL then
    if !blocked_key(s1.key) then
      e := entry_for(s1.key);
      if e = ENTRIES then
        return true;
      end;
      if table[e].count = MAX_COUNT then
        return true;
      end;
    end;
  end;
  if s1.kind = OP_BLOCK then
    if entry_for(K) = ENTRIES then
      return true;
    end;
  end;
  return false;
end;

function uses_sram(o: Op): boolean;
begin
  return o.kind = OP_LOAD | o.kind = OP_STORE | o.kind = OP_FILL | o.kind = OP_BLOCK;
end;

-- A write op may enter S1 next cycle, given the ops that will be in S2 and S3.
function write_slot_free(next_s2: Op; next_s3: Op): boolean;
begin
  if ONE_WRITE_OP then
    return !is_write(next_s2) & !is_write(next_s3);
  end;
  return !is_write(next_s3);
end;

-- The input register empties this cycle: S1 is free next cycle and no step
-- or fill takes it first.
function input_moves(): boolean;
var advancing: boolean; next_s2: Op;
begin
  if input.kind = OP_NONE then
    return true;
  end;
  if s1.kind != OP_NONE & s1_stalls() then
    return false;
  end;
  advancing := s1.kind != OP_NONE;
  if advancing then
    next_s2 := s1;
  else
    empty(next_s2);
  end;
  if (step.kind != OP_NONE | fill_buffer.kind != OP_NONE) & write_slot_free(next_s2, s2) then
    return false;
  end;
  return true;
end;

-- The owner acknowledges on the registered count, after the invalidate.
-- block_done also needs the walker's acknowledge, so no fill of the key is
-- left in the slice by then.
function ack_due(): boolean;
var e: EntryOrNone;
begin
  if shootdown != SD_BLOCK then
    return false;
  end;
  if !(block_written | !ACK_AFTER_FLAG & s1.kind = OP_BLOCK) then
    return false;
  end;
  if fill_buffer.kind = OP_FILL then
    if fill_buffer.key = K then
      return false;
    end;
  end;
  if s1.kind = OP_FILL | s2.kind = OP_FILL | s3.kind = OP_FILL then
    if s1.kind = OP_FILL & s1.key = K | s2.kind = OP_FILL & s2.key = K
       | s3.kind = OP_FILL & s3.key = K then
      return false;
    end;
  end;
  e := match(K);
  if e = ENTRIES then
    assert !ACK_AFTER_FLAG "block without its entry";
    return true;
  end;
  return table[e].count = 0;
end;

-- START

ruleset order: boolean do
startstate "start"
begin
  fill_first := order;
  empty(input);
  empty(fill_buffer);
  empty(step);
  empty(s1);
  empty(s2);
  empty(s3);
  undo := ENTRIES;
  for e: Entry do
    undefine table[e].key;
    table[e].count := 0;
    table[e].flag := false;
    outstanding[e] := 0;
  end;
  sram.k.valid := false;
  undefine sram.k.epoch;
  sram.j := false;
  shootdown := SD_IDLE;
  shootdowns_left := SHOOTDOWNS;
  remaps_left := REMAPS;
  mapping := 0;
  block_seen := false;
  block_written := false;
  marker_sent := false;
end;
end;

-- CLOCK
-- One firing is one core_clk cycle. The parameters are what arrives this
-- cycle: a lookup, a fill, a shootdown step or a page-table change, and up
-- to two completions.

-- A fill of K can arrive until block_done, because the walker acknowledges a
-- block only when every walk of the key that was live at it has retired, and
-- walks of the key that start later are stale.
ruleset arrival: 0..4; fill: 0..2; firmware: 0..2; cpl0: EntryOrNone; cpl1: EntryOrNone do
rule "cycle"
  (cpl0 = ENTRIES | outstanding[cpl0] > 0)
  & (cpl0 != ENTRIES | cpl1 = ENTRIES)
  & (cpl1 = ENTRIES | cpl0 <= cpl1 & outstanding[cpl1] > (cpl0 = cpl1 ? 1 : 0))
  & (firmware != 2 | shootdown = SD_ACKED & remaps_left > 0)
  & (firmware != 1 | step.kind = OP_NONE & (shootdown = SD_IDLE & shootdowns_left > 0 | shootdown = SD_ACKED))
  & (fill = 0 | fill_buffer.kind = OP_NONE)
  & (fill != 1 | shootdown = SD_IDLE | shootdown = SD_DONE | shootdown = SD_BLOCK & !ack_due())
  & (arrival = 0 | input_moves())
==>
var
  n1: Op; n2: Op; n3: Op;
  next_table: array [Entry] of TableEntry;
  next_sram: SetWord;
  writing: boolean;
  stall: boolean;
  e: EntryOrNone;
  next_undo: EntryOrNone;
  acked: boolean;
  take: OpKind;
begin
  next_table := table;
  next_sram := sram;
  writing := false;
  next_undo := ENTRIES;
  acked := false;

  acked := ack_due();
  cover "acknowledge waits for completions" shootdown = SD_BLOCK & block_written & !acked;

  -- S3
  switch s3.kind
  case OP_LOAD, OP_STORE:
    if s3.blocked then
      assert !marker_sent "blocked result after the release marker";
    elsif s3.key = L | s3.key = J & s3.word.j | s3.key = K & s3.word.k.valid then
      if s3.key = K then
        assert !s3.after_block "translated through a way that a block invalidated";
        assert shootdown != SD_ACKED "translation between the acknowledge and the release";
        assert s3.word.k.epoch = mapping "translation with an old mapping";
      end;
      if s3.kind = OP_STORE then
        assert s3.counted "translated store without a count";
        outstanding[s3.entry] := outstanding[s3.entry] + 1;
      end;
    else
      if s3.kind = OP_STORE & s3.counted & UNDO_STORES then
        next_undo := s3.entry;
      end;
    end;
  case OP_FILL:
    if !s3.blocked then
      next_sram := s3.word;
      if s3.key = K then
        next_sram.k.valid := true;
        next_sram.k.epoch := s3.epoch;
      else
        next_sram.j := true;
      end;
      writing := true;
    end;
  case OP_BLOCK:
    next_sram := s3.word;
    next_sram.k.valid := false;
    undefine next_sram.k.epoch;
    writing := true;
    block_written := true;
  case OP_RELEASE:
    if MARKER_IN_ORDER then
      marker_sent := true;
      shootdown := SD_DONE;
    end;
  end;

  -- UNDO AND COMPLETIONS
  if undo != ENTRIES then
    next_table[undo].count := next_table[undo].count - 1;
  end;
  if cpl0 != ENTRIES then
    next_table[cpl0].count := next_table[cpl0].count - 1;
    outstanding[cpl0] := outstanding[cpl0] - 1;
  end;
  if cpl1 != ENTRIES then
    next_table[cpl1].count := next_table[cpl1].count - 1;
    outstanding[cpl1] := outstanding[cpl1] - 1;
  end;

  -- S1
  stall := s1_stalls();
  cover "lookup held in the write cycle" stall & is_lookup(s1) & is_write(s3);
  cover "store waits for a free entry" stall & s1.kind = OP_STORE & match(s1.key) = ENTRIES;
  cover "store waits for its count" stall & s1.kind = OP_STORE & match(s1.key) != ENTRIES;
  cover "block step waits for a free entry" stall & s1.kind = OP_BLOCK;
  cover "store of the cluster counted ahead of the block"
    s1.kind = OP_BLOCK & !stall & (s2.kind = OP_STORE & s2.key = K | s3.kind = OP_STORE & s3.key = K);
  cover "blocked result one cycle ahead of the release marker"
    s3.kind = OP_LOAD & s3.blocked & s2.kind = OP_RELEASE;
  cover "fill of the cluster dropped at the flag" s3.kind = OP_FILL & s3.blocked;
  cover "undo and two completions in one cycle" undo != ENTRIES & cpl1 != ENTRIES;
  if s1.kind != OP_NONE & !stall then
    n2 := s1;
    if uses_sram(s1) then
      assert !writing "two SRAM accesses in one cycle";
      n2.word := sram;
    end;
    switch s1.kind
    case OP_LOAD:
      n2.blocked := blocked_key(s1.key);
      n2.after_block := block_seen;
    case OP_STORE:
      n2.after_block := block_seen;
      n2.blocked := blocked_key(s1.key);
      n2.counted := false;
      if !n2.blocked then
        e := entry_for(s1.key);
        if e != ENTRIES then
          if table[e].count < MAX_COUNT then
            next_table[e].key := s1.key;
            next_table[e].count := next_table[e].count + 1;
            n2.counted := true;
            n2.entry := e;
          end;
        end;
      end;
    case OP_FILL:
      n2.blocked := s1.key = K & blocked_key(K);
    case OP_BLOCK:
      e := entry_for(K);
      next_table[e].key := K;
      next_table[e].flag := true;
      block_seen := true;
    case OP_RELEASE:
      e := match(K);
      assert e != ENTRIES "release without its entry";
      next_table[e].flag := false;
      block_seen := false;
      block_written := false;
      if !MARKER_IN_ORDER then
        marker_sent := true;
        shootdown := SD_DONE;
      end;
    end;
    if n2.kind != OP_STORE | !n2.counted then
      undefine n2.entry;
    end;

    -- keep only the part of the set word that the op uses
    if n2.key = L | n2.kind = OP_RELEASE then
      undefine n2.word;
    elsif is_lookup(n2) & n2.key = J then
      undefine n2.word.k;
    elsif is_lookup(n2) & n2.key = K then
      undefine n2.word.j;
    end;
    if n2.key != K & is_lookup(n2) then
      undefine n2.after_block;
    end;
    empty(n1);
  else
    empty(n2);
    n1 := s1;
  end;
  n3 := s2;

  -- S1 INTAKE
  -- A shootdown step and a fill go before a lookup, and only one write op is
  -- in S1 to S3 at a time.
  if n1.kind = OP_NONE then
    if (step.kind != OP_NONE | fill_buffer.kind != OP_NONE) & write_slot_free(n2, n3) then
      if step.kind != OP_NONE & !(fill_first & fill_buffer.kind != OP_NONE) then
        n1 := step;
        empty(step);
      else
        n1 := fill_buffer;
        empty(fill_buffer);
      end;
    elsif input.kind != OP_NONE then
      n1 := input;
      empty(input);
    end;
  end;

  -- ARRIVALS
  if arrival != 0 & input.kind = OP_NONE then
    switch arrival
    case 1: input.kind := OP_LOAD;  input.key := K;
    case 2: input.kind := OP_STORE; input.key := K;
    case 3: input.kind := OP_STORE; input.key := J;
    case 4: input.kind := OP_STORE; input.key := L;
    end;
  end;
  if fill != 0 then
    fill_buffer.kind := OP_FILL;
    fill_buffer.key := fill = 1 ? K : J;
    if fill = 1 then
      fill_buffer.epoch := mapping;
    end;
  end;
  if firmware = 1 then
    if shootdown = SD_IDLE then
      shootdowns_left := shootdowns_left - 1;
      step.kind := OP_BLOCK;
      shootdown := SD_BLOCK;
    else
      step.kind := OP_RELEASE;
      shootdown := SD_RELEASE;
    end;
    step.key := K;
  end;
  if firmware = 2 then
    remaps_left := remaps_left - 1;
    mapping := 1 - mapping;
  end;
  if acked then
    shootdown := SD_ACKED;
  end;

  s1 := n1;
  s2 := n2;
  s3 := n3;
  table := next_table;
  for i: Entry do
    if !allocated(i) then
      undefine table[i].key;
    end;
  end;
  sram := next_sram;
  undo := next_undo;
end;
end;

-- PROPERTIES

invariant "count equals the stores in flight and outstanding"
  forall e: Entry do table[e].count = outstanding[e] + in_flight(e) endforall;

-- Completions always come, so S1 can wait only for what they give: a lower
-- count on its own entry, or an entry whose flag is clear and whose count
-- is above zero, so that it frees. A flagged entry frees only after the
-- release, which would wait behind S1.
function frees_later(e: Entry): boolean;
begin
  return !table[e].flag & table[e].count > 0;
end;

invariant "S1 waits only for what completions give"
  s1.kind = OP_NONE | !s1_stalls()
  | (is_lookup(s1) | !ONE_WRITE_OP & s1.kind != OP_RELEASE) & is_write(s3)
  | s1.kind = OP_STORE & match(s1.key) != ENTRIES
  | match(s1.key) = ENTRIES & exists e: Entry do frees_later(e) endexists;
