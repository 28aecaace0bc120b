const
  -- PREDICTOR
  NSIG: 2;
  QUEUE: 4;
  FORWARD_DEPTH: 2;       -- updates forwarded into the vote and the modify stage
  FULL_QUEUE_TAKES_SLOT: true;  -- a full queue takes the slot of a lookup or fill

  -- RING
  DEPTH: 2;
  CREDITS: 1;
  NADDR: 2;
  COMMIT_BYPASS: true;    -- an entry that commits in the check cycle answers sent
  READY_COUNTS_PORT: true;  -- dl_ready counts the line in the port register
  CREDIT_PULSES_COUNTED: true;  -- mesh_credit pulses reach the counter

type
  unit_t: enum {predictor, ring};

  sig_t: 0..NSIG-1;
  count_t: 0..3;
  qpos_t: 0..QUEUE-1;
  owner_t: enum {none, lookup, request};

  request_t: record
    sig: sig_t;
    dead: boolean;
  end;

  stage_t: record         -- an event or request after its read slot
    owner: owner_t;
    sig: sig_t;
    dead: boolean;
    row: count_t;         -- macro output, then row register
    expect: count_t;      -- ghost, the counter that the slot must see
  end;

  update_t: record
    valid: boolean;
    sig: sig_t;
    value: count_t;
  end;

  slot_t: 0..DEPTH-1;
  addr_t: 0..NADDR-1;
  seq_t: 0..2;
  pos_t: 0..DEPTH;
  kind_t: enum {fill, snoop, store};

  data_t: record          -- ghost contents of a data or header word
    addr: addr_t;
    seq: seq_t;
    fresh: boolean;
  end;

  line_t: record
    valid: boolean;
    data: data_t;
  end;

  flags_t: record
    valid: boolean;
    tag: addr_t;
    cancelled: boolean;
    committed: boolean;
    gone: boolean;
    linger: boolean;
  end;

  egress_t: record
    valid: boolean;
    sent: boolean;
    slot: slot_t;
  end;

  report_t: record
    valid: boolean;
    sent: boolean;
    slot: slot_t;
    header: data_t;
    flit: data_t;
  end;

  check_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
  end;

  record_t: record
    addr: addr_t;
    seq: seq_t;
    clean: boolean;
    must_cancel: boolean;
  end;

  open_t: record
    valid: boolean;
    kind: kind_t;
    age: 0..3;
    match: array[pos_t] of boolean;
    any_sent: boolean;
    any_other: boolean;
    hit: boolean;
    sent: boolean;
  end;

var
  unit: unit_t;

  -- PREDICTOR
  table: array[sig_t] of count_t;     -- one table stands for all three
  reference: array[sig_t] of count_t; -- ghost, updated in slot order
  queue: array[qpos_t] of request_t;
  queued: 0..QUEUE;
  sampler_wait: 0..2;
  read_stage: stage_t;                -- cycle after the slot, macro output
  vote_stage: stage_t;                -- vote and modify, row register
  newest: update_t;                   -- modified in the previous cycle
  older: update_t;                    -- modified two cycles ago

  -- RING
  shared_tag: boolean;
  dl: line_t;
  fifo: array[pos_t] of record_t;
  count: 0..DEPTH+1;
  next_seq: seq_t;
  open: open_t;
  dl_ready: boolean;
  port: line_t;
  chk_port: check_t;
  ans_hit: boolean;
  ans_sent: boolean;
  flags: array[slot_t] of flags_t;
  data_macro: array[slot_t] of data_t;
  header_macro: array[slot_t] of data_t;
  head: slot_t;
  tail: slot_t;
  egress: egress_t;
  data_out: data_t;
  header_out: data_t;
  out: report_t;                      -- dl_done_* and mesh_* pins
  credits: 0..CREDITS;
  credit_pipe1: boolean;
  credit_pipe2: boolean;
  mesh_held: 0..CREDITS;
  mesh_credit: boolean;

-- PREDICTOR FUNCTIONS

function step_counter(c: count_t; dead: boolean): count_t;
begin
  if dead then
    if c = 3 then return 3; endif;
    return c+1;
  endif;
  if c = 0 then return 0; endif;
  return c-1;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.owner := none;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

-- RING FUNCTIONS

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
  undefine l;
  l.valid := false;
end;

procedure clear_flags(var f: flags_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_egress(var e: egress_t);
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

procedure make_stale(a: addr_t);
begin
  if dl.valid then
    if dl.data.addr = a then dl.data.fresh := false; endif;
  endif;
  if port.valid then
    if port.data.addr = a then port.data.fresh := false; endif;
  endif;
  for s: slot_t do
    if !isundefined(data_macro[s].addr) then
      if data_macro[s].addr = a then data_macro[s].fresh := false; endif;
    endif;
  end;
  if egress.valid then
    if egress.sent then
      if data_out.addr = a then data_out.fresh := false; endif;
    endif;
  endif;
  if out.valid then
    if out.sent then
      if out.flit.addr = a then out.flit.fresh := false; endif;
    endif;
  endif;
  for p: pos_t do
    if p < count then
      if fifo[p].addr = a then fifo[p].clean := false; endif;
    endif;
  end;
end;

procedure clear_ring();
begin
  undefine shared_tag;
  undefine dl;
  undefine fifo;
  undefine count;
  undefine next_seq;
  undefine open;
  undefine dl_ready;
  undefine port;
  undefine chk_port;
  undefine ans_hit;
  undefine ans_sent;
  undefine flags;
  undefine data_macro;
  undefine header_macro;
  undefine head;
  undefine tail;
  undefine egress;
  undefine data_out;
  undefine header_out;
  undefine out;
  undefine credits;
  undefine credit_pipe1;
  undefine credit_pipe2;
  undefine mesh_held;
  undefine mesh_credit;
end;

procedure clear_predictor();
begin
  undefine table;
  undefine reference;
  undefine queue;
  undefine queued;
  undefine sampler_wait;
  undefine read_stage;
  undefine vote_stage;
  undefine newest;
  undefine older;
end;

-- START
-- The two pipelines share no state, so each run checks one of them.

startstate "predictor"
  unit := predictor;
  clear_ring();
  for s: sig_t do
    table[s] := 0;
    reference[s] := 0;
  end;
  undefine queue;
  queued := 0;
  sampler_wait := 0;
  clear_stage(read_stage);
  clear_stage(vote_stage);
  clear_update(newest);
  clear_update(older);
end;

ruleset tags_shared: boolean do
startstate "ring"
  unit := ring;
  clear_predictor();
  shared_tag := tags_shared;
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
  for s: slot_t do clear_flags(flags[s]); end;
  undefine data_macro;
  undefine header_macro;
  head := 0;
  tail := 0;
  clear_egress(egress);
  undefine data_out;
  undefine header_out;
  clear_report(out);
  credits := CREDITS;
  credit_pipe1 := false;
  credit_pipe2 := false;
  mesh_held := 0;
  mesh_credit := false;
end;
end;

-- PREDICTOR CYCLE
-- event: 0 eviction, ignored type or none, 1+s lookup or fill of signature s
-- train: 0 none, 1+2s+d request for signature s, dead when d = 1
ruleset event: 0..NSIG; train: 0..2*NSIG do
rule "predictor cycle"
  unit = predictor & (train = 0 | sampler_wait = 0)
==>
var
  slot: stage_t;
  value: count_t;
  taken: request_t;
  next_newest: update_t;
begin
  -- READ SLOT
  clear_stage(slot);
  if FULL_QUEUE_TAKES_SLOT & queued = QUEUE | queued > 0 & event = 0 then
    taken := queue[0];
    for q: qpos_t do
      if q < QUEUE-1 then queue[q] := queue[q+1]; endif;
    end;
    undefine queue[QUEUE-1];
    queued := queued - 1;
    slot.owner := request;
    slot.sig := taken.sig;
    slot.dead := taken.dead;
  elsif event > 0 then
    slot.owner := lookup;
    slot.sig := event-1;
  endif;
  if slot.owner != none then
    slot.expect := reference[slot.sig];
    if slot.owner = request then
      reference[slot.sig] := step_counter(reference[slot.sig], slot.dead);
    endif;
    slot.row := table[slot.sig];
  endif;

  -- VOTE AND MODIFY
  clear_update(next_newest);
  if vote_stage.owner != none then
    value := vote_stage.row;
    if FORWARD_DEPTH >= 2 & older.valid then
      if older.sig = vote_stage.sig then value := older.value; endif;
    endif;
    if FORWARD_DEPTH >= 1 & newest.valid then
      if newest.sig = vote_stage.sig then value := newest.value; endif;
    endif;
    if value != vote_stage.expect then error "counter update not seen by a later slot"; endif;
    if vote_stage.owner = request then
      value := step_counter(value, vote_stage.dead);
      table[vote_stage.sig] := value;
      next_newest.valid := true;
      next_newest.sig := vote_stage.sig;
      next_newest.value := value;
    endif;
  endif;

  -- TRAINING QUEUE
  if train > 0 then
    if queued = QUEUE then error "training queue overflow"; endif;
    queue[queued].sig := (train-1)/2;
    queue[queued].dead := (train-1)%2 = 1;
    queued := queued + 1;
    sampler_wait := 2;
  elsif sampler_wait > 0 then
    sampler_wait := sampler_wait - 1;
  endif;

  -- REGISTERS
  vote_stage := read_stage;
  read_stage := slot;
  older := newest;
  newest := next_newest;
end;
end;

-- RING CYCLE
-- line: 0 keep dl_*, 1 withdraw, 2+a present address a
-- check: 0 none, else 3a+1 fill, 3a+2 snoop, 3a+3 store on address a
ruleset line: 0..NADDR+1; check: 0..3*NADDR; give_credit: boolean do
rule "ring cycle"
  unit = ring &
  (check = 0 | !open.valid) &
  (!give_credit | mesh_held > 0)
==>
var
  accepted: boolean;
  valid_count: 0..DEPTH;
  tail_busy: boolean;
  write_data: boolean;
  leave: boolean;
  commit: boolean;
  h: slot_t;
  hit: boolean;
  sent: boolean;
  port_match: boolean;
  new_check: check_t;
  rep: report_t;
  next_egress: egress_t;
  next_out: report_t;
  next_port: line_t;
  next_dl: line_t;
  a: addr_t;
begin
  clear_check(new_check);
  if check > 0 then
    new_check.valid := true;
    new_check.addr := (check-1)/3;
    if (check-1)%3 = 0 then new_check.kind := fill;
    elsif (check-1)%3 = 1 then new_check.kind := snoop;
    else new_check.kind := store;
    endif;
  endif;

  -- STORE
  if new_check.valid then
    if new_check.kind = store then make_stale(new_check.addr); endif;
  endif;

  accepted := dl.valid & dl_ready;
  valid_count := 0;
  for s: slot_t do
    if flags[s].valid then valid_count := valid_count + 1; endif;
  end;
  tail_busy := flags[tail].valid;
  write_data := port.valid;

  -- HEAD DECISION
  h := head;
  leave := false;
  if flags[h].valid then
    leave := !flags[h].gone & (flags[h].cancelled | credits > 0 & !write_data);
  endif;
  commit := leave & !flags[h].cancelled;

  -- ADDRESS MATCH
  hit := false;
  sent := false;
  port_match := false;
  if chk_port.valid then
    for s: slot_t do
      if flags[s].valid then
        if ptag(flags[s].tag) = ptag(chk_port.addr) then
          if flags[s].committed | (COMMIT_BYPASS & commit & s = h) then
            sent := true;
          else
            hit := true;
            if chk_port.kind != snoop then flags[s].cancelled := true; endif;
          endif;
        endif;
      endif;
    end;
    if port.valid then
      if ptag(port.data.addr) = ptag(chk_port.addr) then
        hit := true;
        port_match := chk_port.kind != snoop;
      endif;
    endif;
  endif;

  -- EGRESS
  clear_egress(next_egress);
  if leave then
    if commit & write_data then error "data macro read and written at one edge"; endif;
    next_egress.valid := true;
    next_egress.sent := commit;
    next_egress.slot := h;
    flags[h].gone := true;
    if commit then flags[h].committed := true; endif;
    head := next_slot(h);
  endif;

  -- FLIT AND REPORT REGISTERS
  clear_report(next_out);
  if egress.valid then
    next_out.valid := true;
    next_out.sent := egress.sent;
    next_out.slot := egress.slot;
    next_out.header := header_out;
    if egress.sent then next_out.flit := data_out; endif;
  endif;

  -- MESH TAKES THE FLIT
  rep := out;
  if rep.valid then
    if rep.sent then
      if mesh_held = CREDITS then error "flit without a free mesh buffer"; endif;
      mesh_held := mesh_held + 1;
    endif;
  endif;
  if give_credit then mesh_held := mesh_held - 1; endif;

  -- FREE AND LINGER
  for s: slot_t do
    if flags[s].valid then
      if flags[s].linger then
        clear_flags(flags[s]);
        undefine data_macro[s];
        undefine header_macro[s];
      endif;
    endif;
  end;
  if rep.valid then flags[rep.slot].linger := true; endif;

  -- L2 RECORDS THE ACCEPTED LINE
  clear_line(next_port);
  if accepted then
    next_port := dl;
    if count = DEPTH then error "more unreported lines than entries"; endif;
    fifo[count].addr := dl.data.addr;
    fifo[count].seq := dl.data.seq;
    fifo[count].clean := true;
    if new_check.valid then
      if new_check.kind = store & new_check.addr = dl.data.addr then fifo[count].clean := false; endif;
    endif;
    fifo[count].must_cancel := false;
    count := count + 1;
    next_seq := (next_seq + 1) % 3;
  endif;

  -- L2 LAUNCHES A CHECK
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
    if fifo[0].seq != rep.header.seq | fifo[0].addr != rep.header.addr then
      error "report out of acceptance order";
    endif;
    if rep.sent then
      if rep.flit.seq != rep.header.seq | rep.flit.addr != rep.header.addr then
        error "flit and report name different lines";
      endif;
      if fifo[0].must_cancel then error "line sent after a store or fill answered hit"; endif;
      if fifo[0].clean & !rep.flit.fresh then error "L2 drops a line that left with old data"; endif;
    endif;
    if open.valid then
      if open.match[0] then
        if rep.sent then open.any_sent := true; else open.any_other := true; endif;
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

  -- MACRO OUTPUTS
  -- Read in this cycle's edge, so a same-edge write is not seen.
  undefine data_out;
  undefine header_out;
  if leave then
    header_out := header_macro[h];
    if commit then data_out := data_macro[h]; endif;
  endif;

  -- ALLOCATE AND WRITE THE MACROS
  if write_data then
    if tail_busy then error "line written over a valid entry"; endif;
    flags[tail].valid := true;
    flags[tail].tag := port.data.addr;
    flags[tail].cancelled := port_match;
    flags[tail].committed := false;
    flags[tail].gone := false;
    flags[tail].linger := false;
    data_macro[tail] := port.data;
    header_macro[tail] := port.data;
    undefine header_macro[tail].fresh;
    tail := next_slot(tail);
  endif;

  -- NEXT DL PINS
  next_dl := dl;
  if accepted | line = 1 then clear_line(next_dl); endif;
  if line >= 2 then
    next_dl.valid := true;
    next_dl.data.addr := line-2;
    next_dl.data.fresh := true;
  endif;
  if next_dl.valid then
    next_dl.data.seq := next_seq;
    if new_check.valid then
      if new_check.kind = store & next_dl.data.addr = new_check.addr then
        next_dl.data.fresh := true;
      endif;
    endif;
  endif;

  -- BLOCK REGISTERS
  dl_ready := valid_count + (READY_COUNTS_PORT & port.valid ? 1 : 0) + (accepted ? 1 : 0) + 1 <= DEPTH;
  port := next_port;
  chk_port := new_check;
  ans_hit := hit;
  ans_sent := sent;
  out := next_out;
  egress := next_egress;
  if commit then credits := credits - 1; endif;
  if credit_pipe2 then
    if credits = CREDITS then error "credit count above MESH_CREDITS"; endif;
    credits := credits + 1;
  endif;
  credit_pipe2 := credit_pipe1;
  credit_pipe1 := CREDIT_PULSES_COUNTED & mesh_credit;
  mesh_credit := give_credit;
  dl := next_dl;
end;
end;

-- PROPERTIES
invariant "table equals the reference once no update is in flight"
  unit = predictor ->
  forall s: sig_t do
    (read_stage.owner = request & read_stage.sig = s) |
    (vote_stage.owner = request & vote_stage.sig = s) |
    table[s] = reference[s]
  end;

invariant "an entry is never both committed and cancelled"
  unit = ring ->
  forall s: slot_t do flags[s].valid -> !(flags[s].committed & flags[s].cancelled) end;

liveness "every line is reported and the ring drains"
  unit = predictor |
  count = 0 & !port.valid & !egress.valid & !out.valid &
  forall s: slot_t do !flags[s].valid end;

liveness "a flit can always leave"
  unit = predictor | out.valid & out.sent;
