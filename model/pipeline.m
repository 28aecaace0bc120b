const
  -- PREDICTOR
  TABLES: 3;
  NINDEX: 2;              -- index values of each table
  QUEUE: 4;
  MODIFY_AGE: 2;          -- cycles from a request's slot to its modify
  -- The forwarding registers hold versions 3 and 4 at the vote, so every older
  -- update can share version 5. With 4 a missed older register goes unseen.
  SETTLED: 5;
  FORWARD_DEPTH: 2;       -- updates forwarded into the vote and the modify stage
  FORWARD_PER_TABLE: true;  -- each table's forwarding compares its own index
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

  table_t: 0..TABLES-1;
  index_t: 0..NINDEX-1;
  version_t: 0..SETTLED;  -- cycles since the slot of the last update
  owner_t: enum {none, lookup, request};
  indices_t: array[table_t] of index_t;
  versions_t: array[table_t] of version_t;

  stage_t: record         -- an event or request after its read slot
    owner: owner_t;
    index: indices_t;
    row: versions_t;      -- macro output, then row register
    expect: versions_t;   -- ghost, the versions that the slot must see
  end;

  update_t: record
    valid: boolean;
    index: indices_t;
    value: versions_t;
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
  -- A counter holds the version of its last update instead of a 2-bit value.
  -- Forwarding never looks at the value, and an update that leaves a counter
  -- unchanged (saturated) would hide a wrong select.
  table: array[table_t] of array[index_t] of version_t;
  reference: array[table_t] of array[index_t] of version_t;  -- ghost, written in slot order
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

function takes_slot(event: boolean): boolean;
begin
  return FULL_QUEUE_TAKES_SLOT & queued = QUEUE | queued > 0 & !event;
end;

function aged(v: version_t): version_t;
begin
  if v = SETTLED then return SETTLED; endif;
  return v+1;
end;

procedure age_versions(var v: versions_t);
begin
  for t: table_t do v[t] := aged(v[t]); end;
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

procedure age_predictor();
begin
  for t: table_t do
    for i: index_t do
      table[t][i] := aged(table[t][i]);
      reference[t][i] := aged(reference[t][i]);
    end;
  end;
  if read_stage.owner != none then
    age_versions(read_stage.row);
    age_versions(read_stage.expect);
  endif;
  if vote_stage.owner != none then
    age_versions(vote_stage.row);
    age_versions(vote_stage.expect);
  endif;
  if newest.valid then age_versions(newest.value); endif;
  if older.valid then age_versions(older.value); endif;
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
  for t: table_t do
    for i: index_t do
      table[t][i] := SETTLED;
      reference[t][i] := SETTLED;
    end;
  end;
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
-- event: a lookup or fill (else an eviction, an ignored type or none)
-- i0, i1, i2: indices of the slot owner in tables 0, 1 and 2, all 0 for an empty slot
-- train: the sampler queues a request
-- The queue never looks at a request, so a request draws its indices when it
-- takes the slot rather than when it joins the queue.
ruleset event: boolean; i0: index_t; i1: index_t; i2: index_t; train: boolean do
rule "predictor cycle"
  unit = predictor & (!train | sampler_wait = 0) &
  (takes_slot(event) | event | i0 = 0 & i1 = 0 & i2 = 0)
==>
var
  slot: stage_t;
  value: version_t;
  key: table_t;
  next_newest: update_t;
begin
  -- READ SLOT
  clear_stage(slot);
  if takes_slot(event) then
    queued := queued - 1;
    slot.owner := request;
  elsif event then
    slot.owner := lookup;
  endif;
  if slot.owner != none then
    slot.index[0] := i0;
    slot.index[1] := i1;
    slot.index[2] := i2;
    for t: table_t do
      slot.row[t] := table[t][slot.index[t]];
      slot.expect[t] := reference[t][slot.index[t]];
      if slot.owner = request then reference[t][slot.index[t]] := 0; endif;
    end;
  endif;

  -- VOTE AND MODIFY
  clear_update(next_newest);
  if vote_stage.owner != none then
    for t: table_t do
      key := FORWARD_PER_TABLE ? t : 0;
      value := vote_stage.row[t];
      if FORWARD_DEPTH >= 2 & older.valid then
        if older.index[key] = vote_stage.index[key] then value := older.value[t]; endif;
      endif;
      if FORWARD_DEPTH >= 1 & newest.valid then
        if newest.index[key] = vote_stage.index[key] then value := newest.value[t]; endif;
      endif;
      if value != vote_stage.expect[t] then error "slot misses an earlier update or sees another"; endif;
      if vote_stage.owner = request then
        table[t][vote_stage.index[t]] := MODIFY_AGE;
        next_newest.valid := true;
        next_newest.index[t] := vote_stage.index[t];
        next_newest.value[t] := MODIFY_AGE;
      endif;
    end;
  endif;

  -- TRAINING QUEUE
  if train then
    if queued = QUEUE then error "training queue overflow"; endif;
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
  age_predictor();

  -- Clear the forwarding registers that no stage will read. This merges
  -- states and changes no vote.
  if vote_stage.owner = none then
    clear_update(older);
    if read_stage.owner = none then clear_update(newest); endif;
  endif;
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
invariant "each table equals the reference once no update is in flight"
  unit = predictor ->
  forall t: table_t do
    forall i: index_t do
      (read_stage.owner = request & read_stage.index[t] = i) |
      (vote_stage.owner = request & vote_stage.index[t] = i) |
      table[t][i] = reference[t][i]
    end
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
