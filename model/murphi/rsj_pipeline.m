-- ==========================================================================
-- rsj_pipeline.m: cycle model of joiner, counter and walker
-- ==========================================================================

const
  SLOTS             : 1;
  PLANES            : 2;
  TAGS              : 2;
  SUBS              : 2;
  BEATS             : 2;
  READ_LIMIT        : 2;
  BEAT_LIMIT        : 4;
  SKID_DEPTH        : 2;

  -- Design options, all on in the design as adopted
  FENCE_DRAIN_FIX   : true;
  PENDING_COUNT_FIX : true;
  WALKER_ISSUE_FIX  : true;

type
  slot_t  : 0..SLOTS-1;
  plane_t : scalarset(PLANES);
  tag_t   : 0..TAGS-1;
  sub_t   : 0..SUBS-1;

  slot_state_t   : enum { SLOT_FREE, SLOT_ACTIVE, SLOT_PICKED };
  walker_state_t : enum { WALK_IDLE, WALK_SB_READ, WALK_PS_READ, WALK_ISSUE };

  -- Scoreboard entry. The live bit is not in the design. It is cleared
  -- when the owning read completes, to catch a later write through it.
  entry_t : record
    slot : slot_t;
    sub  : sub_t;
    live : boolean;
  end;

  -- J0 holds the port beat, J1 the scoreboard data, J2 and J3 the address
  j0_t : record
    valid : boolean;
    tag   : tag_t;
    fresh : boolean;
  end;

  j1_t : record
    valid : boolean;
    tag   : tag_t;
    entry : entry_t;
  end;

  write_t : record
    valid : boolean;
    tag   : tag_t;
    final : boolean;
    entry : entry_t;
  end;

  request_t : record
    valid : boolean;
    tag   : tag_t;
    fresh : boolean;
  end;

  tag_state_t : record
    outstanding : boolean;
    pending     : boolean;
    remaining   : 0..BEATS;
    entry       : entry_t;
    arriving    : 0..BEATS;
  end;

  plane_state_t : record
    down       : boolean;
    fenced     : boolean;
    copied     : boolean;
    tag        : array[tag_t] of tag_state_t;
    request    : array[0..TAGS-1] of request_t;
    j0         : j0_t;
    j1         : j1_t;
    j2         : write_t;
    j3         : write_t;
    skid       : array[0..SKID_DEPTH-1] of write_t;
    skid_busy  : boolean;
    c0         : record valid : boolean; slot : slot_t; end;
  end;

  slot_entry_t : record
    state    : slot_state_t;
    counter  : 0..SUBS;
    sub_done : array[sub_t] of boolean;
  end;

  s1_t : record
    valid      : boolean;
    walker     : boolean;
    entry      : entry_t;
  end;

  walker_t : record
    state : walker_state_t;
    plane : plane_t;
    tag   : tag_t;
    entry : entry_t;
  end;

var
  slot     : array[slot_t] of slot_entry_t;
  plane    : array[plane_t] of plane_state_t;
  splitter : record valid : boolean; slot : slot_t; sub : sub_t; end;
  s1       : s1_t;
  walker   : walker_t;
  c1       : record valid : boolean; slot : slot_t; end;
  c2       : record valid : boolean; slot : slot_t; end;
  c3       : record valid : boolean; slot : slot_t; end;
  quiet    : boolean;

-- --------------------------------------------------------------------------
-- Plane eligibility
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

function room(p : plane_t) : boolean;
var reads : 0..TAGS;
var beats : 0..TAGS*BEATS;
begin
  reads := 0;
  beats := 0;
  for t : tag_t do
    if counted(p, t) then
      reads := reads + 1;
      if plane[p].tag[t].outstanding then
        beats := beats + plane[p].tag[t].remaining;
      end;
    end;
  end;
  return !plane[p].fenced & reads < READ_LIMIT & beats + BEATS <= BEAT_LIMIT;
end;

function eligible(p : plane_t) : boolean;
begin
  return room(p) & exists t : tag_t do tag_free(p, t) end;
end;

-- The walker's own plane counts as having the old tag free.
function walker_eligible(p : plane_t) : boolean;
begin
  if WALKER_ISSUE_FIX & walker.state = WALK_ISSUE then
    if walker.plane = p then
      return room(p);
    end;
  end;
  return eligible(p);
end;

function entry_live(e : entry_t) : boolean;
begin
  return e.live & slot[e.slot].state = SLOT_ACTIVE & !slot[e.slot].sub_done[e.sub];
end;

function lane_empty(p : plane_t) : boolean;
begin
  return !plane[p].j1.valid & !plane[p].j2.valid & !plane[p].j3.valid
       & forall i : 0..SKID_DEPTH-1 do !plane[p].skid[i].valid end;
end;

procedure release(p : plane_t; t : tag_t);
begin
  plane[p].tag[t].outstanding := false;
  plane[p].tag[t].pending := false;
  undefine plane[p].tag[t].remaining;
  undefine plane[p].tag[t].entry;
end;

procedure push_request(p : plane_t; t : tag_t; fresh : boolean);
begin
  for i : 0..TAGS-1 do
    if !plane[p].request[i].valid then
      plane[p].request[i].valid := true;
      plane[p].request[i].tag := t;
      plane[p].request[i].fresh := fresh;
      return;
    end;
  end;
  error "plane request register overflow";
end;

procedure pop_request(p : plane_t);
begin
  for i : 0..TAGS-2 do
    plane[p].request[i] := plane[p].request[i + 1];
  end;
  undefine plane[p].request[TAGS-1];
  plane[p].request[TAGS-1].valid := false;
end;

-- --------------------------------------------------------------------------
-- One core_clk edge
-- --------------------------------------------------------------------------

procedure clock(arrive : boolean; beat_plane : plane_t; beat_tag : tag_t;
                choice : plane_t; hold : boolean; hold_plane : plane_t);
var fence_now   : array[plane_t] of boolean;
var stall       : array[plane_t] of boolean;
var walker_ps   : boolean;
var s1_plane_ok : boolean;
var t           : tag_t;
var queue       : array[0..SKID_DEPTH] of write_t;
var n           : 0..SKID_DEPTH+2;
var merged      : 0..PLANES;
var walker_next : walker_state_t;
begin
  -- registered conditions of this cycle
  for p : plane_t do
    fence_now[p] := plane[p].down & !plane[p].fenced;
    stall[p] := plane[p].skid_busy;
  end;
  walker_ps := walker.state = WALK_PS_READ;

  -- C0: counter file write, decrements merged per slot
  for r : slot_t do
    merged := 0;
    for p : plane_t do
      if plane[p].c0.valid then
        if plane[p].c0.slot = r then merged := merged + 1; end;
      end;
    end;
    if merged > 0 then
      assert slot[r].state = SLOT_ACTIVE "decrement of a slot not in use";
      assert slot[r].counter >= merged "parent counter underflow";
      slot[r].counter := slot[r].counter - merged;
    end;
  end;
  for p : plane_t do
    undefine plane[p].c0;
    plane[p].c0.valid := false;
  end;

  -- C3: completion handshake, the completion port is always ready
  if c3.valid then
    alias s : slot[c3.slot] do
      assert s.state = SLOT_PICKED "completion of a slot not picked";
      for u : sub_t do
        assert s.sub_done[u] "completion before every write";
      end;
      s.state := SLOT_FREE;
      undefine s.counter;
      undefine s.sub_done;
    end;
    for p : plane_t do
      for u : tag_t do
        if plane[p].tag[u].outstanding | plane[p].tag[u].pending then
          if plane[p].tag[u].entry.slot = c3.slot then
            plane[p].tag[u].entry.live := false;
          end;
        end;
      end;
      if plane[p].j1.valid then
        if plane[p].j1.entry.slot = c3.slot then plane[p].j1.entry.live := false; end;
      end;
      if plane[p].j2.valid then
        if plane[p].j2.entry.slot = c3.slot then plane[p].j2.entry.live := false; end;
      end;
      if plane[p].j3.valid then
        if plane[p].j3.entry.slot = c3.slot then plane[p].j3.entry.live := false; end;
      end;
      for i : 0..SKID_DEPTH-1 do
        if plane[p].skid[i].valid then
          if plane[p].skid[i].entry.slot = c3.slot then plane[p].skid[i].entry.live := false; end;
        end;
      end;
    end;
    if walker.state = WALK_PS_READ | walker.state = WALK_ISSUE then
      if walker.entry.slot = c3.slot then walker.entry.live := false; end;
    end;
    if s1.valid then
      if s1.entry.slot = c3.slot then s1.entry.live := false; end;
    end;
    undefine c3;
    c3.valid := false;
  end;

  -- C2 to C3, held while the walker has the parent store
  if c2.valid & !walker_ps then
    c3 := c2;
    undefine c2;
    c2.valid := false;
  end;

  -- C1 to C2, and C1 picks one done slot
  if c1.valid & !c2.valid then
    c2 := c1;
    undefine c1;
    c1.valid := false;
  end;
  if !c1.valid then
    for r : slot_t do
      if !c1.valid & slot[r].state = SLOT_ACTIVE then
        if slot[r].counter = 0 then
          c1.valid := true;
          c1.slot := r;
          slot[r].state := SLOT_PICKED;
        end;
      end;
    end;
  end;

  -- fence: generation advance, enable cleared
  for p : plane_t do
    if fence_now[p] then
      plane[p].fenced := true;
      plane[p].copied := false;
      plane[p].j0.fresh := false;
      for u : tag_t do
        plane[p].tag[u].arriving := 0;
      end;
      for i : 0..TAGS-1 do
        if plane[p].request[i].valid then
          plane[p].request[i].fresh := false;
        end;
      end;
      if FENCE_DRAIN_FIX then
        for i : 0..TAGS-1 do
          undefine plane[p].request[i];
          plane[p].request[i].valid := false;
        end;
      else
        for u : tag_t do
          if plane[p].tag[u].outstanding then
            plane[p].tag[u].pending := true;
          end;
        end;
      end;
    end;
  end;

  -- joiner lanes
  for p : plane_t do
    alias pl : plane[p] do

      -- J3 host write handshake
      if pl.j3.valid & !(hold & hold_plane = p) then
        alias w : pl.j3 do
          assert w.entry.live & slot[w.entry.slot].state = SLOT_ACTIVE
            "stale host write after completion";
          if w.final then
            assert !slot[w.entry.slot].sub_done[w.entry.sub] "sub-request counted twice";
            slot[w.entry.slot].sub_done[w.entry.sub] := true;
            pl.tag[w.tag].outstanding := false;
            undefine pl.tag[w.tag].remaining;
            if !pl.tag[w.tag].pending then
              undefine pl.tag[w.tag].entry;
            end;
            pl.c0.valid := true;
            pl.c0.slot := w.entry.slot;
          end;
        end;
        undefine pl.j3;
        pl.j3.valid := false;
      end;

      -- J3 and skid refill in order
      n := 0;
      undefine queue;
      if pl.j3.valid then queue[n] := pl.j3; n := n + 1; end;
      for i : 0..SKID_DEPTH-1 do
        if pl.skid[i].valid then queue[n] := pl.skid[i]; n := n + 1; end;
      end;
      if !stall[p] & pl.j2.valid then
        assert n <= SKID_DEPTH "host write skid overflow";
        queue[n] := pl.j2;
        n := n + 1;
      end;
      undefine pl.j3;
      pl.j3.valid := false;
      for i : 0..SKID_DEPTH-1 do
        undefine pl.skid[i];
        pl.skid[i].valid := false;
      end;
      if n > 0 then pl.j3 := queue[0]; end;
      for i : 1..SKID_DEPTH do
        if i < n then pl.skid[i - 1] := queue[i]; end;
      end;
      pl.skid_busy := n > 1;

      if !stall[p] then
        -- J1 count update and J2 address
        undefine pl.j2;
        pl.j2.valid := false;
        if pl.j1.valid then
          alias tg : pl.tag[pl.j1.tag] do
            assert tg.outstanding & tg.remaining > 0 "J1 update of a tag with no beats left";
            tg.remaining := tg.remaining - 1;
            pl.j2.valid := true;
            pl.j2.tag := pl.j1.tag;
            pl.j2.final := tg.remaining = 0;
            pl.j2.entry := pl.j1.entry;
          end;
        end;

        -- J0 filter and scoreboard read
        undefine pl.j1;
        pl.j1.valid := false;
        if pl.j0.valid then
          if !pl.fenced & pl.j0.fresh & pl.tag[pl.j0.tag].outstanding then
            assert !pl.tag[pl.j0.tag].pending "current-generation beat for a pending tag";
            pl.j1.valid := true;
            pl.j1.tag := pl.j0.tag;
            pl.j1.entry := pl.tag[pl.j0.tag].entry;
          end;
        end;

        -- port beat into J0
        undefine pl.j0;
        pl.j0.valid := false;
        if arrive & beat_plane = p then
          pl.j0.valid := true;
          pl.j0.tag := beat_tag;
          pl.j0.fresh := !fence_now[p];
          pl.tag[beat_tag].arriving := pl.tag[beat_tag].arriving - 1;
        end;
      end;

      -- S2 to the plane, one request a cycle while the plane is up
      if pl.request[0].valid & !pl.down then
        if pl.request[0].fresh then
          pl.tag[pl.request[0].tag].arriving := BEATS;
        end;
        pop_request(p);
      end;
    end;
  end;

  -- S1: plane choice, tag, scoreboard write
  if s1.valid then
    if s1.walker then
      s1_plane_ok := walker_eligible(choice);
    else
      s1_plane_ok := eligible(choice);
    end;
    if s1_plane_ok then
      if s1.walker & (WALKER_ISSUE_FIX | !PENDING_COUNT_FIX) then
        assert plane[walker.plane].tag[walker.tag].outstanding
          "walker takes a tag that is no longer outstanding";
        release(walker.plane, walker.tag);
      end;
      if s1.walker then
        assert entry_live(s1.entry) "reissue of a finished sub-request";
        undefine walker;
        walker.state := WALK_IDLE;
      end;
      t := 0;
      while !tag_free(choice, t) do t := t + 1; end;
      alias tg : plane[choice].tag[t] do
        assert tg.arriving = 0 "tag reused while its previous request is live";
        tg.outstanding := true;
        tg.pending := false;
        tg.remaining := BEATS;
        tg.entry := s1.entry;
      end;
      if !(FENCE_DRAIN_FIX & fence_now[choice]) then
        push_request(choice, t, !fence_now[choice]);
      end;
      undefine s1;
      s1.valid := false;
    elsif s1.walker & WALKER_ISSUE_FIX & !exists q : plane_t do walker_eligible(q) end then
      -- no plane can take the copy: the tag stays pending
      undefine walker;
      walker.state := WALK_IDLE;
      undefine s1;
      s1.valid := false;
    end;
  end;

  -- walker
  walker_next := walker.state;
  switch walker.state
  case WALK_SB_READ:
    walker.entry := plane[walker.plane].tag[walker.tag].entry;
    walker_next := WALK_PS_READ;
  case WALK_PS_READ:
    if PENDING_COUNT_FIX & !WALKER_ISSUE_FIX then
      assert plane[walker.plane].tag[walker.tag].outstanding
        "walker takes a tag that is no longer outstanding";
      release(walker.plane, walker.tag);
    end;
    walker_next := WALK_ISSUE;
  case WALK_ISSUE:
    if !s1.valid & exists q : plane_t do walker_eligible(q) end then
      s1.valid := true;
      s1.walker := true;
      s1.entry := walker.entry;
    end;
  else
  end;
  if walker.state != WALK_ISSUE | !s1.valid | !s1.walker then
    walker.state := walker_next;
  end;

  -- splitter into S1 when the walker leaves it free
  if !s1.valid & splitter.valid & exists q : plane_t do eligible(q) end then
    s1.valid := true;
    s1.walker := false;
    s1.entry.slot := splitter.slot;
    s1.entry.sub := splitter.sub;
    s1.entry.live := true;
    if splitter.sub = SUBS - 1 then
      undefine splitter;
      splitter.valid := false;
    else
      splitter.sub := splitter.sub + 1;
    end;
  end;

  -- copy into pending bits once S1 and the lane have drained
  for p : plane_t do
    if plane[p].fenced & !plane[p].copied & !fence_now[p] & lane_empty(p) then
      plane[p].copied := true;
      if FENCE_DRAIN_FIX then
        for u : tag_t do
          if plane[p].tag[u].outstanding then
            plane[p].tag[u].pending := true;
          end;
        end;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Clock rules
-- --------------------------------------------------------------------------

-- At most one host write port holds its ready low in a cycle.
ruleset choice : plane_t; hold : boolean; hold_plane : plane_t do
  rule "cycle"
    hold | hold_plane = choice
  ==>
  begin
    clock(false, choice, 0, choice, hold, hold_plane);
  end;

  ruleset p : plane_t; t : tag_t do
    rule "cycle with beat"
      (hold | hold_plane = choice)
    & plane[p].tag[t].arriving > 0 & !plane[p].down & !plane[p].skid_busy
    ==>
    begin
      clock(true, p, t, choice, hold, hold_plane);
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Environment between edges
-- --------------------------------------------------------------------------

ruleset r : slot_t do
  rule "descriptor"
    slot[r].state = SLOT_FREE & !splitter.valid
  ==>
  begin
    slot[r].state := SLOT_ACTIVE;
    slot[r].counter := SUBS;
    for u : sub_t do slot[r].sub_done[u] := false; end;
    splitter.valid := true;
    splitter.slot := r;
    splitter.sub := 0;
  end;
end;

ruleset p : plane_t do
  rule "plane down"
    !quiet & !plane[p].down
  ==>
  begin
    plane[p].down := true;
  end;

  rule "plane up"
    !quiet & plane[p].down & plane[p].fenced
  ==>
  begin
    plane[p].down := false;
  end;

  rule "software sets enable"
    !quiet & plane[p].fenced & plane[p].copied & !plane[p].down
  ==>
  begin
    plane[p].fenced := false;
  end;
end;

ruleset p : plane_t; t : tag_t do
  rule "walker chooses pending tag"
    walker.state = WALK_IDLE & plane[p].copied & plane[p].tag[t].pending
  & !plane[p].j0.valid
  ==>
  begin
    walker.state := WALK_SB_READ;
    walker.plane := p;
    walker.tag := t;
  end;
end;

rule "environment stops"
  !quiet & exists p : plane_t do !plane[p].fenced & !plane[p].down end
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
  for r : slot_t do slot[r].state := SLOT_FREE; end;

  undefine plane;
  for p : plane_t do
    plane[p].down := false;
    plane[p].fenced := false;
    plane[p].copied := true;
    plane[p].skid_busy := false;
    plane[p].j0.valid := false;
    plane[p].j1.valid := false;
    plane[p].j2.valid := false;
    plane[p].j3.valid := false;
    plane[p].c0.valid := false;
    for i : 0..SKID_DEPTH-1 do plane[p].skid[i].valid := false; end;
    for i : 0..TAGS-1 do plane[p].request[i].valid := false; end;
    for t : tag_t do
      plane[p].tag[t].outstanding := false;
      plane[p].tag[t].pending := false;
      plane[p].tag[t].arriving := 0;
    end;
  end;

  undefine splitter;
  splitter.valid := false;
  undefine s1;
  s1.valid := false;
  undefine walker;
  walker.state := WALK_IDLE;
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  quiet := false;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

function open_subs(r : slot_t) : 0..SUBS;
var n : 0..SUBS;
begin
  n := 0;
  for u : sub_t do
    if !slot[r].sub_done[u] then n := n + 1; end;
  end;
  return n;
end;

function decrements_in_flight(r : slot_t) : 0..PLANES;
var n : 0..PLANES;
begin
  n := 0;
  for p : plane_t do
    if plane[p].c0.valid then
      if plane[p].c0.slot = r then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "parent counter matches open sub-requests"
  forall r : slot_t do
    slot[r].state = SLOT_ACTIVE
      -> slot[r].counter = open_subs(r) + decrements_in_flight(r)
  end;

invariant "outstanding tag owned by a live sub-request"
  forall p : plane_t do forall t : tag_t do
    (plane[p].tag[t].outstanding & plane[p].tag[t].remaining > 0)
      -> entry_live(plane[p].tag[t].entry)
  end end;

cover "every plane fenced together"
  forall p : plane_t do plane[p].fenced end;

liveness "reads finish once a plane stays in service"
  !quiet
  | (forall r : slot_t do slot[r].state = SLOT_FREE end
     & walker.state = WALK_IDLE
     & forall p : plane_t do forall t : tag_t do !plane[p].tag[t].pending end end);
