-- occupancy-bank frame, guard schedule and plane sets, one rule per core cycle

const
  PLANES: 3;
  DESTINATIONS: 2;
  MAX_OCC: 2;
  GUARD: 12;            -- 4 * PLANES, the smallest guard that holds the reserved slots
  EDGES_TO_PICK: 4;
  WINDOW_SPACING: 2;    -- window j opens at cycle G + 2j or later

type
  plane_t: 0..PLANES-1;
  dest_t: 0..DESTINATIONS-1;
  phase_t: 0..3;
  guard_cycle_t: 0..GUARD-1;
  window_t: 0..PLANES;
  slot_cycle_t: 0..WINDOW_SPACING * (PLANES - 1);
  occ_t: 0..MAX_OCC;
  edges_t: 0..EDGES_TO_PICK;

  -- one class; arrivals as a flag because FRAME.decay_shift is 0
  set_t: record
    occ: occ_t;
    arr: boolean;
  end;

  src_t: enum { SRC_NONE, SRC_FETCH, SRC_HANDOVER, SRC_KEEP };
  rel_t: enum { REL_NONE, REL_WRITEBACK, REL_HANDOVER, REL_KEEP };
  next_t: enum { NEXT_IDLE, NEXT_COLLECT, NEXT_WAIT_BUS, NEXT_LOADED, NEXT_KEEP };
  step_t: enum { IN_GUARD, IN_SLOT, GRANT_DUE };

  plane_state_t: record
    cur_valid: boolean;
    cur_dest: dest_t;
    cur: set_t;
    next_state: next_t;
    next_dest: dest_t;
    next: set_t;
    src: src_t;
    rel: rel_t;
    granted: boolean;
    grant_dest: dest_t;
  end;

  descriptor_t: record
    valid: boolean;
    dest: dest_t;
    edges: edges_t;       -- clk_div2 edges since acceptance
  end;

  update_t: record
    valid: boolean;
    dest: dest_t;
    edges: edges_t;
    to_bank: boolean;
    claimant: plane_t;
  end;

  visit_t: record
    valid: boolean;
    dest: dest_t;
    to_bank: boolean;
    claimant: plane_t;
  end;

var
  phase: phase_t;
  step: step_t;
  guard_cycle: guard_cycle_t;
  window: window_t;
  slot_cycle: slot_cycle_t;   -- cycles since G, held at its top value
  plane: array[plane_t] of plane_state_t;
  bank: array[dest_t] of set_t;
  intake: descriptor_t;
  ready_low: boolean;
  upd: update_t;
  load_valid: boolean;
  load_plane: plane_t;
  read_words: set_t;
  visit: visit_t;
  visit_dest: dest_t;

  -- reference counts, updated at lookup and pick
  ref: array[dest_t] of set_t;

function owner_of(d: dest_t): plane_t;
begin
  for q: plane_t do
    if plane[q].granted & plane[q].grant_dest = d then return q; endif;
  endfor;
  error "no owner for a granted destination";
  return 0;
end;

function granted_somewhere(d: dest_t): boolean;
begin
  for q: plane_t do
    if plane[q].granted & plane[q].grant_dest = d then return true; endif;
  endfor;
  return false;
end;

function holds_current(q: plane_t; d: dest_t): boolean;
begin
  return plane[q].cur_valid & plane[q].cur_dest = d;
end;

function holds_next(q: plane_t; d: dest_t): boolean;
begin
  return plane[q].next_state = NEXT_LOADED & plane[q].next_dest = d;
end;

function collects(q: plane_t; d: dest_t): boolean;
begin
  return plane[q].next_state = NEXT_COLLECT & plane[q].next_dest = d;
end;

function claims(q: plane_t; d: dest_t): boolean;
begin
  return holds_current(q, d) | holds_next(q, d) | collects(q, d);
end;

function held(d: dest_t): boolean;
begin
  for q: plane_t do
    if holds_current(q, d) | holds_next(q, d) then return true; endif;
  endfor;
  return false;
end;

function collected(d: dest_t): boolean;
begin
  for q: plane_t do
    if collects(q, d) then return true; endif;
  endfor;
  return false;
end;

function claim_count(d: dest_t): 0..PLANES;
var n: 0..PLANES;
begin
  n := 0;
  for q: plane_t do
    if claims(q, d) then n := n + 1; endif;
  endfor;
  return n;
end;

function claimant(d: dest_t): plane_t;
begin
  for q: plane_t do
    if claims(q, d) then return q; endif;
  endfor;
  error "no claimant";
  return 0;
end;

function inc_occ(n: occ_t): occ_t;
begin
  assert n < MAX_OCC "occupancy bound of the model exceeded";
  return n + 1;
end;

-- reserved slot index of a guard cycle at a given phase, PLANES if none
function reserved_index(cycle: guard_cycle_t; p: phase_t): 0..PLANES;
var first: 0..3;
begin
  first := (p + 4 - cycle % 4) % 4;
  -- first: phase of guard cycle 0; the k-th cycle of phase p is at its offset plus 4k
  if (cycle - ((p + 4 - first) % 4)) / 4 < PLANES then
    return (cycle - ((p + 4 - first) % 4)) / 4;
  else
    return PLANES;
  endif;
end;

-- set of plane q that carries destination d, for claimed updates and visits
procedure add_update(q: plane_t; d: dest_t);
begin
  if holds_current(q, d) then
    plane[q].cur.occ := inc_occ(plane[q].cur.occ);
    plane[q].cur.arr := true;
  elsif holds_next(q, d) | collects(q, d) then
    plane[q].next.occ := inc_occ(plane[q].next.occ);
    plane[q].next.arr := true;
  else
    error "claimed update reached a plane that no longer has the destination";
  endif;
end;

function occ_of(d: dest_t): occ_t;
begin
  for q: plane_t do
    if holds_current(q, d) then return plane[q].cur.occ; endif;
    if holds_next(q, d) then return plane[q].next.occ; endif;
    if collects(q, d) then return bank[d].occ + plane[q].next.occ; endif;
  endfor;
  return bank[d].occ;
end;

function arr_of(d: dest_t): boolean;
begin
  for q: plane_t do
    if holds_current(q, d) then return plane[q].cur.arr; endif;
    if holds_next(q, d) then return plane[q].next.arr; endif;
    if collects(q, d) then return bank[d].arr | plane[q].next.arr; endif;
  endfor;
  return bank[d].arr;
end;

-- the first guard cycle may fall at any phase, because the slot before it may
-- end at any phase
ruleset start: phase_t do
startstate
begin
  phase := start;
  step := GRANT_DUE;
  undefine guard_cycle;
  window := PLANES;
  undefine slot_cycle;
  for q: plane_t do
    plane[q].cur_valid := false;
    undefine plane[q].cur_dest;
    undefine plane[q].cur;
    plane[q].next_state := NEXT_IDLE;
    undefine plane[q].next_dest;
    undefine plane[q].next;
    plane[q].src := SRC_NONE;
    plane[q].rel := REL_NONE;
    plane[q].granted := false;
    undefine plane[q].grant_dest;
  endfor;
  for d: dest_t do
    bank[d].occ := 0; bank[d].arr := false;
    ref[d].occ := 0; ref[d].arr := false;
  endfor;
  intake.valid := false; undefine intake.dest; undefine intake.edges;
  ready_low := false;
  upd.valid := false; undefine upd.dest; undefine upd.edges; undefine upd.to_bank; undefine upd.claimant;
  load_valid := false; undefine load_plane; undefine read_words;
  visit.valid := false; undefine visit.dest; undefine visit.to_bank; undefine visit.claimant;
  visit_dest := 0;
end;
endruleset;

-- slot grant: staged entry, own_src and own_rel, presented at the first guard cycle
ruleset g0: 0..DESTINATIONS; g1: 0..DESTINATIONS; g2: 0..DESTINATIONS do
rule "slot grant"
  step = GRANT_DUE
==>
var grant: array[plane_t] of 0..DESTINATIONS;
    o: plane_t;
begin
  grant[0] := g0; grant[1] := g1; grant[2] := g2;
  for q: plane_t do
    if grant[q] = DESTINATIONS then
      plane[q].granted := false; undefine plane[q].grant_dest;
    else
      plane[q].granted := true; plane[q].grant_dest := grant[q];
    endif;
    plane[q].src := SRC_NONE;
    plane[q].rel := REL_NONE;
    assert plane[q].next_state = NEXT_IDLE "next set busy at a slot grant";
  endfor;

  for q: plane_t do
    if plane[q].cur_valid then
      if granted_somewhere(plane[q].cur_dest) then
        o := owner_of(plane[q].cur_dest);
        if o = q then
          plane[q].rel := REL_KEEP; plane[q].src := SRC_KEEP;
        else
          plane[q].rel := REL_HANDOVER; plane[o].src := SRC_HANDOVER;
        endif;
      else
        plane[q].rel := REL_WRITEBACK;
      endif;
    endif;
  endfor;

  for d: dest_t do
    if granted_somewhere(d) & !held(d) then
      plane[owner_of(d)].src := SRC_FETCH;
    endif;
  endfor;

  for q: plane_t do
    switch plane[q].src
    case SRC_FETCH:
      plane[q].next_state := NEXT_COLLECT;
      plane[q].next_dest := plane[q].grant_dest;
      plane[q].next.occ := 0; plane[q].next.arr := false;
    case SRC_HANDOVER:
      plane[q].next_state := NEXT_WAIT_BUS;
      plane[q].next_dest := plane[q].grant_dest;
    case SRC_KEEP:
      plane[q].next_state := NEXT_KEEP;
      plane[q].next_dest := plane[q].grant_dest;
    else
    endswitch;
  endfor;
  step := IN_GUARD;
  guard_cycle := 0;
end;
endruleset;

-- one core cycle; accept: destination of a descriptor accepted at this cycle's
-- clk_div2 edge (DESTINATIONS for none), request: est_req, pick: a pick window
-- opens, last: the next cycle is the first guard cycle
ruleset accept: 0..DESTINATIONS; request: boolean; pick: boolean; last: boolean do
rule "core cycle"
  step != GRANT_DUE
  & (accept = DESTINATIONS | ((phase = 0 | phase = 2) & !ready_low & ref[accept].occ + 1 < MAX_OCC
                               & !(intake.valid & intake.dest = accept)
                               & !(upd.valid & upd.dest = accept)))
  & (step = IN_SLOT | (!pick & !last))
  & (!pick | (window < PLANES & slot_cycle >= WINDOW_SPACING * window))
  & (!last | (window = PLANES | (pick & window = PLANES - 1)))
==>
var rsv: 0..PLANES;
    rsv_next: boolean;
    q, o, j: plane_t;
    d: dest_t;
    bank_written: boolean;
    release: array[plane_t] of boolean;
begin
  bank_written := false;
  for r: plane_t do release[r] := false; endfor;
  if step = IN_GUARD then rsv := reserved_index(guard_cycle, phase); else rsv := PLANES; endif;

  -- clk_div2 edge: acceptance
  if phase = 0 | phase = 2 then
    if intake.valid & intake.edges < EDGES_TO_PICK then intake.edges := intake.edges + 1; endif;
    if upd.valid & upd.edges < EDGES_TO_PICK then upd.edges := upd.edges + 1; endif;
    if ready_low then
      ready_low := false;
    elsif accept != DESTINATIONS then
      assert !intake.valid | intake.edges >= 1 "intake overrun";
    endif;
  endif;

  switch phase
  case 0:
    -- lookup of the descriptor taken before this edge
    if intake.valid & intake.edges >= 1 then
      assert !upd.valid "update still in flight at the next lookup";
      d := intake.dest;
      upd.valid := true; upd.dest := d; upd.edges := intake.edges;
      assert claim_count(d) <= 1 "update claimed by two planes";
      if claim_count(d) = 1 then
        upd.to_bank := false; upd.claimant := claimant(d);
      else
        upd.to_bank := true; undefine upd.claimant;
      endif;
      ref[d].occ := inc_occ(ref[d].occ);
      ref[d].arr := true;
      intake.valid := false; undefine intake.dest; undefine intake.edges;
    endif;

  case 1:
    -- enqueue write or claimed update
    if upd.valid then
      d := upd.dest;
      if upd.to_bank then
        -- a destination may already collect here: an update looked up at the
        -- phase 0 just before a guard that starts at phase 1 is written at
        -- guard cycle 0, which is harmless because the fetch read comes later
        assert !held(d) "bank written for a held destination";
        bank[d].occ := inc_occ(bank[d].occ);
        bank[d].arr := true;
        bank_written := true;
      else
        add_update(upd.claimant, d);
      endif;
      upd.valid := false; undefine upd.dest; undefine upd.edges; undefine upd.to_bank; undefine upd.claimant;
    endif;

  case 2:
    assert !upd.valid "update not applied by phase 2";
    rsv_next := (step = IN_GUARD & guard_cycle < GUARD - 1 & reserved_index(guard_cycle + 1, 3) < PLANES)
                | (step = IN_SLOT & last);
    if rsv < PLANES then
      -- fetch slot of plane rsv
      if plane[rsv].src = SRC_FETCH then
        assert collects(rsv, plane[rsv].next_dest) "fetch by a plane that does not collect";
        d := plane[rsv].next_dest;
        assert owner_of(d) = rsv "fetch by a plane that does not own the destination";
        assert !held(d) "fetch of a held destination";
        read_words := bank[d];
        load_valid := true; load_plane := rsv;
      endif;
    elsif request & !rsv_next then
      -- estimator visit reads the counts as they stand now
      d := visit_dest;
      assert claim_count(d) <= 1 "visit claimed by two planes";
      visit.valid := true; visit.dest := d;
      if claim_count(d) = 1 then
        q := claimant(d);
        assert !collects(q, d) "visit claimed by a plane that only has increments";
        visit.to_bank := false; visit.claimant := q;
        if holds_current(q, d) then
          assert plane[q].cur.arr = ref[d].arr "visit read wrong arrivals";
        else
          assert plane[q].next.arr = ref[d].arr "visit read wrong arrivals";
        endif;
      else
        visit.to_bank := true; undefine visit.claimant;
        assert bank[d].arr = ref[d].arr "visit read wrong arrivals";
      endif;
      ref[d].arr := false;
    endif;

  case 3:
    -- load of the fetch read one cycle earlier, with the increments
    if load_valid then
      q := load_plane;
      assert plane[q].next_state = NEXT_COLLECT "load of a plane that does not expect it";
      d := plane[q].next_dest;
      cover "load in the slot switch cycle" step = IN_GUARD & guard_cycle = GUARD - 1;
      cover "load after the slot switch" step = IN_SLOT;
      cover "increments carried across the slot switch" step = IN_SLOT & plane[q].next.occ > 0;
      plane[q].next.occ := read_words.occ + plane[q].next.occ;
      plane[q].next.arr := read_words.arr | plane[q].next.arr;
      plane[q].next_state := NEXT_LOADED;
      if step = IN_SLOT then
        -- a load after the slot switch goes straight to the current set
        assert !plane[q].cur_valid "late load meets a current set";
        plane[q].cur := plane[q].next;
        plane[q].cur_dest := d;
        plane[q].cur_valid := true;
        plane[q].next_state := NEXT_IDLE;
        undefine plane[q].next_dest;
        undefine plane[q].next;
      endif;
      undefine bank[d];
      load_valid := false; undefine load_plane; undefine read_words;
    endif;

    -- write-back slot of plane rsv
    if rsv < PLANES then
      q := rsv;
      if plane[q].rel = REL_WRITEBACK then
        assert plane[q].cur_valid "write-back by a plane that holds nothing";
        d := plane[q].cur_dest;
        assert !granted_somewhere(d) "write-back of a destination granted again";
        for r: plane_t do
          assert r = q | !claims(r, d) "write-back of a destination another plane holds";
        endfor;
        bank[d] := plane[q].cur;
        bank_written := true;
        release[q] := true;
      elsif plane[q].rel = REL_HANDOVER then
        assert plane[q].cur_valid "handover by a plane that holds nothing";
        d := plane[q].cur_dest;
        o := owner_of(d);
        assert plane[o].next_state = NEXT_WAIT_BUS & plane[o].next_dest = d
          "handover to a plane that does not expect it";
        plane[o].next := plane[q].cur;
        plane[o].next_state := NEXT_LOADED;
        release[q] := true;
      endif;
    endif;

    -- visit write
    if visit.valid then
      d := visit.dest;
      if visit.to_bank then
        assert !bank_written "visit write collides with a write-back";
        assert !held(d) & !collected(d) "visit wrote the bank of a held destination";
        bank[d].arr := false;
      else
        q := visit.claimant;
        if holds_current(q, d) & !release[q] then
          plane[q].cur.arr := false;
        elsif holds_next(q, d) then
          plane[q].next.arr := false;
        else
          error "claimed visit reached a plane that no longer has the destination";
        endif;
      endif;
      visit.valid := false; undefine visit.dest; undefine visit.to_bank; undefine visit.claimant;
      visit_dest := (visit_dest + 1) % DESTINATIONS;
    endif;
  endswitch;

  -- pick window: the server updates its current set in the first cycle
  if pick then
    j := window;
    if plane[j].granted then
      d := plane[j].grant_dest;
      o := owner_of(d);
      assert holds_current(o, d) "pick served by a plane that does not hold the destination";
      assert !(intake.valid & intake.dest = d & intake.edges >= EDGES_TO_PICK)
        "pick misses a descriptor accepted four clk_div2 edges ago";
      assert !(upd.valid & upd.dest = d & upd.edges >= EDGES_TO_PICK)
        "pick misses a descriptor accepted four clk_div2 edges ago";
      -- an update between lookup and write need not be seen yet
      assert (plane[o].cur.occ > 0) = (ref[d].occ > (upd.valid & upd.dest = d ? 1 : 0))
        "pick disagrees with the reference";
      if plane[o].cur.occ > 0 then
        plane[o].cur.occ := plane[o].cur.occ - 1;
        ref[d].occ := ref[d].occ - 1;
      endif;
    endif;
    window := window + 1;
    if window = PLANES then
      for r: plane_t do plane[r].granted := false; undefine plane[r].grant_dest; endfor;
    endif;
  endif;
  if step = IN_SLOT then
    if window = PLANES then
      undefine slot_cycle;
    elsif slot_cycle < WINDOW_SPACING * (PLANES - 1) then
      slot_cycle := slot_cycle + 1;
    endif;
  endif;

  -- release at the end of the write-back slot
  for r: plane_t do
    if release[r] then
      plane[r].cur_valid := false; undefine plane[r].cur_dest; undefine plane[r].cur;
    endif;
  endfor;

  -- acceptance takes effect at this edge; the intake is read at a later phase 0
  if accept != DESTINATIONS then
    intake.valid := true; intake.dest := accept; intake.edges := 0;
    ready_low := true;
  endif;

  -- slot switch at the last guard cycle
  if step = IN_GUARD & guard_cycle = GUARD - 1 then
    for r: plane_t do
      switch plane[r].next_state
      case NEXT_LOADED:
        assert !plane[r].cur_valid "current set not released at the slot switch";
        plane[r].cur := plane[r].next;
        plane[r].cur_dest := plane[r].next_dest;
        plane[r].cur_valid := true;
      case NEXT_KEEP:
        assert plane[r].cur_valid & plane[r].cur_dest = plane[r].next_dest "kept set missing at the slot switch";
      case NEXT_IDLE:
        assert !plane[r].cur_valid "current set not released at the slot switch";
      case NEXT_COLLECT:
        -- a guard of 4 * PLANES that starts on phase 3 puts the last fetch
        -- read in this cycle, so the set keeps collecting until its load
        assert !plane[r].cur_valid "current set not released at the slot switch";
        assert load_valid & load_plane = r "slot switch before the plane's fetch read";
      else
        error "slot switch before the plane's handover completed";
      endswitch;
      if plane[r].next_state != NEXT_COLLECT then
        plane[r].next_state := NEXT_IDLE;
        undefine plane[r].next_dest;
        undefine plane[r].next;
      endif;
      plane[r].src := SRC_NONE;
      plane[r].rel := REL_NONE;
    endfor;
    step := IN_SLOT;
    undefine guard_cycle;
    window := 0;
    slot_cycle := 0;
  elsif step = IN_GUARD then
    guard_cycle := guard_cycle + 1;
  elsif last then
    step := GRANT_DUE;
  endif;
  phase := (phase + 1) % 4;
end;
endruleset;

invariant "one live set per destination"
  forall d: dest_t do claim_count(d) <= 1 endforall;

-- the reference counts an update at its lookup and a visit at its read
invariant "counts conserved"
  forall d: dest_t do
    occ_of(d) + (upd.valid & upd.dest = d ? 1 : 0) = ref[d].occ
    & ((visit.valid & visit.dest = d) | (arr_of(d) | (upd.valid & upd.dest = d)) = ref[d].arr)
  endforall;
