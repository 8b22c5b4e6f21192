-- Duplicate discard messages

const
  FIX_STORED: true;
  FIX_PENDING: true;
  QDEPTH: 2;

type
  port_t: 0..3;
  client_t: 0..1;
  side_t: 0..1;
  slot_t: 0..1;
  qindex_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  count_t: 0..3;

  origin_t: enum { ORIGIN_RING, ORIGIN_LAN };
  copy_t: enum { COPY_NONE, COPY_GOOD, COPY_BAD };
  op_t: enum { OP_LOOKUP, OP_COMMIT, OP_NULL };
  fstate_t: enum { F_LOOKUP, F_BODY, F_END, F_COMMIT, F_NULL };

  request_t: record
    op: op_t;
    fwd: boolean;
    deliver: boolean;
    pending: boolean;
  end;

  answer_t: record
    op: op_t;
    fwd_seen: boolean;
    delivered: boolean;
    granted: boolean;
  end;

  frame_t: record
    st: fstate_t;
    original: boolean;
    good: boolean;
    stored: boolean;
    room: array[client_t] of boolean;
    fwd_seen: boolean;
    forwarded: boolean;
  end;

  -- an ingress slice holds up to two frames: one ended and waiting to commit, one arriving
  port_r: record
    orig: copy_t;
    ret: boolean;
    own: boolean;
    lan_ret: boolean;
    used: array[slot_t] of boolean;
    older: slot_t;
    frames: array[slot_t] of frame_t;
    nexp: qcount_t;
    exp: array[qindex_t] of slot_t;
    nreq: qcount_t;
    req: array[qindex_t] of request_t;
    nans: qcount_t;
    ans: array[qindex_t] of answer_t;
  end;

  -- one key in one table, after its compare set
  table_r: record
    valid: boolean;
    fwd: array[client_t] of boolean;
    del: boolean;
    pend: array[client_t] of boolean;
    open: array[client_t] of 0..2;
    xo: boolean;
    xi: boolean;
    xi_written: boolean;
  end;

var
  origin: origin_t;
  port: array[port_t] of port_r;
  tab: array[side_t] of table_r;
  forwards: array[client_t] of count_t;
  lan_deliv: array[client_t] of count_t;
  ring_deliv: array[client_t] of count_t;
  eligible: boolean;
  generation: 0..1;

-- port helpers
function side_of(p: port_t): side_t;
begin
  if p < 2 then return 0; else return 1; endif;
end;

function client_of(p: port_t): client_t;
begin
  if p = 0 | p = 2 then return 0; else return 1; endif;
end;

function bump(n: count_t): count_t;
begin
  if n = 3 then return 3; else return n + 1; endif;
end;

function frames_in(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: slot_t do
    if port[p].used[i] then n := n + 1; endif;
  endfor;
  return n;
end;

-- queues
procedure push_request(p: port_t; s: slot_t; op: op_t; fwd: boolean; deliver: boolean; pending: boolean);
begin
  assert port[p].nreq < QDEPTH & port[p].nexp < QDEPTH "request queue overflow";
  port[p].req[port[p].nreq].op := op;
  port[p].req[port[p].nreq].fwd := fwd;
  port[p].req[port[p].nreq].deliver := deliver;
  port[p].req[port[p].nreq].pending := pending;
  port[p].nreq := port[p].nreq + 1;
  port[p].exp[port[p].nexp] := s;
  port[p].nexp := port[p].nexp + 1;
end;

procedure pop_request(p: port_t);
begin
  for i: qindex_t do
    if i + 1 < port[p].nreq then
      port[p].req[i] := port[p].req[i + 1];
    endif;
  endfor;
  undefine port[p].req[port[p].nreq - 1];
  port[p].nreq := port[p].nreq - 1;
end;

procedure push_answer(p: port_t; op: op_t; fwd_seen: boolean; delivered: boolean; granted: boolean);
begin
  assert port[p].nans < QDEPTH "answer queue overflow";
  port[p].ans[port[p].nans].op := op;
  port[p].ans[port[p].nans].fwd_seen := fwd_seen;
  port[p].ans[port[p].nans].delivered := delivered;
  port[p].ans[port[p].nans].granted := granted;
  port[p].nans := port[p].nans + 1;
end;

procedure pop_answer(p: port_t);
begin
  for i: qindex_t do
    if i + 1 < port[p].nans then
      port[p].ans[i] := port[p].ans[i + 1];
    endif;
    if i + 1 < port[p].nexp then
      port[p].exp[i] := port[p].exp[i + 1];
    endif;
  endfor;
  undefine port[p].ans[port[p].nans - 1];
  undefine port[p].exp[port[p].nexp - 1];
  port[p].nans := port[p].nans - 1;
  port[p].nexp := port[p].nexp - 1;
end;

procedure free_frame(p: port_t; s: slot_t);
begin
  port[p].used[s] := false;
  undefine port[p].frames[s];
  if !port[p].used[1 - s] then
    port[p].older := 0;
  elsif s = port[p].older then
    port[p].older := 1 - s;
  endif;
end;

function quiet(): boolean;
begin
  for p: port_t do
    if port[p].orig != COPY_NONE | port[p].ret | port[p].own | port[p].lan_ret |
       port[p].used[0] | port[p].used[1] | port[p].nreq != 0 | port[p].nans != 0 then
      return false;
    endif;
  endfor;
  for s: side_t do
    if tab[s].xo | tab[s].xi then return false; endif;
  endfor;
  return true;
end;

procedure start(o: origin_t; first: copy_t; second: copy_t);
begin
  origin := o;
  for p: port_t do
    undefine port[p];
    port[p].orig := COPY_NONE;
    port[p].ret := false;
    port[p].own := false;
    port[p].lan_ret := false;
    port[p].used[0] := false;
    port[p].used[1] := false;
    port[p].older := 0;
    port[p].nexp := 0;
    port[p].nreq := 0;
    port[p].nans := 0;
  endfor;
  if o = ORIGIN_RING then
    port[0].orig := first;
    port[1].orig := second;
  else
    port[2].orig := first;
    port[3].orig := second;
  endif;
  for s: side_t do
    tab[s].valid := false;
    for c: client_t do
      tab[s].fwd[c] := false;
      tab[s].pend[c] := false;
      tab[s].open[c] := 0;
    endfor;
    tab[s].del := false;
    tab[s].xo := false;
    tab[s].xi := false;
    tab[s].xi_written := false;
  endfor;
  for c: client_t do
    forwards[c] := 0;
    lan_deliv[c] := 0;
    ring_deliv[c] := 0;
  endfor;
  eligible := false;
end;

ruleset o: origin_t; first: copy_t; second: copy_t do
  startstate "one frame, its copies on two ports"
    start(o, first, second);
    generation := 0;
  endstartstate;
end;

-- A copy arrives once the slice's previous frame has ended. A ring slice looks up
-- at word 2, so it may overtake the commit of the frame before it.
ruleset p: port_t; kind: 0..3 do
  rule "copy arrives"
    frames_in(p) < 2 &
    forall i: slot_t do
      !port[p].used[i] | (port[p].frames[i].st != F_LOOKUP & port[p].frames[i].st != F_BODY)
    endforall &
    port[p].nreq < QDEPTH & port[p].nexp < QDEPTH &
    ((kind = 0 & port[p].orig != COPY_NONE) |
     (kind = 1 & port[p].ret) |
     (kind = 2 & port[p].own) |
     (kind = 3 & port[p].lan_ret & tab[1].xi_written))
  ==>
  var n: slot_t;
  begin
    if port[p].used[0] then n := 1; else n := 0; endif;
    if frames_in(p) = 0 then
      port[p].older := n;
    endif;
    port[p].used[n] := true;
    port[p].frames[n].original := (kind = 0);
    port[p].frames[n].good := (kind != 0 | port[p].orig = COPY_GOOD);
    port[p].frames[n].fwd_seen := false;
    port[p].frames[n].forwarded := false;

    switch kind
      case 0: port[p].orig := COPY_NONE;
      case 1: port[p].ret := false;
      case 2: port[p].own := false;
      case 3: port[p].lan_ret := false;
    endswitch;

    -- own NetId on the ring, or a bad LAN frame: a null answer only
    if kind = 2 | (side_of(p) = 1 & !port[p].frames[n].good) then
      port[p].frames[n].st := F_NULL;
      push_request(p, n, OP_NULL, false, false, false);
    else
      port[p].frames[n].st := F_LOOKUP;
      push_request(p, n, OP_LOOKUP, false, false, false);
    endif;
  endrule;
end;

-- returning copies that the network loses
ruleset p: port_t do
  rule "returning copy lost"
    port[p].ret | port[p].own | port[p].lan_ret
  ==>
  begin
    port[p].ret := false;
    port[p].own := false;
    port[p].lan_ret := false;
  endrule;
end;

-- a ring frame's last word arrives
ruleset p: 0..1; s: slot_t do
  rule "ring frame ends"
    port[p].used[s] & port[p].frames[s].st = F_BODY
  ==>
  begin
    port[p].frames[s].st := F_END;
  endrule;
end;

-- The buffer's status comes some cycles later, then the commit. It carries the
-- forward mark only for a good copy passed on, and asks for delivery only for a
-- copy stored whole with room.
ruleset p: 0..1; stored: boolean; room_a: boolean; room_b: boolean do
  rule "ring frame commits"
    port[p].used[port[p].older] & port[p].frames[port[p].older].st = F_END &
    port[p].nreq < QDEPTH & port[p].nexp < QDEPTH &
    (stored | (!room_a & !room_b))
  ==>
  var s: slot_t;
  var f: frame_t;
  var ask: boolean;
  begin
    s := port[p].older;
    port[p].frames[s].stored := stored;
    port[p].frames[s].room[0] := room_a;
    port[p].frames[s].room[1] := room_b;
    f := port[p].frames[s];
    -- without the rule, any good copy asks for delivery, as with one mark for both
    ask := f.good & ((f.stored & (f.room[0] | f.room[1])) | !FIX_STORED);
    if f.good & f.stored & (f.room[0] | f.room[1]) then
      eligible := true;
    endif;
    port[p].frames[s].st := F_COMMIT;
    push_request(p, s, OP_COMMIT, f.forwarded & f.good, ask, !f.fwd_seen);
  endrule;
end;

-- table: serve the oldest request of one client
ruleset p: port_t do
  rule "table serves request"
    port[p].nreq > 0 & port[p].nans < QDEPTH &
    (port[p].req[0].op != OP_COMMIT | !tab[side_of(p)].xo)
  ==>
  var s: side_t;
  var c: client_t;
  var r: request_t;
  var seen: boolean;
  var granted: boolean;
  begin
    s := side_of(p);
    c := client_of(p);
    r := port[p].req[0];
    pop_request(p);
    switch r.op
      case OP_NULL:
        push_answer(p, OP_NULL, false, false, false);
      case OP_LOOKUP:
        seen := tab[s].fwd[c];
        if FIX_PENDING then
          seen := seen | tab[s].pend[c];
        endif;
        if !seen & s = 0 then
          tab[s].pend[c] := true;
        endif;
        if tab[s].open[c] = 2 then
          error "more than two lookups open on one client";
        endif;
        tab[s].open[c] := tab[s].open[c] + 1;
        push_answer(p, OP_LOOKUP, seen, tab[s].del, false);
      case OP_COMMIT:
        if tab[s].open[c] = 0 then
          error "commit without a lookup";
        endif;
        tab[s].open[c] := tab[s].open[c] - 1;
        granted := r.deliver & !tab[s].del;
        if r.pending then
          tab[s].pend[c] := false;
        endif;
        if r.fwd then
          tab[s].fwd[c] := true;
          tab[s].valid := true;
        endif;
        if granted then
          if tab[s].xo then
            error "cross-insert lost";
          endif;
          tab[s].del := true;
          tab[s].valid := true;
          tab[s].xo := true;
        endif;
        push_answer(p, OP_COMMIT, false, false, granted);
    endswitch;
  endrule;
end;

-- cross-inserts: from the sender's register to the receiver's, then one write
ruleset s: side_t do
  rule "cross-insert moves"
    tab[s].xo & !tab[1 - s].xi
  ==>
  begin
    tab[s].xo := false;
    tab[1 - s].xi := true;
  endrule;

  rule "cross-insert written"
    tab[s].xi
  ==>
  begin
    tab[s].xi := false;
    tab[s].valid := true;
    tab[s].del := true;
    if s = 0 then
      tab[s].fwd[0] := true;
      tab[s].fwd[1] := true;
    endif;
    tab[s].xi_written := true;
  endrule;
end;

-- ingress: the oldest answer must belong to the oldest request
ruleset p: port_t; lan_back: boolean; path: boolean; stored: boolean; room_a: boolean; room_b: boolean do
  rule "answer reaches ingress"
    port[p].nans > 0 & (side_of(p) = 0 | port[p].nreq < QDEPTH) &
    (stored | (!room_a & !room_b)) &
    -- choices that only some answers use are fixed to one value for the others
    (lan_back | (side_of(p) = 0 & port[p].frames[port[p].exp[0]].st = F_COMMIT)) &
    (path | (side_of(p) = 0 & port[p].frames[port[p].exp[0]].st = F_LOOKUP)) &
    ((!stored & !room_a & !room_b) | (side_of(p) = 1 & port[p].frames[port[p].exp[0]].st = F_LOOKUP))
  ==>
  var a: answer_t;
  var s: slot_t;
  var f: frame_t;
  var ask: boolean;
  begin
    a := port[p].ans[0];
    s := port[p].exp[0];
    pop_answer(p);
    if !port[p].used[s] then
      error "answer with no frame waiting";
    endif;
    f := port[p].frames[s];

    switch f.st
      case F_NULL:
        if a.op != OP_NULL then error "null answer expected"; endif;
        free_frame(p, s);

      case F_LOOKUP:
        if a.op != OP_LOOKUP then error "lookup answer expected"; endif;
        port[p].frames[s].fwd_seen := a.fwd_seen;
        if side_of(p) = 0 then
          if f.original & a.fwd_seen then
            error "original copy taken for a forwarded one";
          endif;
          if !a.fwd_seen & path then
            port[p].frames[s].forwarded := true;
            if f.good then
              forwards[client_of(p)] := bump(forwards[client_of(p)]);
              if origin = ORIGIN_RING then
                port[p].ret := true;
              endif;
            endif;
          endif;
          port[p].frames[s].st := F_BODY;
        else
          -- a LAN frame is looked up at its end and commits at once
          port[p].frames[s].stored := stored;
          port[p].frames[s].room[0] := room_a;
          port[p].frames[s].room[1] := room_b;
          f := port[p].frames[s];
          ask := false;
          if !a.delivered then
            if f.good & f.stored & (f.room[0] | f.room[1]) then
              eligible := true;
            endif;
            ask := f.good & ((f.stored & (f.room[0] | f.room[1])) | !FIX_STORED);
          endif;
          port[p].frames[s].st := F_COMMIT;
          push_request(p, s, OP_COMMIT, false, ask, false);
        endif;

      case F_COMMIT:
        if a.op != OP_COMMIT then error "commit answer expected"; endif;
        if a.granted & f.stored then
          for r: client_t do
            if f.room[r] then
              if side_of(p) = 0 then
                lan_deliv[r] := bump(lan_deliv[r]);
              else
                ring_deliv[r] := bump(ring_deliv[r]);
              endif;
            endif;
          endfor;
          if side_of(p) = 0 then
            -- a copy sent to a LAN may come back on either LAN
            if lan_back then
              port[2].lan_ret := true;
            else
              port[3].lan_ret := true;
            endif;
          else
            -- a translated copy comes back round the ring with the own NetId
            if f.room[0] then port[1].own := true; endif;
            if f.room[1] then port[0].own := true; endif;
          endif;
        endif;
        free_frame(p, s);
    else
      error "answer in an unexpected frame state";
    endswitch;
  endrule;
end;

-- the entry expires once every copy is gone, and a later frame reuses the key
ruleset o: origin_t; first: copy_t; second: copy_t do
  rule "entry expires, key reused"
    quiet() & generation = 0
  ==>
  begin
    start(o, first, second);
    generation := 1;
  endrule;
end;

rule "all copies handled"
  quiet() & generation = 1
==>
begin
end;

-- checks
invariant "at most one copy to each LAN"
  forall c: client_t do lan_deliv[c] <= 1 endforall;

invariant "at most one copy to each ring egress"
  forall c: client_t do ring_deliv[c] <= 1 endforall;

invariant "forwarded at most once each way"
  forall c: client_t do forwards[c] <= 1 endforall;

invariant "a ring frame never returns to the ring through the LANs"
  origin = ORIGIN_LAN | (ring_deliv[0] = 0 & ring_deliv[1] = 0);

invariant "a LAN frame never goes back to the LANs or along the ring"
  origin = ORIGIN_RING | (lan_deliv[0] = 0 & lan_deliv[1] = 0 & forwards[0] = 0 & forwards[1] = 0);

invariant "the first good copy is delivered"
  !quiet() | !eligible |
  (origin = ORIGIN_RING & lan_deliv[0] + lan_deliv[1] >= 1) |
  (origin = ORIGIN_LAN & ring_deliv[0] + ring_deliv[1] >= 1);

invariant "no mark left pending"
  !quiet() | forall s: side_t do forall c: client_t do
    !tab[s].pend[c] & tab[s].open[c] = 0 endforall endforall;
