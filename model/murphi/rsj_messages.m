-- ==========================================================================
-- rsj_messages.m: message model of plane loss and reissue
-- ==========================================================================

const
  SLOTS             : 2;
  PLANES            : 2;
  TAGS              : 2;
  SUBS              : 2;
  BEATS             : 2;
  READ_LIMIT        : 2;
  BEAT_LIMIT        : 4;

  -- Design options, all on in the design as adopted
  FENCE_DRAIN_FIX   : true;
  PENDING_COUNT_FIX : true;
  WALKER_ISSUE_FIX  : true;

type
  slot_t  : scalarset(SLOTS);
  plane_t : scalarset(PLANES);
  tag_t   : 0..TAGS-1;
  sub_t   : 0..SUBS-1;

  slot_state_t : enum { SLOT_FREE, SLOT_ACTIVE, SLOT_DONE };

  -- Scoreboard entry. The live bit is not in the design. It is cleared
  -- when the owning read completes, so that a later write through the
  -- entry shows up as stale even after the slot is reused.
  entry_t : record
    slot  : slot_t;
    sub   : sub_t;
    live  : boolean;
  end;

  tag_state_t : record
    outstanding : boolean;
    pending     : boolean;
    remaining   : 0..BEATS;
    entry       : entry_t;
    in_lane     : 0..BEATS;
    in_flight   : boolean;
  end;

  plane_state_t : record
    down    : boolean;
    fenced  : boolean;
    drained : boolean;
    tag     : array[tag_t] of tag_state_t;
  end;

  slot_entry_t : record
    state    : slot_state_t;
    counter  : 0..SUBS;
    issued   : 0..SUBS;
    sub_done : array[sub_t] of boolean;
  end;

  walker_t : record
    busy       : boolean;
    entry      : entry_t;
    from_plane : plane_t;
    from_tag   : tag_t;
  end;

var
  slot   : array[slot_t] of slot_entry_t;
  plane  : array[plane_t] of plane_state_t;
  walker : walker_t;

  -- Set once the environment stops changing plane state
  quiet  : boolean;

-- --------------------------------------------------------------------------
-- Plane eligibility and tag search
-- --------------------------------------------------------------------------

function counted(p : plane_t; t : tag_t) : boolean;
begin
  if PENDING_COUNT_FIX then
    return plane[p].tag[t].outstanding & !plane[p].tag[t].pending;
  end;
  return plane[p].tag[t].outstanding | plane[p].tag[t].pending;
end;

function tag_free(p : plane_t; t : tag_t) : boolean;
begin
  return !plane[p].tag[t].outstanding & !plane[p].tag[t].pending;
end;

function read_count(p : plane_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if counted(p, t) then n := n + 1; end;
  end;
  return n;
end;

function beat_count(p : plane_t) : 0..TAGS*BEATS;
var n : 0..TAGS*BEATS;
begin
  n := 0;
  for t : tag_t do
    if counted(p, t) then
      if plane[p].tag[t].outstanding then
        n := n + plane[p].tag[t].remaining;
      end;
    end;
  end;
  return n;
end;

function in_service(p : plane_t) : boolean;
begin
  return !plane[p].fenced;
end;

function eligible(p : plane_t) : boolean;
begin
  return in_service(p)
       & exists t : tag_t do tag_free(p, t) end
       & read_count(p) < READ_LIMIT
       & beat_count(p) + BEATS <= BEAT_LIMIT;
end;

function any_eligible() : boolean;
begin
  return exists q : plane_t do eligible(q) end;
end;

function free_tag(p : plane_t) : tag_t;
begin
  for t : tag_t do
    if tag_free(p, t) then return t; end;
  end;
  error "no free tag";
end;

function walker_can_move(p : plane_t; t : tag_t; q : plane_t) : boolean;
begin
  if !(plane[p].drained & plane[p].tag[t].pending) then
    return false;
  end;
  if q = p then
    return in_service(p)
         & read_count(p) < READ_LIMIT
         & beat_count(p) + BEATS <= BEAT_LIMIT;
  end;
  return eligible(q);
end;

function walker_has_work() : boolean;
begin
  if WALKER_ISSUE_FIX then
    return exists p : plane_t do exists t : tag_t do exists q : plane_t do
      walker_can_move(p, t, q)
    end end end;
  end;
  return walker.busy;
end;

function entry_live(e : entry_t) : boolean;
begin
  return e.live
       & slot[e.slot].state = SLOT_ACTIVE
       & !slot[e.slot].sub_done[e.sub];
end;

-- --------------------------------------------------------------------------
-- Tag issue, retire and fence
-- --------------------------------------------------------------------------

procedure issue(p : plane_t; e : entry_t);
var t : tag_t;
begin
  t := free_tag(p);
  alias tg : plane[p].tag[t] do
    assert !tg.in_flight & tg.in_lane = 0
      "tag reused while its previous request is live";
    tg.outstanding := true;
    tg.pending := false;
    tg.remaining := BEATS;
    tg.entry := e;
    tg.in_flight := true;
  end;
end;

procedure release(p : plane_t; t : tag_t);
begin
  plane[p].tag[t].outstanding := false;
  plane[p].tag[t].pending := false;
  undefine plane[p].tag[t].remaining;
  undefine plane[p].tag[t].entry;
end;

procedure copy_pending(p : plane_t);
begin
  for t : tag_t do
    if plane[p].tag[t].outstanding then
      plane[p].tag[t].pending := true;
    end;
  end;
end;

function lane_empty(p : plane_t) : boolean;
begin
  return forall t : tag_t do plane[p].tag[t].in_lane = 0 end;
end;

procedure fence(p : plane_t);
begin
  plane[p].fenced := true;
  plane[p].drained := false;

  -- generation advance, so that every beat still on the plane is dropped
  for t : tag_t do
    plane[p].tag[t].in_flight := false;
  end;

  if !FENCE_DRAIN_FIX then
    copy_pending(p);
  end;
end;

-- --------------------------------------------------------------------------
-- Descriptor intake
-- --------------------------------------------------------------------------

ruleset r : slot_t do
  rule "descriptor"
    slot[r].state = SLOT_FREE
  ==>
  begin
    slot[r].state := SLOT_ACTIVE;
    slot[r].counter := SUBS;
    slot[r].issued := 0;
    for s : sub_t do
      slot[r].sub_done[s] := false;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Splitter issue
-- --------------------------------------------------------------------------

ruleset r : slot_t; p : plane_t do
  rule "split"
    slot[r].state = SLOT_ACTIVE
  & slot[r].issued < SUBS
  & eligible(p)
  & !walker_has_work()
  ==>
  var e : entry_t;
  begin
    e.slot := r;
    e.sub := slot[r].issued;
    e.live := true;
    issue(p, e);
    slot[r].issued := slot[r].issued + 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Beat arrival, J0 filter and J1 count update
-- --------------------------------------------------------------------------

-- Beats of one tag differ only in their host address, so the order in
-- which they arrive is not kept.
ruleset p : plane_t; t : tag_t do
  rule "beat arrives"
    plane[p].tag[t].in_flight & !plane[p].down
  ==>
  begin
    alias tg : plane[p].tag[t] do
      assert !plane[p].fenced "current-generation beat on a fenced plane";
      assert tg.outstanding & !tg.pending "current-generation beat for a tag not in use";
      assert tg.remaining > 0 "beat beyond the count of its tag";
      assert entry_live(tg.entry) "beat for a read that is not live";
      tg.remaining := tg.remaining - 1;
      tg.in_lane := tg.in_lane + 1;
      if tg.remaining = 0 then
        tg.in_flight := false;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Host write and parent decrement
-- --------------------------------------------------------------------------

-- The lane is in order, so the final beat of a tag is the last of its
-- beats to be written. Beats of different tags may pass each other here.
ruleset p : plane_t; t : tag_t do
  rule "host write"
    plane[p].tag[t].in_lane > 0
  ==>
  var e : entry_t;
  var final : boolean;
  begin
    alias tg : plane[p].tag[t] do
      tg.in_lane := tg.in_lane - 1;
      e := tg.entry;
      final := tg.remaining = 0 & tg.in_lane = 0;
      if final then
        tg.outstanding := false;
        undefine tg.remaining;
        if !tg.pending then
          undefine tg.entry;
        end;
      end;
    end;

    alias s : slot[e.slot] do
      assert e.live & s.state = SLOT_ACTIVE
        "stale host write after completion";

      if final then
        assert s.counter > 0 "parent counter underflow";
        assert !s.sub_done[e.sub] "sub-request counted twice";
        s.sub_done[e.sub] := true;
        s.counter := s.counter - 1;
        if s.counter = 0 then
          s.state := SLOT_DONE;
        end;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Completion
-- --------------------------------------------------------------------------

ruleset r : slot_t do
  rule "completion"
    slot[r].state = SLOT_DONE
  ==>
  begin
    for s : sub_t do
      assert slot[r].sub_done[s] "completion before every write";
    end;
    slot[r].state := SLOT_FREE;
    undefine slot[r].counter;
    undefine slot[r].issued;
    undefine slot[r].sub_done;

    -- orphan every reference to the finished read
    for p : plane_t do
      for t : tag_t do
        if plane[p].tag[t].outstanding | plane[p].tag[t].pending then
          if plane[p].tag[t].entry.slot = r then
            plane[p].tag[t].entry.live := false;
          end;
        end;
      end;
    end;
    if walker.busy then
      if walker.entry.slot = r then
        walker.entry.live := false;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Plane loss, drain and return
-- --------------------------------------------------------------------------

ruleset p : plane_t do
  rule "plane down"
    !quiet & !plane[p].down
  ==>
  begin
    plane[p].down := true;
    if !plane[p].fenced then
      fence(p);
    end;
  end;

  rule "plane up"
    !quiet & plane[p].down
  ==>
  begin
    plane[p].down := false;
  end;

  rule "software clears enable"
    !quiet & in_service(p)
  ==>
  begin
    fence(p);
  end;

  rule "lane drained"
    plane[p].fenced & !plane[p].drained & lane_empty(p)
  ==>
  begin
    plane[p].drained := true;
    if FENCE_DRAIN_FIX then
      copy_pending(p);
    end;
  end;

  rule "software sets enable"
    !quiet & plane[p].fenced & plane[p].drained & !plane[p].down
  ==>
  begin
    plane[p].fenced := false;
  end;
end;

-- --------------------------------------------------------------------------
-- Walker
-- --------------------------------------------------------------------------

-- Walker that holds a saved entry until a plane can take it
ruleset p : plane_t; t : tag_t do
  rule "walker takes pending tag"
    !WALKER_ISSUE_FIX
  & !walker.busy & plane[p].drained & plane[p].tag[t].pending
  ==>
  begin
    assert plane[p].tag[t].outstanding
      "walker takes a tag that is no longer outstanding";
    walker.busy := true;
    walker.entry := plane[p].tag[t].entry;
    if PENDING_COUNT_FIX then
      release(p, t);
    else
      walker.from_plane := p;
      walker.from_tag := t;
    end;
  end;
end;

ruleset q : plane_t do
  rule "walker reissues"
    walker.busy & eligible(q)
  ==>
  begin
    assert entry_live(walker.entry) "reissue of a finished sub-request";
    issue(q, walker.entry);
    if !PENDING_COUNT_FIX then
      release(walker.from_plane, walker.from_tag);
    end;
    walker.busy := false;
    undefine walker.entry;
    undefine walker.from_plane;
    undefine walker.from_tag;
  end;
end;

-- Walker that frees the old tag and issues the copy in one step. The
-- plane of the old tag counts as having that tag free.
ruleset p : plane_t; t : tag_t; q : plane_t do
  rule "walker moves pending tag"
    WALKER_ISSUE_FIX
  & walker_can_move(p, t, q)
  ==>
  var e : entry_t;
  begin
    assert plane[p].tag[t].outstanding
      "walker takes a tag that is no longer outstanding";
    e := plane[p].tag[t].entry;
    assert entry_live(e) "reissue of a finished sub-request";
    release(p, t);
    issue(q, e);
  end;
end;

-- --------------------------------------------------------------------------
-- Environment freeze for the progress check
-- --------------------------------------------------------------------------

rule "environment stops"
  !quiet & exists p : plane_t do in_service(p) end
==>
begin
  quiet := true;
end;

-- --------------------------------------------------------------------------
-- Start state
-- --------------------------------------------------------------------------

startstate
begin
  undefine slot;
  for r : slot_t do
    slot[r].state := SLOT_FREE;
  end;

  undefine plane;
  for p : plane_t do
    plane[p].down := false;
    plane[p].fenced := false;
    plane[p].drained := true;
    for t : tag_t do
      plane[p].tag[t].outstanding := false;
      plane[p].tag[t].pending := false;
      plane[p].tag[t].in_lane := 0;
      plane[p].tag[t].in_flight := false;
    end;
  end;

  undefine walker;
  walker.busy := false;
  quiet := false;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

function open_subs(r : slot_t) : 0..SUBS;
var n : 0..SUBS;
begin
  n := 0;
  for s : sub_t do
    if !slot[r].sub_done[s] then n := n + 1; end;
  end;
  return n;
end;

function holders(r : slot_t; s : sub_t) : 0..PLANES*TAGS+1;
var n : 0..PLANES*TAGS+1;
begin
  n := 0;
  for p : plane_t do
    for t : tag_t do
      if plane[p].tag[t].outstanding
       & plane[p].tag[t].entry.live
       & plane[p].tag[t].entry.slot = r
       & plane[p].tag[t].entry.sub = s then
        n := n + 1;
      end;
    end;
  end;
  if PENDING_COUNT_FIX & walker.busy then
    if walker.entry.slot = r & walker.entry.sub = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "parent counter matches open sub-requests"
  forall r : slot_t do
    slot[r].state = SLOT_ACTIVE -> slot[r].counter = open_subs(r)
  end;

invariant "outstanding tag owned by a live sub-request"
  forall p : plane_t do forall t : tag_t do
    plane[p].tag[t].outstanding -> entry_live(plane[p].tag[t].entry)
  end end;

invariant "issued sub-request held exactly once"
  forall r : slot_t do forall s : sub_t do
    (slot[r].state = SLOT_ACTIVE & s < slot[r].issued & !slot[r].sub_done[s])
      -> holders(r, s) = 1
  end end;

cover "every plane fenced together"
  forall p : plane_t do plane[p].fenced end;

liveness "reads finish once a plane stays in service"
  !quiet
  | (forall r : slot_t do slot[r].state = SLOT_FREE end
     & !walker.busy
     & forall p : plane_t do forall t : tag_t do !plane[p].tag[t].pending end end);
