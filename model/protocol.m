const
  DEPTH: 2;
  CREDITS: 1;
  NADDR: 2;
  LINGER: true;           -- a reported entry matches through r+1
  CHECK_PORT_LINE: true;  -- checks compare the line in the dl port register
  L2_REFRESH: true;       -- the L2 renews dl_data after a store to the line it presents

type
  slot_t: 0..DEPTH-1;
  addr_t: 0..NADDR-1;
  seq_t: 0..2;
  pos_t: 0..DEPTH;
  kind_t: enum {fill, snoop, store};

  line_t: record
    valid: boolean;
    addr: addr_t;
    seq: seq_t;           -- ghost acceptance number
    fresh: boolean;       -- ghost, data equals the L2's own copy
  end;

  entry_t: record
    valid: boolean;
    addr: addr_t;
    seq: seq_t;
    fresh: boolean;
    cancelled: boolean;
    committed: boolean;
    gone: boolean;        -- has left the head
    linger: boolean;      -- reported in the previous cycle
  end;

  report_t: record
    valid: boolean;
    sent: boolean;
    slot: slot_t;
    addr: addr_t;
    seq: seq_t;
    fresh: boolean;
  end;

  check_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
  end;

  record_t: record        -- the L2's record of an unreported line
    addr: addr_t;
    seq: seq_t;
    clean: boolean;       -- no store since acceptance
    must_cancel: boolean;
  end;

  open_t: record          -- the L2's check in flight
    valid: boolean;
    kind: kind_t;
    age: 0..3;
    match: array[pos_t] of boolean;
    any_sent: boolean;    -- a matching line reported sent by k+2
    any_other: boolean;   -- a matching line reported cancelled by k+2
    hit: boolean;
    sent: boolean;
  end;

var
  shared_tag: boolean;    -- both addresses share one partial tag

  -- L2
  l2_has: array[addr_t] of boolean;
  dl: line_t;             -- dl_* pins in this cycle
  fifo: array[pos_t] of record_t;
  count: 0..DEPTH+1;
  next_seq: seq_t;
  open: open_t;

  -- BLOCK
  dl_ready: boolean;
  port: line_t;
  chk_port: check_t;
  ans_hit: boolean;
  ans_sent: boolean;
  ring: array[slot_t] of entry_t;
  head: slot_t;
  tail: slot_t;
  egress1: report_t;
  egress2: report_t;      -- dl_done_* and mesh_* pins in this cycle
  credits: 0..CREDITS;
  credit_pipe1: boolean;
  credit_pipe2: boolean;

  -- MESH
  mesh_held: 0..CREDITS;
  mesh_credit: boolean;
  mesh_has: array[addr_t] of boolean;
  mesh_fresh: array[addr_t] of boolean;

function ptag(a: addr_t): addr_t;
begin
  if shared_tag then return 0; endif;
  return a;
end;

function next_slot(s: slot_t): slot_t;
begin
  if s = DEPTH-1 then return 0; endif;
  return s+1;
end;

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  undefine l.addr;
  undefine l.seq;
  undefine l.fresh;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_check(var c: check_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_open();
begin
  undefine open;
  open.valid := false;
end;

-- STORE
-- Every copy that the block or the mesh holds is now older than the L2's own.
procedure make_stale(a: addr_t);
begin
  if dl.valid then
    if dl.addr = a then dl.fresh := false; endif;
  endif;
  if port.valid then
    if port.addr = a then port.fresh := false; endif;
  endif;
  for s: slot_t do
    if ring[s].valid then
      if ring[s].addr = a then ring[s].fresh := false; endif;
    endif;
  end;
  if egress1.valid then
    if egress1.addr = a then egress1.fresh := false; endif;
  endif;
  if egress2.valid then
    if egress2.addr = a then egress2.fresh := false; endif;
  endif;
  if mesh_has[a] then mesh_fresh[a] := false; endif;
  for p: pos_t do
    if p < count then
      if fifo[p].addr = a then fifo[p].clean := false; endif;
    endif;
  end;
end;

ruleset tags_shared: boolean do
startstate
  shared_tag := tags_shared;
  for a: addr_t do
    l2_has[a] := true;
    mesh_has[a] := false;
    undefine mesh_fresh[a];
  end;
  clear_line(dl);
  undefine fifo;
  count := 0;
  next_seq := 0;
  clear_open();
  dl_ready := true;
  clear_line(port);
  clear_check(chk_port);
  ans_hit := false;
  ans_sent := false;
  for s: slot_t do clear_entry(ring[s]); end;
  head := 0;
  tail := 0;
  clear_report(egress1);
  clear_report(egress2);
  credits := CREDITS;
  credit_pipe1 := false;
  credit_pipe2 := false;
  mesh_held := 0;
  mesh_credit := false;
end;
end;

-- ONE CLOCK CYCLE
-- line: 0 keep dl_*, 1 withdraw, 2+a present address a
-- check: 0 none, else 3a+1 fill, 3a+2 snoop, 3a+3 store on address a
-- hold: dl_ready kept low in the next cycle (BIST waiting, for one)
ruleset line: 0..NADDR+1; check: 0..3*NADDR; give_credit: boolean; hold: boolean do
rule "cycle"
  (line < 2 | l2_has[line-2]) &
  (check = 0 | (!open.valid &
                ((check-1)%3 = 1 |
                 (check-1)%3 = 0 & !l2_has[(check-1)/3] |
                 (check-1)%3 = 2 & l2_has[(check-1)/3]))) &
  (!give_credit | mesh_held > 0)
==>
var
  accepted: boolean;
  valid_count: 0..DEPTH;
  tail_busy: boolean;
  leave: boolean;
  commit: boolean;
  h: slot_t;
  hit: boolean;
  sent: boolean;
  port_match: boolean;
  new_check: check_t;
  rep: report_t;
  next_egress: report_t;
  next_port: line_t;
  next_dl: line_t;
  a: addr_t;
  others: boolean;
begin
  -- L2 CHECK ON THE PINS
  clear_check(new_check);
  if check > 0 then
    new_check.valid := true;
    new_check.addr := (check-1)/3;
    if (check-1)%3 = 0 then new_check.kind := fill;
    elsif (check-1)%3 = 1 then new_check.kind := snoop;
    else new_check.kind := store;
    endif;
  endif;

  -- STORE AND FILL IN THE L2
  if new_check.valid then
    a := new_check.addr;
    if new_check.kind = store then make_stale(a); endif;
    if new_check.kind = fill then
      if !(mesh_has[a] & mesh_fresh[a]) then error "fill got a stale line"; endif;
      l2_has[a] := true;
    endif;
  endif;

  accepted := dl.valid & dl_ready;
  valid_count := 0;
  for s: slot_t do
    if ring[s].valid then valid_count := valid_count + 1; endif;
  end;
  tail_busy := ring[tail].valid;

  -- HEAD DECISION
  h := head;
  leave := false;
  if ring[h].valid then
    leave := !ring[h].gone & (ring[h].cancelled | credits > 0 & !port.valid);
  endif;
  commit := leave & !ring[h].cancelled;

  -- ADDRESS MATCH
  hit := false;
  sent := false;
  port_match := false;
  if chk_port.valid then
    for s: slot_t do
      if ring[s].valid then
        if ptag(ring[s].addr) = ptag(chk_port.addr) then
          if ring[s].committed | (commit & s = h) then
            sent := true;
          else
            hit := true;
            if chk_port.kind != snoop then ring[s].cancelled := true; endif;
          endif;
        endif;
      endif;
    end;
    if CHECK_PORT_LINE & port.valid then
      if ptag(port.addr) = ptag(chk_port.addr) then
        hit := true;
        port_match := chk_port.kind != snoop;
      endif;
    endif;
  endif;

  -- MESH TAKES THE FLIT
  rep := egress2;
  if rep.valid then
    if rep.sent then
      if mesh_held = CREDITS then error "flit without a free mesh buffer"; endif;
      mesh_held := mesh_held + 1;
      mesh_has[rep.addr] := true;
      mesh_fresh[rep.addr] := rep.fresh;
    endif;
  endif;
  if give_credit then mesh_held := mesh_held - 1; endif;

  -- EGRESS
  clear_report(next_egress);
  if leave then
    next_egress.valid := true;
    next_egress.sent := commit;
    next_egress.slot := h;
    next_egress.addr := ring[h].addr;
    next_egress.seq := ring[h].seq;
    next_egress.fresh := ring[h].fresh;
    ring[h].gone := true;
    if commit then ring[h].committed := true; endif;
    head := next_slot(h);
  endif;

  -- FREE AND LINGER
  for s: slot_t do
    if ring[s].valid then
      if ring[s].linger then clear_entry(ring[s]); endif;
    endif;
  end;
  if rep.valid then
    if LINGER then
      ring[rep.slot].linger := true;
    else
      clear_entry(ring[rep.slot]);
    endif;
  endif;

  -- ALLOCATE
  if port.valid then
    if tail_busy then error "line written over a valid entry"; endif;
    ring[tail].valid := true;
    ring[tail].addr := port.addr;
    ring[tail].seq := port.seq;
    ring[tail].fresh := port.fresh;
    ring[tail].cancelled := port_match;
    ring[tail].committed := false;
    ring[tail].gone := false;
    ring[tail].linger := false;
    tail := next_slot(tail);
  endif;

  clear_line(next_port);
  if accepted then next_port := dl; endif;

  -- L2 RECORDS THE ACCEPTED LINE
  if accepted then
    if count = DEPTH then error "more unreported lines than entries"; endif;
    fifo[count].addr := dl.addr;
    fifo[count].seq := dl.seq;
    fifo[count].clean := true;
    if new_check.valid then
      if new_check.kind = store & new_check.addr = dl.addr then fifo[count].clean := false; endif;
    endif;
    fifo[count].must_cancel := false;
    count := count + 1;
    next_seq := (next_seq + 1) % 3;
  endif;

  -- L2 LAUNCHES A CHECK
  -- The lines that it has not seen reported, the one accepted now included, may match.
  if open.valid then
    open.age := open.age + 1;
    if open.age = 2 then
      open.hit := ans_hit;
      open.sent := ans_sent;
    endif;
  elsif new_check.valid then
    open.valid := true;
    open.kind := new_check.kind;
    open.age := 0;
    for p: pos_t do
      open.match[p] := false;
      if p < count then
        open.match[p] := ptag(fifo[p].addr) = ptag(new_check.addr);
      endif;
    end;
    open.any_sent := false;
    open.any_other := false;
    open.hit := false;
    open.sent := false;
  endif;

  -- L2 TAKES THE REPORT
  if rep.valid then
    if count = 0 then error "report without an unreported line"; endif;
    if fifo[0].seq != rep.seq | fifo[0].addr != rep.addr then error "report out of acceptance order"; endif;
    if rep.sent & fifo[0].must_cancel then error "line sent after a store or fill answered hit"; endif;
    if open.valid then
      if open.match[0] then
        if rep.sent then open.any_sent := true; else open.any_other := true; endif;
      endif;
    endif;
    if rep.sent & fifo[0].clean then
      a := rep.addr;
      others := dl.valid & dl.addr = a & !accepted | line = a+2;
      for p: pos_t do
        if p > 0 & p < count then
          if fifo[p].addr = a then others := true; endif;
        endif;
      end;
      if !others then
        if !(mesh_has[a] & mesh_fresh[a]) then error "L2 dropped a line that the mesh does not hold current"; endif;
        l2_has[a] := false;
      endif;
    endif;
    for p: pos_t do
      if p < DEPTH then
        fifo[p] := fifo[p+1];
        if open.valid then open.match[p] := open.match[p+1]; endif;
      endif;
    end;
    undefine fifo[DEPTH];
    if open.valid then open.match[DEPTH] := false; endif;
    count := count - 1;
  endif;

  -- L2 JUDGES THE ANSWER
  -- A line that reports sent by k+2 committed by cycle k, any other was not committed at k.
  if open.valid then
    if open.age = 3 then
      if open.sent != open.any_sent then error "check answered sent against the reports"; endif;
      if open.hit != (open.any_other | exists p: pos_t do open.match[p] endexists) then
        error "check answered hit against the reports";
      endif;
      if open.kind != snoop then
        for p: pos_t do
          if open.match[p] then fifo[p].must_cancel := true; endif;
        end;
      endif;
      clear_open();
    endif;
  endif;

  -- NEXT DL PINS
  next_dl := dl;
  if accepted | line = 1 then clear_line(next_dl); endif;
  if line >= 2 then
    next_dl.valid := true;
    next_dl.addr := line-2;
    next_dl.fresh := true;
  endif;
  if next_dl.valid then
    next_dl.seq := next_seq;
    if new_check.valid then
      if new_check.kind = store & next_dl.addr = new_check.addr then
        if line = 0 then next_dl.fresh := L2_REFRESH; endif;
      endif;
    endif;
  endif;

  -- BLOCK REGISTERS
  dl_ready := !hold & valid_count + (port.valid ? 1 : 0) + (accepted ? 1 : 0) + 1 <= DEPTH;
  port := next_port;
  chk_port := new_check;
  ans_hit := hit;
  ans_sent := sent;
  egress2 := egress1;
  egress1 := next_egress;
  if commit then credits := credits - 1; endif;
  if credit_pipe2 then
    if credits = CREDITS then error "credit count above MESH_CREDITS"; endif;
    credits := credits + 1;
  endif;
  credit_pipe2 := credit_pipe1;
  credit_pipe1 := mesh_credit;
  mesh_credit := give_credit;
  dl := next_dl;
end;
end;

-- PROPERTIES
invariant "an entry is never both committed and cancelled"
  forall s: slot_t do ring[s].valid -> !(ring[s].committed & ring[s].cancelled) end;

liveness "every line is reported and the ring drains"
  count = 0 & !port.valid & !egress1.valid & !egress2.valid &
  forall s: slot_t do !ring[s].valid end;

liveness "a flit can always leave"
  egress2.valid & egress2.sent;
