const
  TAGS: 2;                              -- task tags, also region indices
  QPS: 2;
  KEYS: 4;                              -- key width 2
  TRACKER_DEPTH: 2;
  PIPE_DEPTH: 3;                        -- placement pipeline and AXI write path
  REGION_LEN: 2;                        -- region length in MTU units

  -- Any other value removes one rule and must give a counterexample:
  --   1  pending entry made only when the response retires
  --   2  no owner QP check
  --   3  invalidation leaves the tracker entry
  --   4  pending check on First and Only packets only
  --   5  flush completes without waiting for earlier writes
  --   6  a second flush accepted while one is in flight
  BROKEN: 0;

type
  tag_t: 0..TAGS-1;
  qp_t: 0..QPS-1;
  key_t: 0..KEYS-1;
  offset_t: 0..REGION_LEN;
  count_t: 0..TAGS;

  item_kind_t: enum { WRITE, RESPONSE, FLUSH };

  item_t: record
    kind: item_kind_t;
    region: tag_t;                      -- write region or response tag
    key: key_t;
    qp: qp_t;
    offset: offset_t;
    remote: boolean;                    -- Send with Invalidate
  end;

  task_state_t: enum { FREE, LIVE, ANSWERED, FLUSHING };

  task_t: record
    state: task_state_t;
    qp: qp_t;
  end;

  rs_t: record
    valid: boolean;
    key: key_t;
    qp: qp_t;
  end;

  entry_t: record
    valid: boolean;
    region: tag_t;
    next: offset_t;
    limit: offset_t;
  end;

  issued_t: record
    tag: tag_t;
    key: key_t;
  end;

  peer_t: record
    count: count_t;
    queue: array [0..TAGS-1] of issued_t;
    phase: 0..2;                        -- nothing sent, First sent, data done
  end;

var
  task: array [tag_t] of task_t;
  rs: array [tag_t] of rs_t;
  pend: array [tag_t] of boolean;
  tracker: array [qp_t] of entry_t;     -- keyed by QP
  peer: array [qp_t] of peer_t;
  pipe: array [0..PIPE_DEPTH-1] of item_t;
  pipe_count: 0..PIPE_DEPTH;

-- HELPERS

function busy_qps(q: qp_t): 0..QPS;
var n: 0..QPS;
begin
  n := 0;
  for p: qp_t do
    if p = q | exists t: tag_t do task[t].state != FREE & task[t].qp = p end then
      n := n + 1;
    end;
  end;
  return n;
end;

function tracker_used(): 0..QPS;
var n: 0..QPS;
begin
  n := 0;
  for p: qp_t do
    if tracker[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_queued(r: tag_t): boolean;
begin
  return exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & pipe[i].kind = WRITE & pipe[i].region = r
  end;
end;

function flush_queued(): boolean;
begin
  return exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & pipe[i].kind = FLUSH
  end;
end;

procedure push(item: item_t);
begin
  assert pipe_count < PIPE_DEPTH "placement path overflow";
  pipe[pipe_count] := item;
  pipe_count := pipe_count + 1;
end;

procedure pop();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure clear_entry(q: qp_t);
begin
  tracker[q].valid := false;
  undefine tracker[q].region;
  undefine tracker[q].next;
  undefine tracker[q].limit;
end;

procedure clear_region_entries(r: tag_t);
begin
  for q: qp_t do
    if tracker[q].valid & tracker[q].region = r then
      clear_entry(q);
    end;
  end;
end;

-- Every completion must find the write path empty of its region.
procedure complete(t: tag_t);
begin
  assert !write_queued(t) "completion before a write of its task has landed";
  rs[t].valid := false;
  pend[t] := false;
  if BROKEN != 3 then
    clear_region_entries(t);
  end;
  task[t].state := FREE;
  undefine task[t].qp;
end;

procedure peer_pop(q: qp_t);
begin
  for i: 0..TAGS-2 do
    if i + 1 < peer[q].count then
      peer[q].queue[i] := peer[q].queue[i + 1];
    end;
  end;
  peer[q].count := peer[q].count - 1;
  undefine peer[q].queue[peer[q].count];
  peer[q].phase := 0;
end;

-- PLACEMENT CHECKS

procedure accept_write(q: qp_t; r: tag_t; k: key_t; offset: offset_t);
var item: item_t;
begin
  assert task[r].state = LIVE "write passes after its region's response or flush";
  assert task[r].qp = q "write from a QP that does not own the region";
  assert offset < REGION_LEN "payload outside the region";
  item.kind := WRITE;
  item.region := r;
  item.key := k;
  item.qp := q;
  item.offset := offset;
  item.remote := false;
  push(item);
end;

procedure place_first(q: qp_t; r: tag_t; k: key_t; va: offset_t; dma_len: offset_t; only: boolean);
var pass: boolean;
begin
  pass := rs[r].valid & rs[r].key = k & (BROKEN = 2 | rs[r].qp = q) & !pend[r] & va + dma_len <= REGION_LEN;

  -- a First replaces the QP's entry
  if pass & !only then
    if !tracker[q].valid & tracker_used() = TRACKER_DEPTH then
      error "First finds the tracker full";
    end;
    tracker[q].valid := true;
    tracker[q].region := r;
    tracker[q].next := va + 1;
    tracker[q].limit := va + dma_len;
  end;

  if pass then
    accept_write(q, r, k, va);
  end;
end;

procedure place_next(q: qp_t; last: boolean);
var r: tag_t;
var offset: offset_t;
begin
  if tracker[q].valid then
    r := tracker[q].region;
    offset := tracker[q].next;
    if (BROKEN = 4 | !pend[r]) & offset < tracker[q].limit then
      accept_write(q, r, rs[r].key, offset);
      tracker[q].next := offset + 1;
    end;
    if last then
      clear_entry(q);
    end;
  end;
end;

procedure accept_response(q: qp_t; t: tag_t; k: key_t; remote: boolean);
var item: item_t;
begin
  if task[t].state != LIVE | task[t].qp != q then
    error "response for a task that is not live on its QP";
  end;
  task[t].state := ANSWERED;
  if BROKEN != 1 then
    pend[t] := true;
  end;
  item.kind := RESPONSE;
  item.region := t;
  item.key := k;
  item.qp := q;
  item.remote := remote;
  undefine item.offset;
  push(item);
end;

-- START

startstate "reset"
begin
  for t: tag_t do
    task[t].state := FREE;
    undefine task[t].qp;
    rs[t].valid := false;
    rs[t].key := 0;
    rs[t].qp := 0;
    pend[t] := false;
  end;
  for q: qp_t do
    clear_entry(q);
    peer[q].count := 0;
    peer[q].phase := 0;
    undefine peer[q].queue;
  end;
  undefine pipe;
  pipe_count := 0;
end;

-- COMMANDS

-- Registration, key increment and command send, as one step.
ruleset t: tag_t; q: qp_t do
  rule "command"
    task[t].state = FREE & busy_qps(q) <= TRACKER_DEPTH
  ==>
  begin
    assert !pend[t] & !write_queued(t) "tag reused with work in flight";
    rs[t].valid := true;
    rs[t].key := (rs[t].key + 1) % KEYS;
    rs[t].qp := q;
    task[t].state := LIVE;
    task[t].qp := q;
    peer[q].queue[peer[q].count].tag := t;
    peer[q].queue[peer[q].count].key := rs[t].key;
    peer[q].count := peer[q].count + 1;
  end;
end;

-- The receive side is stalled while the regions of the QP's live tasks are made
-- invalid, so the whole flush up to its marker is one step. A task whose response
-- is already in the path keeps it and completes by it. The flush stops the QP at
-- the transport, so its peer sends no more.
ruleset q: qp_t do
  rule "flush"
    pipe_count < PIPE_DEPTH & (BROKEN = 6 | !flush_queued())
  ==>
  var item: item_t;
  begin
    for t: tag_t do
      if task[t].state != FREE & task[t].qp = q then
        rs[t].valid := false;
        clear_region_entries(t);
        if task[t].state = LIVE then
          task[t].state := FLUSHING;
        end;
      end;
    end;
    clear_entry(q);
    peer[q].count := 0;
    peer[q].phase := 0;
    undefine peer[q].queue;
    if BROKEN = 5 then
      for t: tag_t do
        if task[t].state = FLUSHING & task[t].qp = q then
          complete(t);
        end;
      end;
    else
      item.kind := FLUSH;
      item.qp := q;
      undefine item.region;
      undefine item.key;
      undefine item.offset;
      undefine item.remote;
      push(item);
    end;
  end;
end;

-- TARGET

ruleset q: qp_t do
  alias head: peer[q].queue[0] do

    rule "peer Write Only"
      peer[q].count > 0 & peer[q].phase = 0 & pipe_count < PIPE_DEPTH
    ==>
    begin
      place_first(q, head.tag, head.key, 0, 1, true);
      peer[q].phase := 2;
    end;

    rule "peer Write First"
      peer[q].count > 0 & peer[q].phase = 0 & pipe_count < PIPE_DEPTH
    ==>
    begin
      place_first(q, head.tag, head.key, 0, 2, false);
      peer[q].phase := 1;
    end;

    rule "peer Write Last"
      peer[q].count > 0 & peer[q].phase = 1 & pipe_count < PIPE_DEPTH
    ==>
    begin
      place_next(q, true);
      peer[q].phase := 2;
    end;

    rule "peer Send"
      peer[q].count > 0 & peer[q].phase = 2 & pipe_count < PIPE_DEPTH
    ==>
    begin
      accept_response(q, head.tag, head.key, false);
      peer_pop(q);
    end;

    rule "peer Send with Invalidate"
      peer[q].count > 0 & peer[q].phase = 2 & pipe_count < PIPE_DEPTH
    ==>
    begin
      accept_response(q, head.tag, head.key, true);
      peer_pop(q);
    end;

  end;
end;

-- Stale or foreign writes: the current key or the one before, in or out of bounds.
ruleset q: qp_t; r: tag_t; stale: boolean; va: 0..1; only: boolean do
  rule "stray Write Only or First"
    pipe_count < PIPE_DEPTH
  ==>
  begin
    place_first(q, r, (rs[r].key + (stale ? KEYS - 1 : 0)) % KEYS, va * REGION_LEN, only ? 1 : 2, only);
  end;
end;

ruleset q: qp_t; last: boolean do
  rule "stray Write Middle or Last"
    pipe_count < PIPE_DEPTH
  ==>
  begin
    place_next(q, last);
  end;
end;

-- RETIREMENT IN PACKET ORDER

rule "write lands"
  pipe_count > 0 & pipe[0].kind = WRITE
==>
begin
  alias w: pipe[0] do
    assert task[w.region].state != FREE & rs[w.region].key = w.key "write lands after its task completed";
  end;
  pop();
end;

-- Read TC, compare the STag, rewrite RS, then complete.
rule "response retires"
  pipe_count > 0 & pipe[0].kind = RESPONSE
==>
var t: tag_t;
begin
  t := pipe[0].region;
  if task[t].state != ANSWERED | task[t].qp != pipe[0].qp then
    error "response retires for a task that is not waiting for it";
  end;
  pop();
  complete(t);
end;

rule "flush retires"
  pipe_count > 0 & pipe[0].kind = FLUSH
==>
var q: qp_t;
begin
  q := pipe[0].qp;
  pop();
  for t: tag_t do
    if task[t].state = FLUSHING & task[t].qp = q then
      complete(t);
    end;
  end;
end;

-- PROPERTIES

invariant "pending only while a response is in the path"
  forall t: tag_t do
    pend[t] -> task[t].state = ANSWERED
  end;

liveness "every command completes"
  forall t: tag_t do
    task[t].state = FREE
  end;
