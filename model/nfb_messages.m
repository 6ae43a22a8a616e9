-- -----------------------------------------------------------------------------
-- nfb_messages.m  Deferral pool, miss and fill messages
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  LANE_COUNT     : 2;
  TAG_COUNT      : 2;
  NODE_COUNT     : 2;
  QUEUE_DEPTH    : 2;
  WINDOW_ENTRIES : 2;
  POOL_SLOTS     : 3;
  MISS_SLOTS     : 1;
  L1_READS       : 2;

-- =============================================================================
-- Types
-- =============================================================================

type
  lane_t  : scalarset(LANE_COUNT);
  tag_t   : scalarset(TAG_COUNT);
  node_t  : scalarset(NODE_COUNT);
  entry_t : scalarset(WINDOW_ENTRIES);
  slot_t  : scalarset(POOL_SLOTS);
  miss_t  : scalarset(MISS_SLOTS);
  read_t  : scalarset(L1_READS);

  queue_index_t   : 0..QUEUE_DEPTH-1;
  queue_count_t   : 0..QUEUE_DEPTH;
  send_index_t    : 0..MISS_SLOTS-1;
  send_count_t    : 0..MISS_SLOTS;
  arrival_index_t : 0..WINDOW_ENTRIES-1;
  arrival_count_t : 0..WINDOW_ENTRIES;
  credit_t        : 0..WINDOW_ENTRIES;
  holder_count_t  : 0..16;
  occupancy_t     : 0..16;

  -- node, lane mask, a tag per lane and the owner flag
  group_t : record
    node  : node_t;
    mask  : array [lane_t] of boolean;
    tag   : array [lane_t] of tag_t;
    owner : boolean;
  end;

  window_entry_t : record
    valid      : boolean;
    held       : boolean;
    group      : group_t;
    conflict   : boolean;
    miss_index : miss_t;
    woken      : boolean;
  end;

  pool_slot_t : record
    valid      : boolean;
    group      : group_t;
    conflict   : boolean;
    miss_index : miss_t;
    ready      : boolean;
  end;

  arrival_t : record
    replay : boolean;
    group  : group_t;
  end;

  -- one set of a one-way bank
  way_t : record
    valid        : boolean;
    fill_pending : boolean;
    protect      : boolean;
    node         : node_t;
    epoch        : boolean;
  end;

  miss_entry_t : record
    valid : boolean;
    node  : node_t;
    sent  : boolean;
  end;

  l1_read_t : record
    valid : boolean;
    node  : node_t;
    epoch : boolean;
  end;

  lane_request_t : record
    node : node_t;
    tag  : tag_t;
  end;

  lane_state_t : record
    queue       : array [queue_index_t] of lane_request_t;
    count       : queue_count_t;
    outstanding : array [tag_t] of boolean;
    requested   : array [tag_t] of node_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  lane           : array [lane_t] of lane_state_t;

  -- top
  used           : credit_t;
  pool           : array [slot_t] of pool_slot_t;
  defer_write    : pool_slot_t;

  -- the top's send queue, whose head is on l1_miss_*
  send_queue     : array [send_index_t] of node_t;
  send_count     : send_count_t;

  -- spine towards the bank
  arrival        : array [arrival_index_t] of arrival_t;
  arrival_count  : arrival_count_t;
  credit_return  : credit_t;

  -- bank
  window         : array [entry_t] of window_entry_t;
  way            : way_t;
  miss_table     : array [miss_t] of miss_entry_t;

  -- misses not yet taken by the L1, in allocation order
  unsent_order   : array [send_index_t] of miss_t;
  unsent_count   : send_count_t;

  -- L1 and memory
  l1_read        : array [read_t] of l1_read_t;
  epoch          : boolean;
  resets_left    : 0..1;

  -- credits of accepted groups still in credit_return, for the checks only
  accept_credits : credit_t;

-- =============================================================================
-- Functions
-- =============================================================================

function group_holds(g : group_t; l : lane_t; t : tag_t) : boolean;
begin
  if g.mask[l] then
    return g.tag[l] = t;
  endif;
  return false;
end;

function mask_empty(g : group_t) : boolean;
begin
  return forall l : lane_t do !g.mask[l] endforall;
end;

function pool_count() : occupancy_t;
var count : occupancy_t;
begin
  count := 0;
  for s : slot_t do
    if pool[s].valid then
      count := count + 1;
    endif;
  endfor;
  if defer_write.valid then
    count := count + 1;
  endif;
  return count;
end;

function window_count() : occupancy_t;
var count : occupancy_t;
begin
  count := 0;
  for e : entry_t do
    if window[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function admission_open() : boolean;
begin
  return pool_count() + used < POOL_SLOTS;
end;

function way_hit(n : node_t) : boolean;
begin
  if way.valid then
    return way.node = n;
  endif;
  return false;
end;

function way_pending_for(n : node_t) : boolean;
begin
  if way.fill_pending then
    return way.node = n;
  endif;
  return false;
end;

function live_miss_for(n : node_t) : boolean;
begin
  return exists m : miss_t do
    miss_table[m].valid & miss_table[m].node = n
  endexists;
end;

function read_outstanding_for(n : node_t) : boolean;
begin
  return exists r : read_t do
    l1_read[r].valid & l1_read[r].node = n
  endexists;
end;

procedure push_arrival(replay : boolean; g : group_t);
begin
  assert arrival_count < WINDOW_ENTRIES "arrival without a credit";
  arrival[arrival_count].replay := replay;
  arrival[arrival_count].group := g;
  arrival_count := arrival_count + 1;
end;

procedure pop_arrival();
begin
  for i : arrival_index_t do
    if i + 1 < arrival_count then
      arrival[i] := arrival[i + 1];
    endif;
  endfor;
  arrival_count := arrival_count - 1;
  undefine arrival[arrival_count];
end;

procedure pop_lane(l : lane_t);
begin
  for q : queue_index_t do
    if q + 1 < lane[l].count then
      lane[l].queue[q] := lane[l].queue[q + 1];
    endif;
  endfor;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].queue[lane[l].count];
end;

-- The top takes every presented miss, so the bank's allocation and the
-- top's queue entry are one step.
procedure present_miss(m : miss_t);
begin
  assert unsent_count < MISS_SLOTS & send_count < MISS_SLOTS "send queue overflow";
  unsent_order[unsent_count] := m;
  unsent_count := unsent_count + 1;
  send_queue[send_count] := miss_table[m].node;
  send_count := send_count + 1;
end;

procedure free_entry(e : entry_t);
begin
  undefine window[e];
  window[e].valid := false;
  credit_return := credit_return + 1;
end;

-- A miss group wakes on its own completion index, a conflict group on any
-- completion or protect release of its bank.  A group in defer_write has been
-- accepted and not yet written, and it must be woken there too.
procedure wake_conflict_groups();
begin
  for e : entry_t do
    if window[e].valid & window[e].held & window[e].conflict then
      window[e].woken := true;
    endif;
  endfor;
  for s : slot_t do
    if pool[s].valid & pool[s].conflict then
      pool[s].ready := true;
    endif;
  endfor;
  if defer_write.valid & defer_write.conflict then
    defer_write.ready := true;
  endif;
end;

procedure wake_miss_groups(m : miss_t);
begin
  for e : entry_t do
    if window[e].valid & window[e].held & !window[e].conflict then
      if window[e].miss_index = m then
        window[e].woken := true;
      endif;
    endif;
  endfor;
  for s : slot_t do
    if pool[s].valid & !pool[s].conflict then
      if pool[s].miss_index = m then
        pool[s].ready := true;
      endif;
    endif;
  endfor;
  if defer_write.valid & !defer_write.conflict then
    if defer_write.miss_index = m then
      defer_write.ready := true;
    endif;
  endif;
end;

procedure deliver(e : entry_t; l : lane_t);
var t : tag_t;
begin
  t := window[e].group.tag[l];
  if !lane[l].outstanding[t] then
    error "beat for a tag the lane is not waiting on";
  endif;
  assert lane[l].requested[t] = window[e].group.node "beat carries the wrong node";
  assert way.epoch = epoch "beat carries stale data";
  lane[l].outstanding[t] := false;
  undefine lane[l].requested[t];
  window[e].group.mask[l] := false;
  undefine window[e].group.tag[l];
end;

procedure finish_read(e : entry_t);
begin
  if mask_empty(window[e].group) then
    if window[e].group.owner then
      way.protect := false;
      wake_conflict_groups();
    endif;
    free_entry(e);
  endif;
end;

procedure reset_block();
begin
  undefine lane;
  for l : lane_t do
    lane[l].count := 0;
    for t : tag_t do
      lane[l].outstanding[t] := false;
    endfor;
  endfor;

  used := 0;
  undefine pool;
  for s : slot_t do
    pool[s].valid := false;
  endfor;
  undefine defer_write;
  defer_write.valid := false;

  undefine arrival;
  arrival_count := 0;
  credit_return := 0;
  accept_credits := 0;

  undefine window;
  for e : entry_t do
    window[e].valid := false;
  endfor;
  undefine way;
  way.valid := false;
  way.fill_pending := false;
  way.protect := false;
  undefine miss_table;
  for m : miss_t do
    miss_table[m].valid := false;
  endfor;
  undefine unsent_order;
  unsent_count := 0;
  undefine send_queue;
  send_count := 0;

  -- L1 cancels its outstanding reads and held fill beats for this block
  undefine l1_read;
  for r : read_t do
    l1_read[r].valid := false;
  endfor;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  reset_block();
  epoch := false;
  resets_left := 1;
end;

-- =============================================================================
-- Lanes
-- =============================================================================

ruleset l : lane_t; t : tag_t; n : node_t do
  rule "lane request"
    !lane[l].outstanding[t] & lane[l].count < QUEUE_DEPTH
  ==>
  begin
    lane[l].queue[lane[l].count].node := n;
    lane[l].queue[lane[l].count].tag := t;
    lane[l].count := lane[l].count + 1;
    lane[l].outstanding[t] := true;
    lane[l].requested[t] := n;
  end;
endruleset;

-- =============================================================================
-- Top: steering, pool, credits
-- =============================================================================

ruleset l : lane_t do
  rule "steer lane head to bank"
    lane[l].count > 0 & used < WINDOW_ENTRIES & admission_open()
  ==>
  var g : group_t;
  begin
    undefine g;
    g.node := lane[l].queue[0].node;
    for k : lane_t do
      g.mask[k] := false;
    endfor;
    g.mask[l] := true;
    g.tag[l] := lane[l].queue[0].tag;
    g.owner := false;
    push_arrival(false, g);
    used := used + 1;
    pop_lane(l);
  end;
endruleset;

ruleset l : lane_t; s : slot_t do
  rule "push lane head to pool"
    lane[l].count > 0 & used = WINDOW_ENTRIES & admission_open() & !pool[s].valid
  ==>
  begin
    undefine pool[s];
    pool[s].valid := true;
    pool[s].group.node := lane[l].queue[0].node;
    for k : lane_t do
      pool[s].group.mask[k] := false;
    endfor;
    pool[s].group.mask[l] := true;
    pool[s].group.tag[l] := lane[l].queue[0].tag;
    pool[s].group.owner := false;
    pool[s].conflict := true;
    pool[s].ready := true;
    pop_lane(l);
  end;
endruleset;

rule "take credit return"
  credit_return > 0
==>
begin
  assert used >= credit_return "credit returned twice";
  used := used - credit_return;
  credit_return := 0;
  accept_credits := 0;
end;

ruleset e : entry_t do
  rule "accept deferred group"
    window[e].valid & window[e].held & !defer_write.valid
  ==>
  begin
    defer_write.valid := true;
    defer_write.group := window[e].group;
    defer_write.conflict := window[e].conflict;
    if !window[e].conflict then
      defer_write.miss_index := window[e].miss_index;
    endif;
    defer_write.ready := window[e].woken;
    free_entry(e);
    accept_credits := accept_credits + 1;
  end;
endruleset;

ruleset s : slot_t do
  rule "write deferred group to pool"
    defer_write.valid & !pool[s].valid
  ==>
  begin
    pool[s] := defer_write;
    undefine defer_write;
    defer_write.valid := false;
  end;
endruleset;

ruleset s : slot_t do
  rule "replay ready group"
    pool[s].valid & pool[s].ready & used < WINDOW_ENTRIES
  ==>
  begin
    push_arrival(true, pool[s].group);
    used := used + 1;
    undefine pool[s];
    pool[s].valid := false;
  end;
endruleset;

-- =============================================================================
-- Bank: arrivals
-- =============================================================================

-- A lane request merges into a waiting entry for its node whose slot for that
-- lane is free.  A replayed group always takes its own entry.
ruleset e : entry_t do
  rule "merge lane request"
    arrival_count > 0 & !arrival[0].replay
    & window[e].valid & !window[e].held
    & window[e].group.node = arrival[0].group.node
    & exists l : lane_t do
        arrival[0].group.mask[l] & !window[e].group.mask[l]
      endexists
  ==>
  begin
    for l : lane_t do
      if arrival[0].group.mask[l] then
        window[e].group.mask[l] := true;
        window[e].group.tag[l] := arrival[0].group.tag[l];
      endif;
    endfor;
    credit_return := credit_return + 1;
    pop_arrival();
  end;
endruleset;

function merge_possible() : boolean;
begin
  return exists e : entry_t do
    window[e].valid & !window[e].held
    & window[e].group.node = arrival[0].group.node
    & exists l : lane_t do
        arrival[0].group.mask[l] & !window[e].group.mask[l]
      endexists
  endexists;
end;

ruleset e : entry_t do
  rule "allocate window entry"
    arrival_count > 0 & !window[e].valid
    & (arrival[0].replay | !merge_possible())
  ==>
  begin
    undefine window[e];
    window[e].valid := true;
    window[e].held := false;
    window[e].group := arrival[0].group;
    pop_arrival();
  end;
endruleset;

rule "arrival finds no free entry"
  arrival_count > 0
  & (arrival[0].replay | !merge_possible())
  & forall e : entry_t do window[e].valid endforall
==>
begin
  error "arrival with no free window entry";
end;

-- =============================================================================
-- Bank: lookup and read
-- =============================================================================

-- Lookup and data read are one step here: the read follows the lookup by one
-- slot, which is too short for any fill to reach the way in between.
ruleset e : entry_t do
  rule "read, every offered lane granted"
    window[e].valid & !window[e].held & way_hit(window[e].group.node)
  ==>
  begin
    for l : lane_t do
      if window[e].group.mask[l] then
        deliver(e, l);
      endif;
    endfor;
    finish_read(e);
  end;
endruleset;

ruleset e : entry_t; d : lane_t do
  rule "read, one lane denied"
    window[e].valid & !window[e].held & way_hit(window[e].group.node)
    & window[e].group.mask[d]
    & exists l : lane_t do l != d & window[e].group.mask[l] endexists
  ==>
  begin
    for l : lane_t do
      if l != d & window[e].group.mask[l] then
        deliver(e, l);
      endif;
    endfor;
    finish_read(e);
  end;
endruleset;

-- A fill that takes the read's slot cancels the read and leaves the entry as
-- it was, so the cancel needs no rule of its own.

ruleset e : entry_t do
  rule "lookup, deferred"
    window[e].valid & !window[e].held & !way_hit(window[e].group.node)
  ==>
  var n : node_t;
  begin
    n := window[e].group.node;
    assert !window[e].group.owner "owner group missed its own way";
    window[e].held := true;
    window[e].woken := false;

    assert live_miss_for(n) = way_pending_for(n) "miss table and pending way disagree";
    if live_miss_for(n) then
      window[e].conflict := false;
      for m : miss_t do
        if miss_table[m].valid then
          if miss_table[m].node = n then
            window[e].miss_index := m;
          endif;
        endif;
      endfor;

    elsif !way.fill_pending & !way.protect
          & exists m : miss_t do !miss_table[m].valid endexists then
      window[e].conflict := false;
      window[e].group.owner := true;
      way.valid := false;
      way.fill_pending := true;
      way.node := n;
      undefine way.epoch;
      for m : miss_t do
        if !miss_table[m].valid & isundefined(window[e].miss_index) then
          miss_table[m].valid := true;
          miss_table[m].node := n;
          miss_table[m].sent := false;
          window[e].miss_index := m;
          present_miss(m);
        endif;
      endfor;

    else
      window[e].conflict := true;
    endif;
  end;
endruleset;

-- =============================================================================
-- L1: miss, fill, completion
-- =============================================================================

-- miss_accept marks the bank's oldest miss not yet taken
procedure accept_miss();
var m : miss_t;
begin
  assert unsent_count > 0 "miss_accept with no miss waiting";
  m := unsent_order[0];
  miss_table[m].sent := true;
  for i : send_index_t do
    if i + 1 < unsent_count then
      unsent_order[i] := unsent_order[i + 1];
    endif;
  endfor;
  unsent_count := unsent_count - 1;
  undefine unsent_order[unsent_count];
end;

procedure pop_send_queue();
begin
  for i : send_index_t do
    if i + 1 < send_count then
      send_queue[i] := send_queue[i + 1];
    endif;
  endfor;
  send_count := send_count - 1;
  undefine send_queue[send_count];
end;

-- The transfer and its miss_accept are one step. The bank matches fills
-- against the miss from the fourth cycle after the transfer edge, and the
-- fill that answers it reaches the match no earlier.
ruleset r : read_t do
  rule "L1 takes the miss on its port"
    send_count > 0 & !l1_read[r].valid
  ==>
  begin
    l1_read[r].valid := true;
    l1_read[r].node := send_queue[0];
    l1_read[r].epoch := epoch;
    pop_send_queue();
    accept_miss();
  end;
endruleset;

-- A fill is matched only against misses that the L1 has taken, and one that
-- matches none is dropped.
procedure fill(n : node_t; data_epoch : boolean);
var matched : boolean;
begin
  matched := false;
  for m : miss_t do
    if miss_table[m].valid & !matched then
      if miss_table[m].sent & miss_table[m].node = n then
        matched := true;
        assert way.fill_pending & way.node = n "fill for a way not pending";
        way.valid := true;
        way.fill_pending := false;
        way.protect := true;
        way.epoch := data_epoch;
        undefine miss_table[m];
        miss_table[m].valid := false;
        wake_miss_groups(m);
        wake_conflict_groups();
      endif;
    endif;
  endfor;
end;

ruleset r : read_t do
  rule "fill for an outstanding miss"
    l1_read[r].valid
  ==>
  begin
    fill(l1_read[r].node, l1_read[r].epoch);
    undefine l1_read[r];
    l1_read[r].valid := false;
  end;
endruleset;

-- The L1 may send a fill for any node without an outstanding miss, at any
-- time, which includes a node whose miss still waits at the top.
ruleset n : node_t do
  rule "fill with no outstanding miss"
    !read_outstanding_for(n)
  ==>
  begin
    cover "fill dropped while its miss waits for the L1" live_miss_for(n);
    fill(n, epoch);
  end;
endruleset;

-- =============================================================================
-- Core reset
-- =============================================================================

-- Memory may change across the reset.  Only one reset is allowed so that the
-- liveness check cannot be met by resetting.
ruleset change : boolean do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    reset_block();
    if change then
      epoch := !epoch;
    endif;
    resets_left := 0;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

function holders(l : lane_t; t : tag_t) : holder_count_t;
var count : holder_count_t;
begin
  count := 0;
  for q : queue_index_t do
    if q < lane[l].count then
      if lane[l].queue[q].tag = t then
        count := count + 1;
      endif;
    endif;
  endfor;
  for i : arrival_index_t do
    if i < arrival_count then
      if group_holds(arrival[i].group, l, t) then
        count := count + 1;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if window[e].valid then
      if group_holds(window[e].group, l, t) then
        count := count + 1;
      endif;
    endif;
  endfor;
  for s : slot_t do
    if pool[s].valid then
      if group_holds(pool[s].group, l, t) then
        count := count + 1;
      endif;
    endif;
  endfor;
  if defer_write.valid then
    if group_holds(defer_write.group, l, t) then
      count := count + 1;
    endif;
  endif;
  return count;
end;

invariant "ownership: each outstanding request held in exactly one place"
  forall l : lane_t do forall t : tag_t do
    lane[l].outstanding[t] ->
      holders(l, t) = 1
  endforall endforall;

invariant "ownership: a delivered request is held nowhere"
  forall l : lane_t do forall t : tag_t do
    !lane[l].outstanding[t] ->
      holders(l, t) = 0
  endforall endforall;

invariant "credits: top count covers every entry and arrival"
  used = window_count() + arrival_count + credit_return;

invariant "admission: pool groups and window entries fit the pool"
  pool_count() + window_count() + arrival_count <= POOL_SLOTS;

-- An accepted group counts in the pool at once and in used until its credit
-- comes back, so the top's sum exceeds POOL_SLOTS by those credits at most.
invariant "admission: top counters stay within the pool"
  pool_count() + used <= POOL_SLOTS + accept_credits;

-- Order of completion against the hand-off: a miss group still asleep waits
-- for a miss that is outstanding for its node, so its wake is still to come.
function waits_on_open_miss(g : group_t; m : miss_t) : boolean;
begin
  if miss_table[m].valid then
    return miss_table[m].node = g.node;
  endif;
  return false;
end;

invariant "order: no miss group sleeps past its completion"
  (forall e : entry_t do
     (window[e].valid & window[e].held & !window[e].conflict & !window[e].woken) ->
       waits_on_open_miss(window[e].group, window[e].miss_index)
   endforall)
  & (forall s : slot_t do
       (pool[s].valid & !pool[s].conflict & !pool[s].ready) ->
         waits_on_open_miss(pool[s].group, pool[s].miss_index)
     endforall)
  & ((defer_write.valid & !defer_write.conflict & !defer_write.ready) ->
       waits_on_open_miss(defer_write.group, defer_write.miss_index));

invariant "order: no conflict group sleeps without a pending fill or protect"
  ((exists e : entry_t do
      window[e].valid & window[e].held & window[e].conflict & !window[e].woken
    endexists)
   | (exists s : slot_t do
        pool[s].valid & pool[s].conflict & !pool[s].ready
      endexists)
   | (defer_write.valid & defer_write.conflict & !defer_write.ready))
  -> (way.fill_pending | way.protect);

-- Misses at the L1
invariant "misses: no two outstanding misses for one node"
  forall r : read_t do forall q : read_t do
    (r != q & l1_read[r].valid & l1_read[q].valid) ->
      l1_read[r].node != l1_read[q].node
  endforall endforall;

-- Only a completion frees a miss, so a queued miss that has left the bank's
-- table was completed before its transfer.
invariant "misses: completion only for a transferred miss"
  send_count = unsent_count
  & forall i : send_index_t do
      i < send_count ->
        (miss_table[unsent_order[i]].valid
         & !miss_table[unsent_order[i]].sent
         & miss_table[unsent_order[i]].node = send_queue[i])
    endforall;

invariant "misses: the bank's taken misses are the L1's outstanding reads"
  (forall m : miss_t do
     (miss_table[m].valid & miss_table[m].sent) ->
       read_outstanding_for(miss_table[m].node)
   endforall)
  & (forall r : read_t do
       l1_read[r].valid ->
         exists m : miss_t do
           miss_table[m].valid & miss_table[m].sent
           & miss_table[m].node = l1_read[r].node
         endexists
     endforall);

liveness "every request can still be delivered"
  forall l : lane_t do forall t : tag_t do
    !lane[l].outstanding[t]
  endforall endforall;

cover "pool full" pool_count() = POOL_SLOTS;
cover "window full with a held group"
  window_count() = WINDOW_ENTRIES & exists e : entry_t do window[e].held endexists;
cover "group woken between accept and pool write"
  defer_write.valid & defer_write.ready & !defer_write.conflict;
cover "two lanes in one entry"
  exists e : entry_t do forall l : lane_t do window[e].valid & window[e].group.mask[l] endforall endexists;
cover "one lane in two entries for one node"
  exists e : entry_t do exists f : entry_t do exists l : lane_t do
    e != f & window[e].valid & window[f].valid
    & window[e].group.mask[l] & window[f].group.mask[l]
    & window[e].group.node = window[f].group.node
  endexists endexists endexists;
cover "conflict group asleep in pool"
  exists s : slot_t do pool[s].valid & pool[s].conflict & !pool[s].ready endexists;
cover "miss held on the L1 port while its group sleeps in the pool"
  exists s : slot_t do
    pool[s].valid & !pool[s].conflict & !pool[s].ready
    & miss_table[pool[s].miss_index].valid & !miss_table[pool[s].miss_index].sent
  endexists;
cover "owner group replayed"
  exists e : entry_t do window[e].valid & !window[e].held & window[e].group.owner endexists;
