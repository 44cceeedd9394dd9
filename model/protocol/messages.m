-- Messages of one cluster between steering, slice, replay buffer, walker and firmware.

const
  REQUESTS: 2;
  PAGES: 2;
  WALKS: 1;
  LANES: 2;
  EAST_CREDITS: 2;           -- a lane, and the lane queue depth
  STAGING: 3;
  SLICE_QUEUE: 2;
  MAX_COUNT: 2;

  -- CONFIGURATION
  SHOOTDOWNS: 1;             -- block and release command pairs
  REMAPS: 1;                 -- PTE changes while the cluster is blocked
  MAPS: 1;                   -- pages mapped without a shootdown
  FLUSHES: 0;                -- directory changes, each followed by a walk-cache flush
  RESETS: 0;
  OTHER_CLUSTER: false;      -- a walk of another cluster can hold the context

  -- RULES
  -- Each switch is a rule of the specification. run.sh clears one at a time
  -- and expects the error that the rule prevents.
  STAGING_AT_ISSUE: true;
  EVERY_END_REPORTED: true;
  MARKER_ON_RESULT_PATH: true;
  MARKER_BOTH_LANES: true;
  MARKER_TAKES_CREDIT: true;
  FAULT_RULE: 2;             -- 0 every waiter, 1 waiters whose PTE is invalid, 2 starter only
  FLUSH_MARKS_STALE: true;
  CLEAR_BARS_CACHE: true;
  FAULT_NOT_COMPLETED: true;
  JOIN_RETIRED_READY: true;
  BLOCK_ACK_AFTER_RETIRE: true;
  RESET_DISCARDS_READS: true;
  RESET_CLEARS_EAST: true;
  MAX_REFILLS: 0;            -- not zero: bound the misses after a filled report

type
  RequestId: 0..REQUESTS-1;
  Page: 0..PAGES-1;
  Lane: 0..LANES-1;
  WalkId: 0..WALKS-1;
  Version: 0..1;
  Pte: enum { INV, VA, VB };

  RequestState: enum {
    R_OUT,                   -- held by the sender
    R_SLICE,                 -- lookup issued, in the slice queue
    R_RESULT,                -- result in a lane queue or in staging
    R_WALK_ASK,              -- walk request on its way to the walker
    R_ANSWER,                -- walk answer on its way back
    R_WALK_NEED,             -- refused, asks again
    R_WALKING,
    R_BLOCKED,
    R_READY,
    R_DONE
  };

  Request: record
    st: RequestState;
    page: Page;
    store: boolean;
    lane: Lane;
    seen: array [Pte] of boolean;  -- values of its PTE during its life
    fault: boolean;                -- made ready with a fault from its walk
    walk: WalkId;
    starter: boolean;
    accept: boolean;               -- answer fields
    fresh: boolean;
    completion_due: boolean;       -- translated store not yet completed
    refilled: boolean;
    refills: 0..3;
  end;

  ResultKind: enum { K_DONE, K_MISS, K_BLOCKED, K_MARKER };
  Result: record
    kind: ResultKind;
    req: RequestId;
  end;

  LaneQueue: record
    n: 0..EAST_CREDITS;
    e: array [0..EAST_CREDITS-1] of Result;
  end;

  Step: enum { STEP_NONE, STEP_BLOCK, STEP_RELEASE };

  ClusterEntry: record
    valid: boolean;
    v: Pte;
    bits: array [Page] of boolean;
  end;

  WalkState: enum {
    W_FREE, W_OTHER,         -- free, or held by a walk of another cluster
    W_START,                 -- answer not yet at the replay buffer
    W_DIRECTORY, W_LEAF,
    W_FILL_WAIT, W_FILL_SENT,
    W_REPORTED
  };

  Walk: record
    st: WalkState;
    page: Page;
    stale: boolean;
    answered: boolean;
    reading: boolean;
    directory: Version;
    entry: ClusterEntry;
    at_flush: boolean;
    at_block: boolean;
  end;

  ReportKind: enum { RPT_FILLED, RPT_DROPPED, RPT_STALE, RPT_FAULT };
  Report: record
    valid: boolean;
    kind: ReportKind;
    line_valid: array [Page] of boolean;
  end;

  Shootdown: enum { SD_IDLE, SD_BLOCK, SD_BLOCKED, SD_RELEASE };

var
  req: array [RequestId] of Request;
  pte: array [Page] of Pte;
  memory_directory: Version;

  east_free: array [Lane] of 0..EAST_CREDITS;
  lane_queue: array [Lane] of LaneQueue;
  staging_held: 0..STAGING+2;
  staging_n: 0..STAGING;
  staging: array [0..STAGING-1] of Result;

  slice_queue_n: 0..SLICE_QUEUE;
  slice_queue: array [0..SLICE_QUEUE-1] of RequestId;
  fill_buffer: record
    valid: boolean;
    walk: WalkId;
    entry: ClusterEntry;
  end;
  owner_step: Step;
  block_flag: boolean;
  store_count: 0..MAX_COUNT;
  owner_waits: boolean;        -- block step passed S1, count not yet zero
  way: ClusterEntry;

  walks: array [WalkId] of Walk;
  cache: record
    valid: boolean;
    version: Version;
  end;
  clearing: boolean;
  walker_step: Step;
  walker_blocked: boolean;
  walker_waits: boolean;
  report: array [WalkId] of Report;
  retire: array [WalkId] of boolean;
  live: array [WalkId] of boolean;   -- replay buffer's view

  shootdown: Shootdown;
  owner_ack: boolean;
  walker_ack: boolean;
  markers_left: 0..2;
  flush_busy: boolean;

  shootdowns_left: 0..SHOOTDOWNS;
  remaps_left: 0..REMAPS;
  maps_left: 0..MAPS;
  flushes_left: 0..FLUSHES;
  resets_left: 0..RESETS;
  old_response: boolean;       -- a read from before a reset still on its way
  old_completion: boolean;
  cpl_error: boolean;

-- FUNCTIONS

function outstanding_stores(): 0..REQUESTS;
var c: 0..REQUESTS;
begin
  c := 0;
  for r: RequestId do
    if req[r].completion_due then
      c := c + 1;
    end;
  end;
  return c;
end;

function alive(r: RequestId): boolean;
begin
  return req[r].st != R_OUT & req[r].st != R_DONE;
end;

function walk_live(w: WalkId): boolean;
begin
  return walks[w].st != W_FREE & walks[w].st != W_OTHER;
end;

function walk_running(w: WalkId): boolean;
begin
  return walks[w].st = W_START | walks[w].st = W_DIRECTORY
       | walks[w].st = W_LEAF | walks[w].st = W_FILL_WAIT;
end;

function walk_reading(w: WalkId): boolean;
begin
  if walks[w].st = W_DIRECTORY | walks[w].st = W_LEAF then
    return walks[w].reading;
  end;
  return false;
end;

procedure see(p: Page);
begin
  for r: RequestId do
    if alive(r) & req[r].page = p then
      req[r].seen[pte[p]] := true;
    end;
  end;
end;

procedure clear_walk_fields(r: RequestId);
begin
  undefine req[r].walk;
  undefine req[r].starter;
  undefine req[r].accept;
  undefine req[r].fresh;
end;

procedure make_ready(r: RequestId; fault: boolean);
begin
  clear_walk_fields(r);
  req[r].st := R_READY;
  req[r].fault := fault;
end;

procedure lane_push(l: Lane; k: ResultKind; r: RequestId);
begin
  assert lane_queue[l].n < EAST_CREDITS "lane queue overflow";
  lane_queue[l].e[lane_queue[l].n].kind := k;
  if k = K_MARKER then
    undefine lane_queue[l].e[lane_queue[l].n].req;
  else
    lane_queue[l].e[lane_queue[l].n].req := r;
  end;
  lane_queue[l].n := lane_queue[l].n + 1;
end;

procedure lane_pop(l: Lane);
begin
  for i: 0..EAST_CREDITS-2 do
    if i + 1 < lane_queue[l].n then
      lane_queue[l].e[i] := lane_queue[l].e[i + 1];
    end;
  end;
  lane_queue[l].n := lane_queue[l].n - 1;
  undefine lane_queue[l].e[lane_queue[l].n];
end;

procedure staging_push(res: Result);
begin
  assert staging_n < STAGING "staging overflow";
  staging[staging_n] := res;
  staging_n := staging_n + 1;
end;

procedure staging_pop();
begin
  for i: 0..STAGING-2 do
    if i + 1 < staging_n then
      staging[i] := staging[i + 1];
    end;
  end;
  staging_n := staging_n - 1;
  undefine staging[staging_n];
end;

procedure slice_pop();
begin
  for i: 0..SLICE_QUEUE-2 do
    if i + 1 < slice_queue_n then
      slice_queue[i] := slice_queue[i + 1];
    end;
  end;
  slice_queue_n := slice_queue_n - 1;
  undefine slice_queue[slice_queue_n];
end;

procedure free_walk(w: WalkId);
begin
  undefine walks[w];
  walks[w].st := W_FREE;
end;

procedure new_walk(w: WalkId; p: Page);
begin
  walks[w].st := W_START;
  walks[w].page := p;
  walks[w].stale := walker_blocked;
  walks[w].answered := false;
  walks[w].at_flush := false;
  walks[w].at_block := false;
end;

procedure reset_all();
begin
  for r: RequestId do
    if req[r].st != R_DONE then
      req[r].st := R_OUT;
      undefine req[r].seen;
      req[r].fault := false;
      clear_walk_fields(r);
    end;
    req[r].completion_due := false;
    if MAX_REFILLS > 0 then
      req[r].refilled := false;
      req[r].refills := 0;
    end;
  end;
  for l: Lane do
    east_free[l] := EAST_CREDITS;
    undefine lane_queue[l];
    lane_queue[l].n := 0;
  end;
  staging_held := 0;
  staging_n := 0;
  undefine staging;
  slice_queue_n := 0;
  undefine slice_queue;
  undefine fill_buffer;
  fill_buffer.valid := false;
  owner_step := STEP_NONE;
  block_flag := false;
  store_count := 0;
  owner_waits := false;
  undefine way;
  way.valid := false;
  for w: WalkId do
    free_walk(w);
    undefine report[w];
    report[w].valid := false;
    retire[w] := false;
    live[w] := false;
  end;
  undefine cache;
  cache.valid := false;
  clearing := false;
  walker_step := STEP_NONE;
  walker_blocked := false;
  walker_waits := false;
  shootdown := SD_IDLE;
  undefine owner_ack;
  undefine walker_ack;
  markers_left := 0;
  flush_busy := false;
end;

-- START

-- Request 0 is a store to page 0 on lane 0. Request 1 goes to page 1 and
-- may be a load or a store, on either lane.
ruleset store1: boolean; lane1: Lane; pte0: Pte; pte1: Pte do
startstate "start"
begin
  pte[0] := pte0;
  pte[1] := pte1;
  memory_directory := 0;
  for r: RequestId do
    undefine req[r];
    req[r].st := R_OUT;
  end;
  req[0].page := 0;
  req[1].page := 1;
  req[0].store := true;
  req[1].store := store1;
  req[0].lane := 0;
  req[1].lane := lane1;
  shootdowns_left := SHOOTDOWNS;
  remaps_left := REMAPS;
  maps_left := MAPS;
  flushes_left := FLUSHES;
  resets_left := RESETS;
  old_response := false;
  old_completion := false;
  cpl_error := false;
  reset_all();
end;
end;

-- STEERING

ruleset r: RequestId do
rule "steering: issue lookup"
  (req[r].st = R_OUT | req[r].st = R_READY)
  & east_free[req[r].lane] > 0
  & slice_queue_n < SLICE_QUEUE
  & (!STAGING_AT_ISSUE | staging_held < STAGING)
==>
begin
  cover "request issued after a reset" RESETS = 0 | resets_left = 0;
  if req[r].st = R_OUT then
    for v: Pte do
      req[r].seen[v] := v = pte[req[r].page];
    end;
    req[r].fault := false;
  end;
  east_free[req[r].lane] := east_free[req[r].lane] - 1;
  staging_held := staging_held + 1;
  slice_queue[slice_queue_n] := r;
  slice_queue_n := slice_queue_n + 1;
  req[r].st := R_SLICE;
end;
end;

-- OWNING SLICE

rule "slice: lookup at S1"
  slice_queue_n > 0 & !fill_buffer.valid & owner_step = STEP_NONE
==>
var r: RequestId; p: Page; kind: ResultKind;
begin
  r := slice_queue[0];
  p := req[r].page;
  slice_pop();
  if req[r].fault then
    assert req[r].seen[INV] "fault for a page that was mapped during the whole request";
    kind := K_DONE;
  elsif block_flag then
    kind := K_BLOCKED;
  elsif way.valid & way.bits[p] then
    assert shootdown != SD_BLOCKED "translation made between block_done and the release";
    assert req[r].seen[way.v] "translation that never matched the page tables";
    if req[r].store then
      store_count := store_count + 1;
      req[r].completion_due := true;
    end;
    kind := K_DONE;
  else
    if MAX_REFILLS > 0 then
      if req[r].refilled then
        assert req[r].refills < MAX_REFILLS "request missed again after its fill";
        req[r].refills := req[r].refills + 1;
      end;
    end;
    kind := K_MISS;
  end;
  if MAX_REFILLS > 0 then
    req[r].refilled := false;
  end;
  req[r].st := R_RESULT;
  lane_push(req[r].lane, kind, r);
end;

rule "slice: fill at S1"
  fill_buffer.valid & owner_step = STEP_NONE
==>
var w: WalkId;
begin
  w := fill_buffer.walk;
  assert walks[w].st = W_FILL_SENT "fill of a walk that sent none";
  assert !report[w].valid "second report of a walk";
  report[w].valid := true;
  cover "fill dropped at a block" SHOOTDOWNS = 0 | block_flag;
  cover "fill replaces the cluster's entry built for another page"
    way.valid & way.v != fill_buffer.entry.v;
  if block_flag then
    report[w].kind := RPT_DROPPED;
  else
    way := fill_buffer.entry;
    report[w].kind := RPT_FILLED;
  end;
  undefine fill_buffer;
  fill_buffer.valid := false;
end;

rule "slice: block step at S1"
  owner_step = STEP_BLOCK
==>
begin
  block_flag := true;
  undefine way;
  way.valid := false;
  owner_waits := true;
  owner_step := STEP_NONE;
end;

rule "slice: block acknowledged"
  owner_waits & store_count = 0
==>
begin
  owner_waits := false;
  owner_ack := true;
end;

rule "slice: release step at S1"
  owner_step = STEP_RELEASE
==>
begin
  block_flag := false;
  owner_step := STEP_NONE;
  if MARKER_ON_RESULT_PATH then
    lane_push(0, K_MARKER, 0);
    if MARKER_BOTH_LANES then
      lane_push(1, K_MARKER, 0);
    end;
  end;
end;

-- EGRESS AND STAGING

ruleset l: Lane do
rule "egress: lane queue head"
  lane_queue[l].n > 0
==>
var res: Result;
begin
  res := lane_queue[l].e[0];
  lane_pop(l);
  cover "blocked result leaves a lane queue ahead of a marker copy"
    SHOOTDOWNS = 0 | (res.kind = K_BLOCKED & lane_queue[l].n > 0);
  if res.kind = K_DONE then
    req[res.req].st := R_DONE;
    undefine req[res.req].seen;
    req[res.req].fault := false;
    east_free[l] := east_free[l] + 1;
    staging_held := staging_held - 1;
  else
    if res.kind != K_MARKER | MARKER_TAKES_CREDIT then
      east_free[l] := east_free[l] + 1;
    end;
    staging_push(res);
  end;
end;
end;

rule "staging: write to the replay buffer"
  staging_n > 0
==>
var res: Result; copies: 1..2;
begin
  res := staging[0];
  cover "blocked entry written after the release command"
    SHOOTDOWNS = 0 | (res.kind = K_BLOCKED & shootdown = SD_RELEASE);
  staging_pop();
  staging_held := staging_held - 1;
  switch res.kind
  case K_MISS:
    req[res.req].st := R_WALK_ASK;
  case K_BLOCKED:
    assert shootdown != SD_IDLE "blocked entry written after the release completed";
    req[res.req].st := R_BLOCKED;
  case K_MARKER:
    assert shootdown = SD_RELEASE "release marker without a release";
    copies := MARKER_BOTH_LANES ? 2 : 1;
    markers_left := markers_left + 1;
    if markers_left = copies then
      markers_left := 0;
      for r: RequestId do
        if req[r].st = R_BLOCKED then
          make_ready(r, false);
        end;
      end;
      shootdown := SD_IDLE;
    end;
  else
    error "done result in staging";
  end;
end;

-- REPLAY BUFFER

ruleset r: RequestId do

rule "replay: ask again"
  req[r].st = R_WALK_NEED
==>
begin
  req[r].st := R_WALK_ASK;
end;

rule "replay: walk answer"
  req[r].st = R_ANSWER
==>
var w: WalkId;
begin
  if !req[r].accept then
    clear_walk_fields(r);
    req[r].st := R_WALK_NEED;
  else
    w := req[r].walk;
    if req[r].fresh then
      assert !live[w] "new walk on a live walk ID";
      live[w] := true;
      walks[w].answered := true;
      req[r].starter := true;
      req[r].st := R_WALKING;
    elsif live[w] | !JOIN_RETIRED_READY then
      cover "join answer of a live walk" true;
      req[r].starter := false;
      req[r].st := R_WALKING;
    else
      cover "join answer of a retired walk" true;
      make_ready(r, false);
    end;
    undefine req[r].accept;
    undefine req[r].fresh;
  end;
end;

end;

ruleset w: WalkId do
rule "replay: walk report"
  report[w].valid
==>
var k: ReportKind; fault: boolean;
begin
  assert live[w] "report of a walk that is not live";
  k := report[w].kind;
  for r: RequestId do
    if req[r].st = R_WALKING then
      if req[r].walk = w then
        if k = RPT_FAULT then
          if FAULT_RULE = 0 then
            fault := true;
          elsif FAULT_RULE = 1 then
            fault := !report[w].line_valid[req[r].page];
          else
            fault := req[r].starter;
          end;
          cover "fault report with a joined waiter" !req[r].starter;
          make_ready(r, fault);
        elsif k = RPT_FILLED | EVERY_END_REPORTED then
          if MAX_REFILLS > 0 then
            req[r].refilled := k = RPT_FILLED;
          end;
          make_ready(r, false);
        end;
      end;
    end;
  end;
  undefine report[w];
  report[w].valid := false;
  live[w] := false;
  retire[w] := true;
end;
end;

-- WALKER

ruleset r: RequestId do
rule "walker: walk request"
  req[r].st = R_WALK_ASK
==>
var found: boolean;
begin
  found := false;
  for w: WalkId do
    if !found & walk_live(w) then
      found := true;
      req[r].walk := w;
      req[r].fresh := false;
    end;
  end;
  for w: WalkId do
    if !found & walks[w].st = W_FREE then
      found := true;
      req[r].walk := w;
      req[r].fresh := true;
      new_walk(w, req[r].page);
    end;
  end;
  cover "walk refused" !OTHER_CLUSTER | !found;
  req[r].accept := found;
  req[r].st := R_ANSWER;
end;
end;

ruleset w: WalkId do

rule "walker: another cluster takes the context"
  OTHER_CLUSTER & walks[w].st = W_FREE
==>
begin
  walks[w].st := W_OTHER;
end;

rule "walker: another cluster's walk retires"
  walks[w].st = W_OTHER
==>
begin
  free_walk(w);
end;

-- The answer reaches the replay buffer two cycles after the request, before
-- any read of the walk can return, so the walk waits for it here.
rule "walker: walk starts"
  walks[w].st = W_START & walks[w].answered
==>
begin
  walks[w].reading := false;
  if FLUSHES > 0 then
    walks[w].st := W_DIRECTORY;
  else
    walks[w].st := W_LEAF;
  end;
end;

rule "walker: directory from the walk cache"
  walks[w].st = W_DIRECTORY & !walks[w].reading
  & cache.valid & !(clearing & CLEAR_BARS_CACHE)
==>
begin
  walks[w].directory := cache.version;
  walks[w].st := W_LEAF;
end;

rule "walker: page-table read"
  (walks[w].st = W_DIRECTORY | walks[w].st = W_LEAF) & !walks[w].reading
==>
begin
  walks[w].reading := true;
end;

rule "walker: directory line returns"
  walks[w].st = W_DIRECTORY & walks[w].reading
==>
begin
  walks[w].reading := false;
  walks[w].directory := memory_directory;
  if !walks[w].stale & !(clearing & CLEAR_BARS_CACHE) then
    cache.valid := true;
    cache.version := memory_directory;
  end;
  walks[w].st := W_LEAF;
end;

rule "walker: leaf line returns"
  walks[w].st = W_LEAF & walks[w].reading
==>
var p: Page; v: Pte;
begin
  undefine walks[w].reading;
  p := walks[w].page;
  v := pte[p];
  if walks[w].stale then
    cover "walk made stale by a flush returns its line" FLUSHES = 0 | walks[w].at_flush;
    walks[w].st := W_REPORTED;
    report[w].valid := true;
    report[w].kind := RPT_STALE;
  else
    if FLUSHES > 0 then
      assert walks[w].directory = memory_directory "walk through an old directory entry";
    end;
    if v = INV then
      walks[w].st := W_REPORTED;
      report[w].valid := true;
      report[w].kind := RPT_FAULT;
      if FAULT_RULE = 1 then
        for i: Page do
          report[w].line_valid[i] := pte[i] != INV;
        end;
      end;
    else
      walks[w].entry.valid := true;
      walks[w].entry.v := v;
      for i: Page do
        walks[w].entry.bits[i] := pte[i] = v;
      end;
      walks[w].st := W_FILL_WAIT;
    end;
  end;
  undefine walks[w].directory;
end;

rule "walker: fill sent"
  walks[w].st = W_FILL_WAIT & !fill_buffer.valid
==>
begin
  if walks[w].stale then
    walks[w].st := W_REPORTED;
    report[w].valid := true;
    report[w].kind := RPT_STALE;
  else
    fill_buffer.valid := true;
    fill_buffer.walk := w;
    fill_buffer.entry := walks[w].entry;
    walks[w].st := W_FILL_SENT;
  end;
  undefine walks[w].entry;
end;

rule "walker: retire"
  retire[w]
==>
begin
  assert walks[w].st = W_FILL_SENT | walks[w].st = W_REPORTED "retire of a walk that has not ended";
  cover "walk live at the block retires before the walker acknowledges"
    SHOOTDOWNS = 0 | (walks[w].at_block & walker_waits);
  retire[w] := false;
  free_walk(w);
end;

end;

rule "walker: shootdown step"
  walker_step != STEP_NONE
==>
begin
  if walker_step = STEP_BLOCK then
    walker_blocked := true;
    for w: WalkId do
      if walk_running(w) then
        walks[w].stale := true;
      end;
      if walks[w].st = W_FILL_SENT & BLOCK_ACK_AFTER_RETIRE then
        walks[w].at_block := true;
      end;
    end;
    walker_waits := true;
  else
    walker_blocked := false;
  end;
  walker_step := STEP_NONE;
end;

rule "walker: block acknowledged"
  walker_waits & forall w: WalkId do !(walk_live(w) & walks[w].at_block) endforall
==>
begin
  walker_waits := false;
  walker_ack := true;
end;

rule "walker: walk caches cleared"
  clearing
==>
begin
  clearing := false;
  undefine cache;
  cache.valid := false;
end;

rule "walker: flush done"
  flush_busy & !clearing
  & forall w: WalkId do !(walk_live(w) & walks[w].at_flush) endforall
==>
begin
  flush_busy := false;
end;

-- FIRMWARE AND SHOOTDOWN CONTROLLER

-- The other slices acknowledge at once, so only the owner and the walker are kept.
rule "firmware: block command"
  shootdown = SD_IDLE & shootdowns_left > 0
==>
begin
  shootdowns_left := shootdowns_left - 1;
  shootdown := SD_BLOCK;
  owner_step := STEP_BLOCK;
  walker_step := STEP_BLOCK;
  owner_ack := false;
  walker_ack := false;
end;

rule "shootdown: block_done"
  shootdown = SD_BLOCK & owner_ack & walker_ack
==>
begin
  assert outstanding_stores() = 0 "store outstanding at block_done";
  undefine owner_ack;
  undefine walker_ack;
  shootdown := SD_BLOCKED;
end;

ruleset p: Page; v: Pte do
rule "firmware: remap a page while blocked"
  shootdown = SD_BLOCKED & remaps_left > 0 & pte[p] != v
==>
begin
  remaps_left := remaps_left - 1;
  pte[p] := v;
  see(p);
end;
end;

ruleset p: Page; v: Pte do
rule "firmware: map a page"
  maps_left > 0 & pte[p] = INV & v != INV
==>
begin
  maps_left := maps_left - 1;
  pte[p] := v;
  see(p);
end;
end;

rule "firmware: release command"
  shootdown = SD_BLOCKED
  & (!MARKER_ON_RESULT_PATH | !STAGING_AT_ISSUE | staging_held + 2 <= STAGING)
  & (!MARKER_ON_RESULT_PATH | !MARKER_TAKES_CREDIT
     | forall l: Lane do east_free[l] > 0 endforall)
==>
begin
  owner_step := STEP_RELEASE;
  walker_step := STEP_RELEASE;
  if MARKER_ON_RESULT_PATH then
    if MARKER_BOTH_LANES then
      staging_held := staging_held + 2;
    else
      staging_held := staging_held + 1;
    end;
    if MARKER_TAKES_CREDIT then
      east_free[0] := east_free[0] - 1;
      if MARKER_BOTH_LANES then
        east_free[1] := east_free[1] - 1;
      end;
    end;
    shootdown := SD_RELEASE;
  else
    -- the plan before review: the top readies the blocked entries at once
    for r: RequestId do
      if req[r].st = R_BLOCKED then
        make_ready(r, false);
      end;
    end;
    shootdown := SD_IDLE;
  end;
end;

rule "firmware: directory changed and walk caches flushed"
  flushes_left > 0 & !flush_busy
==>
begin
  flushes_left := flushes_left - 1;
  memory_directory := 1 - memory_directory;
  flush_busy := true;
  clearing := true;
  for w: WalkId do
    if walk_live(w) then
      walks[w].at_flush := true;
    end;
    if walk_running(w) & FLUSH_MARKS_STALE then
      walks[w].stale := true;
    end;
  end;
end;

-- EAST SIDE

ruleset r: RequestId do
rule "east: store completion"
  req[r].st = R_DONE & req[r].completion_due
==>
begin
  req[r].completion_due := false;
  cover "completion while the block waits" SHOOTDOWNS = 0 | owner_waits;
  if store_count = 0 then
    cpl_error := true;
  else
    store_count := store_count - 1;
  end;
end;
end;

-- A faulted store leaves with a handle of zero, which names entry 0 of
-- slice 0, here the cluster's own entry. Only the harmful case is kept, in
-- which another store of the cluster is counted.
ruleset r: RequestId do
rule "east: completion of a faulted store"
  !FAULT_NOT_COMPLETED & req[r].st = R_DONE & req[r].store & !req[r].completion_due
  & store_count > 0
==>
begin
  store_count := store_count - 1;
end;
end;

-- RESET

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: WalkId do
    if walk_reading(w) & !RESET_DISCARDS_READS then
      old_response := true;
    end;
  end;
  if outstanding_stores() > 0 & !RESET_CLEARS_EAST then
    old_completion := true;
  end;
  reset_all();
end;

rule "page-table port: response from before the reset"
  old_response
==>
begin
  old_response := false;
  for w: WalkId do
    assert !walk_reading(w) "response from before the reset taken by a new walk";
  end;
  error "response for a walk ID with no read outstanding";
end;

-- Only the harmful case is kept, in which a new store of the cluster is counted.
rule "east: completion from before the reset"
  old_completion & store_count > 0
==>
begin
  old_completion := false;
  store_count := store_count - 1;
end;

-- PROPERTIES

invariant "no completion of a zero count"
  !cpl_error;

invariant "count matches the translated stores in flight"
  !FAULT_NOT_COMPLETED | !RESET_CLEARS_EAST | store_count = outstanding_stores();

invariant "no old directory entry cached after a flush"
  flush_busy | !cache.valid | cache.version = memory_directory;

invariant "a waiter's walk is live"
  forall r: RequestId do
    req[r].st = R_WALKING -> (live[req[r].walk] | report[req[r].walk].valid)
  endforall;

rule "idle"
  forall r: RequestId do req[r].st = R_DONE endforall
  & shootdown = SD_IDLE & !flush_busy
==>
begin
end;

liveness "every request leaves east and every command completes"
  forall r: RequestId do req[r].st = R_DONE endforall
  & shootdown = SD_IDLE & !flush_busy;
