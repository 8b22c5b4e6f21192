-- Duplicate discard table pipeline, one set, cycle by cycle

const
  FIX_WAY: true;
  FIX_SWEEP: true;
  SWEEP: true;
  CROSS: true;
  WAYS: 2;
  KEYS: 2;
  DEPTH: 1;
  SLOTS: 2 * DEPTH + 1;
  XI: 2 * DEPTH;

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  client_t: 0..1;
  slot_t: 0..SLOTS-1;
  marks_t: record
    fwd: array[client_t] of boolean;
    del: boolean;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
    marks: marks_t;
    expired: boolean;
  end;

  sstate_t: enum { S_FREE, S_READ, S_COMPARE, S_LOOKED, S_WRITE };

  -- one compare-set slot: two per client, then the cross-insert register
  slot_r: record
    st: sstate_t;
    key: key_t;
    younger: boolean;
    has_way: boolean;
    way: way_t;
    marks: marks_t;
    pend: boolean;
  end;

  -- the read in flight at one stage: a lookup's slot or the sweep
  read_r: record
    busy: boolean;
    sweep: boolean;
    slot: slot_t;
    data: array[way_t] of entry_t;
    stale: array[way_t] of boolean;
  end;

  sweep_t: enum { W_IDLE, W_READ, W_COMPARE, W_CLEAR };

  ghost_r: record
    marks: marks_t;
    pend: array[client_t] of boolean;
  end;

var
  ram: array[way_t] of entry_t;
  ptr: way_t;
  slot: array[slot_t] of slot_r;
  rd1: read_r;
  rd2: read_r;
  sweep: sweep_t;
  clear_mask: array[way_t] of boolean;
  ghost: array[key_t] of ghost_r;

-- helpers
function client_of(s: slot_t): client_t;
begin
  if s < DEPTH then return 0; else return 1; endif;
end;

function no_marks(): marks_t;
var m: marks_t;
begin
  m.fwd[0] := false;
  m.fwd[1] := false;
  m.del := false;
  return m;
end;

function all_marks(): marks_t;
var m: marks_t;
begin
  m.fwd[0] := true;
  m.fwd[1] := true;
  m.del := true;
  return m;
end;

function join(a: marks_t; b: marks_t): marks_t;
var m: marks_t;
begin
  m.fwd[0] := a.fwd[0] | b.fwd[0];
  m.fwd[1] := a.fwd[1] | b.fwd[1];
  m.del := a.del | b.del;
  return m;
end;

function within(a: marks_t; b: marks_t): boolean;
begin
  return (!a.fwd[0] | b.fwd[0]) & (!a.fwd[1] | b.fwd[1]) & (!a.del | b.del);
end;

function live(k: key_t): boolean;
begin
  return exists s: slot_t do slot[s].st != S_FREE & slot[s].key = k endexists;
end;

function ram_marks(k: key_t): marks_t;
var m: marks_t;
begin
  m := no_marks();
  for w: way_t do
    if ram[w].valid & !ram[w].expired & ram[w].key = k then
      m := join(m, ram[w].marks);
    endif;
  endfor;
  return m;
end;

function ram_holds_ghost(k: key_t): boolean;
var m: marks_t;
begin
  m := ram_marks(k);
  return m.fwd[0] = ghost[k].marks.fwd[0] & m.fwd[1] = ghost[k].marks.fwd[1] & m.del = ghost[k].marks.del;
end;

-- marks held by the other slots of the same key; a pending forward counts for its client
function set_marks(s: slot_t): marks_t;
var m: marks_t;
begin
  m := no_marks();
  for t: slot_t do
    if t != s & slot[t].st != S_FREE & slot[t].key = slot[s].key then
      m := join(m, slot[t].marks);
      if slot[t].pend then
        m.fwd[client_of(t)] := true;
      endif;
    endif;
  endfor;
  return m;
end;

function open_slots(c: client_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for s: slot_t do
    if s != XI & client_of(s) = c & slot[s].st != S_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- the oldest slot of a client that still waits for its commit
function oldest(c: client_t): slot_t;
var r: slot_t;
begin
  r := XI;
  for s: slot_t do
    if s != XI & client_of(s) = c &
       (slot[s].st = S_READ | slot[s].st = S_COMPARE | slot[s].st = S_LOOKED) &
       !slot[s].younger then
      r := s;
    endif;
  endfor;
  return r;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].st := S_FREE;
end;

-- what the table still knows of a key that no slot holds
procedure forget_if_lost(k: key_t);
begin
  if !live(k) then
    ghost[k].marks := ram_marks(k);
  endif;
end;

startstate "empty set"
begin
  for w: way_t do
    undefine ram[w];
    ram[w].valid := false;
  endfor;
  ptr := 0;
  for s: slot_t do
    free_slot(s);
  endfor;
  undefine rd1;
  rd1.busy := false;
  undefine rd2;
  rd2.busy := false;
  sweep := W_IDLE;
  undefine clear_mask;
  for k: key_t do
    ghost[k].marks := no_marks();
    ghost[k].pend[0] := false;
    ghost[k].pend[1] := false;
  endfor;
end;

-- One clock cycle with at most one event from outside: ev 0 nothing, 1 to 6 client 0
-- and 7 to 12 client 1 (lookup of key 0 or 1, then commits with fwd and deliver taken
-- from bits 0 and 1 of the code's offset), 13 and 14 a cross-insert of key 0 or 1,
-- 15 and 16 way 0 or 1 expires, 17 the sweep reads the set in an idle cycle.
ruleset ev: 0..17 do
rule "cycle"
  (ev < 1 | ev > 2 | open_slots(0) < DEPTH) &
  (ev < 7 | ev > 8 | open_slots(1) < DEPTH) &
  (ev < 3 | ev > 6 | (oldest(0) != XI & slot[oldest(0)].st = S_LOOKED &
                      ((ev - 3) % 2 = 0 | slot[oldest(0)].pend))) &
  (ev < 9 | ev > 12 | (oldest(1) != XI & slot[oldest(1)].st = S_LOOKED &
                       ((ev - 9) % 2 = 0 | slot[oldest(1)].pend))) &
  (ev < 13 | ev > 14 | (CROSS & slot[XI].st = S_FREE)) &
  -- an entry expires only while no copy of its frame is in flight
  (ev < 15 | (SWEEP & ev > 16) | (SWEEP & ram[ev - 15].valid & !ram[ev - 15].expired & !live(ram[ev - 15].key))) &
  -- the sweep reads this set only when it holds an expired entry, since a read that
  -- finds nothing changes nothing and only ever takes an idle cycle
  (ev != 17 | SWEEP & exists v: way_t do ram[v].valid & ram[v].expired endexists)
==>
var
  xin: 0..KEYS;
  age: 0..WAYS;
  sw: boolean;
  r0: 0..2;
  k0: key_t;
  f0: boolean;
  d0: boolean;
  r1: 0..2;
  k1: key_t;
  f1: boolean;
  d1: boolean;
  look: 0..2;
  writer: slot_t;
  wsel: boolean;
  do_clear: boolean;
  do_sweep: boolean;
  w: way_t;
  wk: key_t;
  wm: marks_t;
  old: entry_t;
  s: slot_t;
  c: client_t;
  m: marks_t;
  hit: boolean;
  hw: way_t;
  seen: boolean;
  granted: boolean;
  cr: 0..2;
  cf: boolean;
  cd: boolean;
  first: boolean;
begin
  -- arbiter: ring lookups first, then the cross-insert, commits, sweep clear, sweep read
  r0 := 0; k0 := 0; f0 := false; d0 := false;
  r1 := 0; k1 := 0; f1 := false; d1 := false;
  xin := 0;
  age := 0;
  sw := ev = 17;
  if ev >= 1 & ev <= 2 then r0 := 1; k0 := ev - 1; endif;
  if ev >= 3 & ev <= 6 then r0 := 2; f0 := (ev - 3) % 2 = 1; d0 := ev >= 5; endif;
  if ev >= 7 & ev <= 8 then r1 := 1; k1 := ev - 7; endif;
  if ev >= 9 & ev <= 12 then r1 := 2; f1 := (ev - 9) % 2 = 1; d1 := ev >= 11; endif;
  if ev >= 13 & ev <= 14 then xin := ev - 12; endif;
  if ev >= 15 & ev <= 16 then age := ev - 14; endif;
  look := 0;
  if r0 = 1 then look := 1; elsif r1 = 1 then look := 2; endif;
  wsel := false;
  writer := XI;
  do_clear := false;
  do_sweep := false;
  if look = 0 then
    if slot[XI].st = S_WRITE then
      wsel := true;
    else
      for t: slot_t do
        if !wsel & slot[t].st = S_WRITE then
          wsel := true;
          writer := t;
        endif;
      endfor;
    endif;
    if !wsel then
      if sweep = W_CLEAR then
        do_clear := true;
      elsif sweep = W_IDLE & sw then
        do_sweep := true;
      endif;
    endif;
  endif;

  -- write: a mark update where the slot knows its way, else an insert at the pointer
  if wsel then
    wk := slot[writer].key;
    wm := slot[writer].marks;
    if slot[writer].has_way then
      w := slot[writer].way;
      if ram[w].valid & ram[w].key != wk then
        error "mark update overwrites another key's entry";
      endif;
    else
      w := ptr;
      ptr := (w + 1) % WAYS;
    endif;
    old := ram[w];
    ram[w].valid := true;
    ram[w].key := wk;
    ram[w].marks := wm;
    ram[w].expired := false;

    -- every other slot hears which way the key went to
    for t: slot_t do
      if t != writer & slot[t].st != S_FREE then
        if slot[t].key = wk then
          slot[t].has_way := true;
          slot[t].way := w;
          slot[t].marks := join(slot[t].marks, wm);
        elsif FIX_WAY & slot[t].has_way & slot[t].way = w then
          slot[t].has_way := false;
          undefine slot[t].way;
        endif;
      endif;
    endfor;
    if FIX_WAY then
      if rd1.busy & !rd1.sweep then rd1.stale[w] := true; endif;
      if rd2.busy & !rd2.sweep then rd2.stale[w] := true; endif;
    endif;
    if FIX_SWEEP then
      if rd1.busy & rd1.sweep then rd1.stale[w] := true; endif;
      if rd2.busy & rd2.sweep then rd2.stale[w] := true; endif;
      if sweep = W_CLEAR then clear_mask[w] := false; endif;
    endif;

    if old.valid & old.key != wk then
      forget_if_lost(old.key);
    endif;
  endif;

  -- sweep clear
  if do_clear then
    first := true;
    for v: way_t do
      if clear_mask[v] then
        if ram[v].valid & !ram[v].expired then
          error "sweep clears a live entry";
        endif;
        undefine ram[v];
        ram[v].valid := false;
        if first then
          ptr := v;
          first := false;
        endif;
      endif;
    endfor;
    sweep := W_IDLE;
    undefine clear_mask;
  endif;

  -- compare stage
  if rd2.busy then
    if rd2.sweep then
      hit := false;
      for v: way_t do
        clear_mask[v] := rd2.data[v].valid & rd2.data[v].expired & !rd2.stale[v];
        hit := hit | clear_mask[v];
      endfor;
      if hit then
        sweep := W_CLEAR;
      else
        sweep := W_IDLE;
        undefine clear_mask;
      endif;
    else
      s := rd2.slot;
      c := client_of(s);
      m := no_marks();
      hit := false;
      hw := 0;
      for v: way_t do
        if rd2.data[v].valid & !rd2.data[v].expired & rd2.data[v].key = slot[s].key then
          -- a way taken since the read still tells the marks, not where the key lives
          m := join(m, rd2.data[v].marks);
          if !hit & !rd2.stale[v] then
            hit := true;
            hw := v;
          endif;
        endif;
      endfor;
      if !slot[s].has_way & hit then
        slot[s].has_way := true;
        slot[s].way := hw;
      endif;
      slot[s].marks := join(slot[s].marks, m);
      m := join(slot[s].marks, set_marks(s));
      seen := m.fwd[c];
      if seen != (ghost[slot[s].key].marks.fwd[c] | ghost[slot[s].key].pend[c]) then
        error "lookup answers a wrong forward mark";
      endif;
      if m.del != ghost[slot[s].key].marks.del then
        error "lookup answers a wrong delivery mark";
      endif;
      slot[s].pend := !seen;
      if !seen then
        ghost[slot[s].key].pend[c] := true;
      endif;
      slot[s].st := S_LOOKED;
    endif;
  endif;

  -- commit: grant counts the whole compare set
  for cc: client_t do
    if cc = 0 then cr := r0; cf := f0; cd := d0; else cr := r1; cf := f1; cd := d1; endif;
    if cr = 2 then
      s := oldest(cc);
      m := join(slot[s].marks, set_marks(s));
      granted := cd & !m.del;
      if granted != (cd & !ghost[slot[s].key].marks.del) then
        error "commit grants delivery wrongly";
      endif;
      if slot[s].pend then
        ghost[slot[s].key].pend[cc] := false;
      endif;
      slot[s].pend := false;
      if cf then
        slot[s].marks.fwd[cc] := true;
        ghost[slot[s].key].marks.fwd[cc] := true;
      endif;
      if granted then
        slot[s].marks.del := true;
        ghost[slot[s].key].marks.del := true;
      endif;
      for t: slot_t do
        if t != XI & client_of(t) = cc & t != s & slot[t].st != S_FREE then
          slot[t].younger := false;
        endif;
      endfor;
      if slot[s].has_way | slot[s].marks.fwd[0] | slot[s].marks.fwd[1] | slot[s].marks.del then
        slot[s].st := S_WRITE;
      else
        free_slot(s);
      endif;
    endif;
  endfor;

  -- the writer leaves the compare set once its write is done
  if wsel then
    free_slot(writer);
  endif;

  -- read pipeline moves on
  if rd1.busy then
    rd2 := rd1;
  else
    undefine rd2;
    rd2.busy := false;
  endif;
  if rd2.busy & !rd2.sweep then
    slot[rd2.slot].st := S_COMPARE;
  endif;
  if rd2.busy & rd2.sweep then
    sweep := W_COMPARE;
  endif;
  undefine rd1;
  rd1.busy := false;

  -- new lookup takes a free slot of its client
  if look != 0 then
    c := look - 1;
    s := XI;
    for t: slot_t do
      if t != XI & client_of(t) = c & slot[t].st = S_FREE then
        s := t;
      endif;
    endfor;
    slot[s].younger := oldest(c) != XI;
    slot[s].st := S_READ;
    if c = 0 then slot[s].key := k0; else slot[s].key := k1; endif;
    slot[s].has_way := false;
    slot[s].marks := no_marks();
    slot[s].pend := false;
    rd1.busy := true;
    rd1.sweep := false;
    rd1.slot := s;
    rd1.data := ram;
    for v: way_t do rd1.stale[v] := false; endfor;
  elsif do_sweep then
    sweep := W_READ;
    rd1.busy := true;
    rd1.sweep := true;
    rd1.data := ram;
    for v: way_t do rd1.stale[v] := false; endfor;
  endif;

  -- cross-insert register
  if xin != 0 then
    slot[XI].st := S_WRITE;
    slot[XI].key := xin - 1;
    slot[XI].younger := false;
    slot[XI].has_way := false;
    slot[XI].marks := all_marks();
    slot[XI].pend := false;
    ghost[xin - 1].marks := all_marks();
  endif;

  -- ageing
  if age != 0 then
    ram[age - 1].expired := true;
    forget_if_lost(ram[age - 1].key);
  endif;
endrule;
end;

-- checks
invariant "no entry carries a mark its key never got"
  forall w: way_t do
    !ram[w].valid | ram[w].expired | within(ram[w].marks, ghost[ram[w].key].marks)
  endforall;

invariant "a key that no slot holds keeps all its marks in the set"
  forall k: key_t do
    live(k) | ram_holds_ghost(k)
  endforall;

invariant "a pending forward has its slot"
  forall k: key_t do
    live(k) | (!ghost[k].pend[0] & !ghost[k].pend[1])
  endforall;
