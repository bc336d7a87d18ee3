-- VOQ ownership protocol, at the level of whole guard steps and picks

const
  PLANES: 3;
  DESTINATIONS: 2;
  CLASSES: 2;
  POSITIONS: 2;
  MAX_OCC: 2;
  MAX_ARR: 1;
  QUANTUM: 1;

type
  plane_t: 0..PLANES-1;
  dest_t: 0..DESTINATIONS-1;
  class_t: 0..CLASSES-1;
  window_t: 0..POSITIONS*PLANES;
  occ_t: 0..MAX_OCC;
  arr_t: 0..MAX_ARR;
  def_t: 0..QUANTUM;

  word_t: record
    occ: occ_t;
    arr: arr_t;
    def: def_t;
  end;
  set_t: array[class_t] of word_t;

  src_t: enum { SRC_NONE, SRC_FETCH, SRC_HANDOVER, SRC_KEEP };
  rel_t: enum { REL_NONE, REL_WRITEBACK, REL_HANDOVER, REL_KEEP };
  next_t: enum { NEXT_IDLE, NEXT_COLLECT, NEXT_WAIT_BUS, NEXT_LOADED, NEXT_KEEP };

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
    stopped: boolean;
    wb_pending: boolean;
    fetch_pending: boolean;
  end;

  step_t: enum { IN_GUARD, IN_SLOT };

var
  plane: array[plane_t] of plane_state_t;
  bank: array[dest_t] of set_t;
  step: step_t;
  window: window_t;
  visit_dest: dest_t;
  last_window: array[dest_t] of window_t;

  -- reference counts, updated in the order the protocol defines
  ref: array[dest_t] of set_t;

function saturate_add(a: arr_t; b: arr_t): arr_t;
begin
  if a + b > MAX_ARR then return MAX_ARR; else return a + b; endif;
end;

-- FRAME.decay_shift is 0: a visit clears the arrivals
function decay(a: arr_t): arr_t;
begin
  return 0;
end;

procedure drr_pick(var s: set_t; var found: boolean; var picked: class_t);
begin
  found := false;
  for c: class_t do
    if !found & s[c].occ > 0 & s[c].def > 0 then
      found := true; picked := c;
    endif;
  endfor;
  if !found then
    for c: class_t do
      if s[c].occ > 0 then
        s[c].def := QUANTUM;
        if !found then found := true; picked := c; endif;
      endif;
    endfor;
  endif;
  if found then
    s[picked].occ := s[picked].occ - 1;
    s[picked].def := s[picked].def - 1;
    if s[picked].occ = 0 then s[picked].def := 0; endif;
  endif;
end;

procedure clear_set(var s: set_t);
begin
  for c: class_t do
    s[c].occ := 0; s[c].arr := 0; s[c].def := 0;
  endfor;
end;

-- lowest plane granted d in the staged entry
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

function dest_cells(d: dest_t): 0..MAX_OCC*CLASSES;
var n: 0..MAX_OCC*CLASSES;
begin
  n := 0;
  for c: class_t do n := n + ref[d][c].occ; endfor;
  return n;
end;

procedure add_cell(var w: word_t);
begin
  w.occ := w.occ + 1;
  w.arr := saturate_add(w.arr, 1);
end;

startstate
begin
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
    plane[q].stopped := false;
    plane[q].wb_pending := false;
    plane[q].fetch_pending := false;
  endfor;
  for d: dest_t do
    clear_set(bank[d]);
    clear_set(ref[d]);
    undefine last_window[d];
  endfor;
  step := IN_SLOT;
  window := POSITIONS*PLANES;
  visit_dest := 0;
end;

-- slot grant: the table entry of the next slot, taken at the first guard cycle
-- (DESTINATIONS in a grant position means an empty slot for that plane)
ruleset g0: 0..DESTINATIONS; g1: 0..DESTINATIONS; g2: 0..DESTINATIONS do
rule "slot grant"
  step = IN_SLOT & window = POSITIONS*PLANES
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
    plane[q].stopped := false;
    assert plane[q].next_state = NEXT_IDLE "next set busy at a slot grant";
  endfor;

  -- sets held now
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

  -- destinations held by nobody are fetched by their owner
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
      clear_set(plane[q].next);
    case SRC_HANDOVER:
      plane[q].next_state := NEXT_WAIT_BUS;
      plane[q].next_dest := plane[q].grant_dest;
    case SRC_KEEP:
      plane[q].next_state := NEXT_KEEP;
      plane[q].next_dest := plane[q].grant_dest;
    else
    endswitch;
    plane[q].wb_pending := plane[q].rel = REL_WRITEBACK | plane[q].rel = REL_HANDOVER;
    plane[q].fetch_pending := plane[q].src = SRC_FETCH;
  endfor;
  step := IN_GUARD;
end;
endruleset;

-- write-back or handover in the plane's write-back slot
ruleset q: plane_t do
rule "write-back"
  step = IN_GUARD & plane[q].wb_pending & plane[q].rel = REL_WRITEBACK
==>
var d: dest_t;
begin
  assert plane[q].cur_valid "write-back by a plane that holds nothing";
  d := plane[q].cur_dest;
  assert !granted_somewhere(d) "write-back of a destination granted again";
  for r: plane_t do
    assert r = q | !claims(r, d) "write-back of a destination another plane holds";
  endfor;
  bank[d] := plane[q].cur;
  plane[q].cur_valid := false;
  undefine plane[q].cur_dest;
  undefine plane[q].cur;
  plane[q].wb_pending := false;
end;

rule "handover"
  step = IN_GUARD & plane[q].wb_pending & plane[q].rel = REL_HANDOVER
==>
var d: dest_t;
    o: plane_t;
begin
  assert plane[q].cur_valid "handover by a plane that holds nothing";
  d := plane[q].cur_dest;
  o := owner_of(d);
  assert plane[o].next_state = NEXT_WAIT_BUS & plane[o].next_dest = d
    "handover to a plane that does not expect it";
  plane[o].next := plane[q].cur;
  plane[o].next_state := NEXT_LOADED;
  plane[q].cur_valid := false;
  undefine plane[q].cur_dest;
  undefine plane[q].cur;
  plane[q].wb_pending := false;
end;

-- fetch read in the fetch slot, loaded with the increments one cycle later
rule "fetch"
  step = IN_GUARD & plane[q].fetch_pending
==>
var d: dest_t;
begin
  assert plane[q].next_state = NEXT_COLLECT "fetch by a plane that does not collect";
  d := plane[q].next_dest;
  assert owner_of(d) = q "fetch by a plane that does not own the destination";
  assert !held(d) "fetch of a held destination";
  for c: class_t do
    plane[q].next[c].occ := bank[d][c].occ + plane[q].next[c].occ;
    plane[q].next[c].arr := saturate_add(bank[d][c].arr, plane[q].next[c].arr);
    plane[q].next[c].def := bank[d][c].def;
  endfor;
  -- the bank word is stale while held; any read of it is an error
  undefine bank[d];
  plane[q].next_state := NEXT_LOADED;
  plane[q].fetch_pending := false;
end;
endruleset;

-- end of the guard: next sets become current
rule "slot switch"
  step = IN_GUARD & forall q: plane_t do !plane[q].wb_pending & !plane[q].fetch_pending endforall
==>
begin
  for q: plane_t do
    switch plane[q].next_state
    case NEXT_LOADED:
      assert !plane[q].cur_valid "current set not released at the slot switch";
      plane[q].cur := plane[q].next;
      plane[q].cur_dest := plane[q].next_dest;
      plane[q].cur_valid := true;
    case NEXT_KEEP:
      assert plane[q].cur_valid & plane[q].cur_dest = plane[q].next_dest
        "kept set missing at the slot switch";
    case NEXT_IDLE:
      assert !plane[q].cur_valid "current set not released at the slot switch";
    else
      error "guard ended with a fetch or handover outstanding";
    endswitch;
    plane[q].next_state := NEXT_IDLE;
    undefine plane[q].next_dest;
    undefine plane[q].next;
    plane[q].src := SRC_NONE;
    plane[q].rel := REL_NONE;
  endfor;
  step := IN_SLOT;
  window := 0;
end;

-- pick windows in order of position, then plane
rule "pick"
  step = IN_SLOT & window < POSITIONS*PLANES
==>
var j, o: plane_t;
    k: 0..POSITIONS-1;
    d: dest_t;
    found, ref_found: boolean;
    picked, ref_picked: class_t;
begin
  k := window / PLANES;
  j := window % PLANES;
  if plane[j].granted & !plane[j].stopped then
    d := plane[j].grant_dest;
    o := owner_of(d);
    assert isundefined(last_window[d]) | last_window[d] < k * PLANES + j
      "picks of one destination out of window order";
    last_window[d] := k * PLANES + j;
    assert holds_current(o, d) "pick served by a plane that does not hold the destination";
    drr_pick(plane[o].cur, found, picked);
    drr_pick(ref[d], ref_found, ref_picked);
    assert found = ref_found "pick found a cell the reference did not, or missed one";
    if found then
      assert picked = ref_picked "pick out of window order";
    else
      plane[j].stopped := true;
    endif;
  else
    plane[j].stopped := true;
  endif;
  window := window + 1;
  if window = POSITIONS*PLANES then
    for q: plane_t do
      plane[q].granted := false;
      undefine plane[q].grant_dest;
      plane[q].stopped := false;
    endfor;
    for d: dest_t do undefine last_window[d]; endfor;
  endif;
end;

-- enqueue update of one cell, at any time
ruleset d: dest_t; c: class_t do
rule "enqueue"
  dest_cells(d) < MAX_OCC
==>
var q: plane_t;
begin
  assert claim_count(d) <= 1 "update claimed by two planes";
  if claim_count(d) = 1 then
    q := claimant(d);
    if holds_current(q, d) then
      add_cell(plane[q].cur[c]);
    else
      add_cell(plane[q].next[c]);
    endif;
  else
    assert !held(d) "bank written for a held destination";
    add_cell(bank[d][c]);
  endif;
  add_cell(ref[d][c]);
end;
endruleset;

-- estimator visit, never during the reserved part of a guard
rule "estimator visit"
  step = IN_SLOT | forall q: plane_t do !plane[q].wb_pending & !plane[q].fetch_pending endforall
==>
var d: dest_t;
    q: plane_t;
begin
  d := visit_dest;
  assert claim_count(d) <= 1 "visit claimed by two planes";
  if claim_count(d) = 1 then
    q := claimant(d);
    assert !collects(q, d) "visit claimed by a plane that only has increments";
    for c: class_t do
      if holds_current(q, d) then
        assert plane[q].cur[c].arr = ref[d][c].arr "visit read wrong arrivals";
        plane[q].cur[c].arr := decay(plane[q].cur[c].arr);
      else
        assert plane[q].next[c].arr = ref[d][c].arr "visit read wrong arrivals";
        plane[q].next[c].arr := decay(plane[q].next[c].arr);
      endif;
    endfor;
  else
    for c: class_t do
      assert bank[d][c].arr = ref[d][c].arr "visit read wrong arrivals";
      bank[d][c].arr := decay(bank[d][c].arr);
    endfor;
  endif;
  for c: class_t do
    ref[d][c].arr := decay(ref[d][c].arr);
  endfor;
  visit_dest := (visit_dest + 1) % DESTINATIONS;
end;

invariant "one live set per destination"
  forall d: dest_t do claim_count(d) <= 1 endforall;

invariant "counts conserved"
  forall d: dest_t do forall c: class_t do
    (exists q: plane_t do holds_current(q, d) endexists ->
       forall q: plane_t do !holds_current(q, d) |
         (plane[q].cur[c].occ = ref[d][c].occ & plane[q].cur[c].arr = ref[d][c].arr &
          plane[q].cur[c].def = ref[d][c].def) endforall)
    &
    (exists q: plane_t do holds_next(q, d) endexists ->
       forall q: plane_t do !holds_next(q, d) |
         (plane[q].next[c].occ = ref[d][c].occ & plane[q].next[c].arr = ref[d][c].arr &
          plane[q].next[c].def = ref[d][c].def) endforall)
    &
    (exists q: plane_t do collects(q, d) endexists ->
       forall q: plane_t do !collects(q, d) |
         (bank[d][c].occ + plane[q].next[c].occ = ref[d][c].occ &
          bank[d][c].def = ref[d][c].def) endforall)
    &
    (!held(d) & !(exists q: plane_t do collects(q, d) endexists) ->
       (bank[d][c].occ = ref[d][c].occ & bank[d][c].arr = ref[d][c].arr &
        bank[d][c].def = ref[d][c].def))
  endforall endforall;
