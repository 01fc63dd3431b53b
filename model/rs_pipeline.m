const
  REGIONS: 2;                           -- both in one RS bank
  QPS: 2;
  PEND_DEPTH: 3;                        -- stall margin of two, plus one in use
  PEND_HOLD: 2;                         -- cycles an entry stays after its RS write
  SLOTS: 2;                             -- responses in the invalidate loop at once
  STAGES: 6;

  -- Any other value removes one rule and must give a counterexample:
  --   1  no pending-invalidate check
  --   2  pending entry dropped when its RS write is granted
  --   3  no same-index hold in the RS arbiter
  --   4  pending check on First packets only
  --   5  rx_ready ignores the pending list
  --   6  pending entry kept one cycle after its RS write
  --   7  registration reads not held behind an open invalidate
  BROKEN: 0;

type
  region_t: 0..REGIONS-1;
  qp_t: 0..QPS-1;
  pend_index_t: 0..PEND_DEPTH-1;
  slot_t: 0..SLOTS-1;
  stage_t: 1..STAGES;
  hold_t: 0..PEND_HOLD;

  -- Only and Last take the First and Middle checks, so they are left out.
  kind_t: enum { NONE, FIRST, MIDDLE, RESPONSE };

  item_t: record
    kind: kind_t;
    qp: qp_t;
    region: region_t;                   -- from the header, or from the tracker in cycle 2
    fresh: boolean;                     -- key is the region's current key
    after: array [region_t] of boolean; -- Middle until cycle 2
    late: boolean;                      -- invalidation of the region accepted before cycle 0
    ok: boolean;                        -- RS word or tracker hit from cycle 2
  end;

  rmw_state_t: enum { IDLE, READ_REQ, COMPARE, WRITE_REQ };

  rmw_t: record
    state: rmw_state_t;
    region: region_t;
    fresh: boolean;                     -- invalidate: TC's STag holds the current key
    match: boolean;                     -- invalidate only
    stale: boolean;                     -- another write landed on the index since the read
  end;

  pend_t: record
    valid: boolean;
    region: region_t;
    waiting: boolean;                   -- RS write not yet granted
    hold: hold_t;
  end;

  marker_t: record
    region: region_t;
    fresh: boolean;
  end;

var
  rs_valid: array [region_t] of boolean;
  tracker_valid: array [qp_t] of boolean;
  tracker_region: array [qp_t] of region_t;
  stage: array [stage_t] of item_t;
  pend: array [pend_index_t] of pend_t;
  retire_queue: array [pend_index_t] of marker_t;
  retire_count: 0..PEND_DEPTH;
  inval: array [slot_t] of rmw_t;
  reg: rmw_t;
  gap: 0..3;                            -- idle cycles owed before the next header
  rx_ready: boolean;
  accepted: array [region_t] of boolean;   -- ghost: invalidation of the live key accepted

-- HELPERS

function pending(r: region_t): boolean;
begin
  return exists p: pend_index_t do pend[p].valid & pend[p].region = r end;
end;

function rmw_open(rmw: rmw_t; r: region_t): boolean;
begin
  return (rmw.state = COMPARE | rmw.state = WRITE_REQ) & rmw.region = r;
end;

-- The arbiter holds an RMW read while another RMW on the index has read and not written.
function held(r: region_t; registration: boolean): boolean;
begin
  if BROKEN = 3 then
    return false;
  elsif BROKEN = 7 & registration then
    return false;
  else
    return (BROKEN != 7 & rmw_open(reg, r)) | exists i: slot_t do rmw_open(inval[i], r) end;
  end;
end;

function free_entries(): 0..PEND_DEPTH;
var n: 0..PEND_DEPTH;
begin
  n := 0;
  for p: pend_index_t do
    if !pend[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_item(var item: item_t);
begin
  item.kind := NONE;
  undefine item.qp;
  undefine item.region;
  undefine item.fresh;
  undefine item.after;
  undefine item.late;
  undefine item.ok;
end;

procedure clear_rmw(var rmw: rmw_t);
begin
  rmw.state := IDLE;
  undefine rmw.region;
  undefine rmw.fresh;
  undefine rmw.match;
  undefine rmw.stale;
end;

procedure clear_pend(p: pend_index_t);
begin
  pend[p].valid := false;
  undefine pend[p].region;
  undefine pend[p].waiting;
  undefine pend[p].hold;
end;

-- Entries of one region are interchangeable, so any waiting one is released.
procedure release(r: region_t);
var done: boolean;
begin
  done := false;
  for p: pend_index_t do
    if !done & pend[p].valid then
      if pend[p].waiting & pend[p].region = r then
        done := true;
        pend[p].waiting := false;
        if BROKEN = 2 then
          pend[p].hold := 0;
        elsif BROKEN = 6 then
          pend[p].hold := 1;
        else
          pend[p].hold := PEND_HOLD;
        end;
        if pend[p].hold = 0 then
          clear_pend(p);
        end;
      end;
    end;
  end;
  assert done "release without a pending entry";
end;

-- Every RMW open on the index now holds a stale word.
procedure mark_stale(r: region_t);
begin
  for i: slot_t do
    if rmw_open(inval[i], r) then
      inval[i].stale := true;
    end;
  end;
  if rmw_open(reg, r) then
    reg.stale := true;
  end;
end;

-- A registration makes every key in flight for the region an old one.
procedure new_key(r: region_t);
begin
  for s: 1..STAGES do
    if stage[s].kind = RESPONSE | (stage[s].kind = FIRST & s <= 2) then
      if stage[s].region = r then
        stage[s].fresh := false;
      end;
    end;
  end;
  for p: pend_index_t do
    if p < retire_count then
      if retire_queue[p].region = r then
        retire_queue[p].fresh := false;
      end;
    end;
  end;
  for i: slot_t do
    if inval[i].state = READ_REQ & inval[i].region = r then
      inval[i].fresh := false;
    end;
  end;
end;

-- START

startstate "reset"
begin
  for r: region_t do
    rs_valid[r] := false;
    accepted[r] := false;
  end;
  for q: qp_t do
    tracker_valid[q] := false;
    undefine tracker_region[q];
  end;
  for s: stage_t do
    clear_item(stage[s]);
  end;
  for p: pend_index_t do
    clear_pend(p);
  end;
  undefine retire_queue;
  retire_count := 0;
  for i: slot_t do
    clear_rmw(inval[i]);
  end;
  clear_rmw(reg);
  gap := 0;
  rx_ready := true;
end;

-- ONE CLOCK CYCLE

-- Inputs: a header beat or none, a response leaving retirement, a registration starting.
ruleset kind: kind_t; q: qp_t; r: region_t; stale: boolean; retire: boolean;
        start: boolean; reg_region: region_t do
  rule "cycle"
    (kind = NONE | kind = RESPONSE -> q = 0)
    & (kind = NONE | kind = MIDDLE -> r = 0)
    & (kind != RESPONSE -> !stale)
    & (kind != NONE -> gap = 0 & (BROKEN = 5 | rx_ready))
    & (retire -> retire_count > 0 & exists i: slot_t do inval[i].state = IDLE end)
    & (start -> reg.state = IDLE & !rs_valid[reg_region])
    & (!start -> reg_region = 0)
  ==>
  var check: item_t;
  var read: item_t;
  var granted: boolean;
  var clear_valid: boolean;
  var clear_region: region_t;
  var found: boolean;
  var free_slot: slot_t;
  var landed: boolean;
  var landed_region: region_t;
  var ready_next: boolean;
  begin
    -- Responses arrive at least four cycles apart, so two free entries cover the
    -- one response that can still enter while rx_ready and the stall are registered.
    ready_next := free_entries() >= 2;
    clear_valid := false;
    undefine clear_region;
    landed := false;
    undefine landed_region;

    -- CYCLE 4 CHECK
    check := stage[4];
    if check.kind = FIRST | check.kind = MIDDLE then
      if check.ok & BROKEN != 1 & !(BROKEN = 4 & check.kind = MIDDLE) then
        if pending(check.region) then
          check.ok := false;
        end;
      end;
      if check.ok then
        assert !check.late "packet passes the check of a region whose invalidation was accepted before it";
      end;
    end;

    -- CYCLE 2 LOOKUP
    read := stage[2];
    if read.kind = FIRST then
      read.ok := rs_valid[read.region] & read.fresh;
      undefine read.fresh;
    elsif read.kind = MIDDLE then
      read.ok := tracker_valid[read.qp];
      if read.ok then
        read.region := tracker_region[read.qp];
        read.late := read.after[read.region];
      end;
      undefine read.after;
    end;

    -- PENDING COUNTDOWN
    for p: pend_index_t do
      if pend[p].valid then
        if !pend[p].waiting then
          if pend[p].hold = 1 then
            clear_pend(p);
          else
            pend[p].hold := pend[p].hold - 1;
          end;
        end;
      end;
    end;

    -- COMPARE
    for i: slot_t do
      if inval[i].state = COMPARE then
        inval[i].state := WRITE_REQ;
      end;
    end;
    if reg.state = COMPARE then
      reg.state := WRITE_REQ;
    end;

    -- RS ARBITER
    -- Placement reads in cycle 2 come first, then the invalidate loop, then registration.
    -- A failed compare writes the word back unchanged, which closes the RMW.
    granted := read.kind = FIRST;
    for i: slot_t do
      if !granted & inval[i].state = WRITE_REQ then
        granted := true;
        assert !inval[i].stale "RS rewritten from a stale read";
        mark_stale(inval[i].region);
        if inval[i].match then
          rs_valid[inval[i].region] := false;
          clear_valid := true;
          clear_region := inval[i].region;
        end;
        release(inval[i].region);
        clear_rmw(inval[i]);
      end;
    end;
    for i: slot_t do
      if !granted & inval[i].state = READ_REQ then
        if !held(inval[i].region, false) then
          granted := true;
          inval[i].match := rs_valid[inval[i].region] & inval[i].fresh;
          undefine inval[i].fresh;
          inval[i].stale := false;
          inval[i].state := COMPARE;
        end;
      end;
    end;
    if !granted & reg.state = WRITE_REQ then
      granted := true;
      assert !reg.stale "RS rewritten from a stale read";
      mark_stale(reg.region);
      rs_valid[reg.region] := true;
      landed := true;
      landed_region := reg.region;
      clear_rmw(reg);
    end;
    if !granted & reg.state = READ_REQ then
      if !held(reg.region, true) then
        granted := true;
        reg.stale := false;
        reg.state := COMPARE;
      end;
    end;

    -- TRACKER
    -- An invalidation clears after an allocation in the same cycle.
    if stage[6].kind = FIRST then
      tracker_valid[stage[6].qp] := true;
      tracker_region[stage[6].qp] := stage[6].region;
    end;
    if clear_valid then
      for p: qp_t do
        if tracker_valid[p] then
          if tracker_region[p] = clear_region then
            tracker_valid[p] := false;
            undefine tracker_region[p];
          end;
        end;
      end;
    end;

    -- PENDING INSERT
    -- The response's tag is known in cycle 3, from its second payload beat.
    if stage[3].kind = RESPONSE then
      found := false;
      for p: pend_index_t do
        if !found & !pend[p].valid then
          found := true;
          pend[p].valid := true;
          pend[p].region := stage[3].region;
          pend[p].waiting := true;
          undefine pend[p].hold;
        end;
      end;
      assert found "pending-invalidate list overflow";
    end;

    -- RETIREMENT
    if retire then
      found := false;
      for i: slot_t do
        if !found & inval[i].state = IDLE then
          found := true;
          free_slot := i;
        end;
      end;
      inval[free_slot].state := READ_REQ;
      inval[free_slot].region := retire_queue[0].region;
      inval[free_slot].fresh := retire_queue[0].fresh;
      for p: 0..PEND_DEPTH-2 do
        if p + 1 < retire_count then
          retire_queue[p] := retire_queue[p + 1];
        end;
      end;
      retire_count := retire_count - 1;
      undefine retire_queue[retire_count];
    end;
    if stage[6].kind = RESPONSE then
      assert retire_count < PEND_DEPTH "retire queue overflow";
      retire_queue[retire_count].region := stage[6].region;
      retire_queue[retire_count].fresh := stage[6].fresh;
      retire_count := retire_count + 1;
    end;

    -- REGISTRATION START
    if start then
      reg.state := READ_REQ;
      reg.region := reg_region;
    end;

    -- SHIFT
    -- Only passing Firsts and responses go on past cycle 4, with what they still need.
    stage[6] := stage[5];
    clear_item(stage[5]);
    if check.kind = FIRST & check.ok then
      stage[5].kind := FIRST;
      stage[5].qp := check.qp;
      stage[5].region := check.region;
    elsif check.kind = RESPONSE then
      stage[5].kind := RESPONSE;
      stage[5].region := check.region;
      stage[5].fresh := check.fresh;
    end;
    stage[4] := stage[3];
    stage[3] := read;
    stage[2] := stage[1];

    -- HEADER BEAT, CYCLE 0
    clear_item(stage[1]);
    if kind != NONE then
      stage[1].kind := kind;
      stage[1].qp := q;
      if kind = MIDDLE then
        stage[1].after := accepted;
      else
        stage[1].region := r;
        stage[1].fresh := !stale;
        stage[1].late := accepted[r];
      end;
      if kind = RESPONSE then
        undefine stage[1].qp;
        undefine stage[1].late;
        if !stale then
          accepted[r] := true;
        end;
      end;
      gap := (kind = RESPONSE) ? 3 : 1;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    -- The new key lands at the end of the cycle.
    if landed then
      new_key(landed_region);
      accepted[landed_region] := false;
    end;
    rx_ready := ready_next;
  end;
end;

-- PROPERTIES

invariant "two invalidations of one index never interleave"
  forall r: region_t do
    !(rmw_open(inval[0], r) & rmw_open(inval[1], r))
  end;

liveness "pending list drains"
  forall p: pend_index_t do
    !pend[p].valid
  end;
