-- Clapboard-SCB units exchanging messages, one message handled per rule firing

const
  LANES: 2;
  TAGS: 4;
  WRAP: 8;
  IN_FLIGHT: 3;
  POOL: 2;
  POSITIONS: 2;
  DEPTH: 1;
  PACKETS: 10;

type
  lane_t: 0 .. LANES - 1;
  tag_t: 0 .. WRAP - 1;
  short_t: 0 .. TAGS - 1;
  position_t: 0 .. POSITIONS - 1;
  planes_t: 0 .. 3;
  entry_t: 0 .. POOL - 1;
  tag_credit_t: 0 .. IN_FLIGHT;
  pool_credit_t: 0 .. POOL;
  fill_t: 0 .. DEPTH;
  place_t: 0 .. DEPTH - 1;
  packet_index_t: 1 .. PACKETS;
  phase_t: enum { IDLE, LIVE, OUTPUT, RUNNING, DONE };

  lookup_t: record
    tag: tag_t;
    position: position_t;
    read: planes_t;
    write: planes_t;
    barrier: tag_t;
    barrier_valid: boolean;
  end;

  decision_t: record
    wake: boolean;
    tag: tag_t;
    wait: boolean;
    wait_tag: tag_t;
  end;

  retired_t: record
    tag: tag_t;
    position: position_t;
  end;

  lookup_queue_t: record
    fill: fill_t;
    item: array [place_t] of lookup_t;
  end;

  decision_queue_t: record
    fill: fill_t;
    item: array [place_t] of decision_t;
  end;

  retired_queue_t: record
    fill: fill_t;
    item: array [place_t] of retired_t;
  end;

  record_t: record
    tag: tag_t;
    planes: planes_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tag: tag_t;
    wait: boolean;
    wait_tag: tag_t;
  end;

  output_t: record
    valid: boolean;
    tag: tag_t;
  end;

  descriptor_t: record
    position: position_t;
    write: planes_t;
  end;

  ghost_t: record
    phase: phase_t;
    position: position_t;
    write: planes_t;
    depends: tag_t;
    depends_valid: boolean;
  end;

var
  -- ingress
  allocate: tag_t;
  ingress_retire: tag_t;
  tag_credit: tag_credit_t;
  pool_credit: pool_credit_t;
  enable: planes_t;
  youngest: tag_t;
  youngest_valid: boolean;
  barrier: tag_t;
  barrier_valid: boolean;

  -- scoreboard
  lookups: lookup_queue_t;
  retirements: retired_queue_t;
  memory: array [position_t] of record_t;
  valid: array [position_t] of boolean;
  owner: array [short_t] of boolean;
  scoreboard_retire: tag_t;

  -- wait pool and dispatch merge
  decisions: decision_queue_t;
  pool: array [entry_t] of entry_rec_t;
  output: array [lane_t] of output_t;
  pool_retire: tag_t;

  -- retire
  completed: array [short_t] of boolean;
  dispatched: array [short_t] of boolean;
  retire: tag_t;
  descriptor: array [short_t] of descriptor_t;

  -- reference state for the checks
  ghost: array [tag_t] of ghost_t;
  ghost_release: tag_t;
  ghost_youngest: tag_t;
  ghost_youngest_valid: boolean;
  ghost_barrier: tag_t;
  ghost_barrier_valid: boolean;

function band(a: planes_t; b: planes_t): planes_t;
begin
  return (a % 2) * (b % 2) + 2 * ((a / 2) * (b / 2));
end;

function bor(a: planes_t; b: planes_t): planes_t;
begin
  return a + b - band(a, b);
end;

function distance(x: tag_t; base: tag_t): tag_t;
begin
  return (x + WRAP - base) % WRAP;
end;

function pending(w: tag_t; t: tag_t; r: tag_t): boolean;
var near: 0 .. TAGS - 1;
var span: 0 .. TAGS - 1;
begin
  near := (t + WRAP - w) % TAGS;
  span := (t + WRAP - r) % TAGS;
  return near >= 1 & near <= span;
end;

function in_flight(w: tag_t; t: tag_t; r: tag_t): boolean;
begin
  return distance(w, r) < distance(t, r);
end;

function wait_retired(w: tag_t; r: tag_t): boolean;
begin
  return distance(w, r) >= WRAP / 2;
end;

function entry_ready(e: entry_t): boolean;
begin
  return pool[e].valid & (!pool[e].wait | wait_retired(pool[e].wait_tag, pool_retire));
end;

procedure ghost_released(x: tag_t);
begin
  for i: tag_t do
    if ghost[i].phase != IDLE & ghost[i].depends_valid then
      if ghost[i].depends = x then
        ghost[i].depends_valid := false;
        undefine ghost[i].depends;
      endif;
    endif;
  endfor;
  if ghost_youngest_valid then
    if ghost_youngest = x then
      ghost_youngest_valid := false;
      undefine ghost_youngest;
    endif;
  endif;
  if ghost_barrier_valid then
    if ghost_barrier = x then
      ghost_barrier_valid := false;
      undefine ghost_barrier;
    endif;
  endif;
  undefine ghost[x];
  ghost[x].phase := IDLE;
  ghost_release := (x + 1) % WRAP;
end;

procedure ingress_retired(x: tag_t);
begin
  assert x = ingress_retire "ingress told of a retirement out of order";
  if youngest_valid then
    if youngest = x then
      youngest_valid := false;
      undefine youngest;
    endif;
  endif;
  if barrier_valid then
    if barrier = x then
      barrier_valid := false;
      undefine barrier;
    endif;
  endif;
  ingress_retire := (x + 1) % WRAP;
  tag_credit := tag_credit + 1;
end;

procedure load_output(g: lane_t; x: tag_t);
begin
  assert !output[g].valid "output register loaded while full";
  assert x % LANES = g "block on another group's dispatch lane";
  assert ghost[x].phase = LIVE "block dispatched twice";
  assert !ghost[x].depends_valid "block dispatched before the release of a block it depends on";
  ghost[x].phase := OUTPUT;
  output[g].valid := true;
  output[g].tag := x;
  pool_credit := pool_credit + 1;
end;

startstate
begin
  allocate := 0;
  ingress_retire := 0;
  tag_credit := IN_FLIGHT;
  pool_credit := POOL;
  enable := 3;
  undefine youngest;
  youngest_valid := false;
  undefine barrier;
  barrier_valid := false;

  undefine lookups;
  lookups.fill := 0;
  undefine retirements;
  retirements.fill := 0;
  undefine memory;
  for p: position_t do valid[p] := false; endfor;
  for t: short_t do
    owner[t] := false;
    completed[t] := false;
    dispatched[t] := false;
  endfor;
  scoreboard_retire := 0;

  undefine decisions;
  decisions.fill := 0;
  undefine pool;
  for e: entry_t do pool[e].valid := false; endfor;
  undefine output;
  for g: lane_t do output[g].valid := false; endfor;
  pool_retire := 0;

  retire := 0;
  undefine descriptor;

  undefine ghost;
  for t: tag_t do ghost[t].phase := IDLE; endfor;
  ghost_release := 0;
  undefine ghost_youngest;
  ghost_youngest_valid := false;
  undefine ghost_barrier;
  ghost_barrier_valid := false;
end;

-- rasterizer and ingress: request, decode, tag, slot barrier, lookup

ruleset i: packet_index_t do
rule "request"
  tag_credit >= 1 & pool_credit >= 1 & lookups.fill < DEPTH
==>
var
  p: position_t;
  read: planes_t;
  write: planes_t;
  t: tag_t;
  found: boolean;
  depends: tag_t;
begin
  if i <= 3 * POSITIONS then
    p := (i - 1) / 3;
    read := 0;
    write := 0;
    switch (i - 1) % 3
      case 0: read := 1;
      case 1: write := 1;
      case 2: write := 2;
    endswitch;
    read := band(read, enable);
    write := band(write, enable);
    t := allocate;
    assert ghost[t].phase = IDLE "tag given out while in flight";

    -- reference dependencies in request order
    found := false;
    for k: tag_t do
      if ghost[k].phase != IDLE & ghost[k].position = p & band(ghost[k].write, bor(read, write)) != 0 then
        if !found | distance(k, ghost_release) > distance(depends, ghost_release) then
          depends := k;
          found := true;
        endif;
      endif;
    endfor;
    undefine ghost[t];
    ghost[t].phase := LIVE;
    ghost[t].position := p;
    ghost[t].write := write;
    if ghost_barrier_valid then
      if !found | distance(ghost_barrier, ghost_release) > distance(depends, ghost_release) then
        depends := ghost_barrier;
        found := true;
      endif;
    endif;
    ghost[t].depends_valid := found;
    if found then ghost[t].depends := depends; endif;
    ghost_youngest := t;
    ghost_youngest_valid := true;

    assert isundefined(descriptor[t % TAGS].position) "descriptor overwritten before it was read";
    descriptor[t % TAGS].position := p;
    descriptor[t % TAGS].write := write;

    lookups.item[lookups.fill].tag := t;
    lookups.item[lookups.fill].position := p;
    lookups.item[lookups.fill].read := read;
    lookups.item[lookups.fill].write := write;
    lookups.item[lookups.fill].barrier_valid := barrier_valid;
    if barrier_valid then lookups.item[lookups.fill].barrier := barrier; endif;
    lookups.fill := lookups.fill + 1;

    youngest := t;
    youngest_valid := true;
    allocate := (t + 1) % WRAP;
    tag_credit := tag_credit - 1;
    pool_credit := pool_credit - 1;
  elsif i = 3 * POSITIONS + 1 then
    enable := 1;
  elsif i = 3 * POSITIONS + 2 then
    enable := 3;
  else
    -- flush and barrier are ordered alike
    barrier_valid := youngest_valid;
    if youngest_valid then barrier := youngest; else undefine barrier; endif;
    ghost_barrier_valid := ghost_youngest_valid;
    if ghost_youngest_valid then ghost_barrier := ghost_youngest; else undefine ghost_barrier; endif;
  endif;
end;
end;

-- scoreboard: lookup

rule "lookup"
  lookups.fill > 0 & decisions.fill < DEPTH
==>
var
  m: lookup_t;
  t: tag_t;
  p: position_t;
  record_pending: boolean;
  writer_tag: tag_t;
  position_wait: boolean;
  barrier_wait: boolean;
  d: decision_t;
begin
  m := lookups.item[0];
  for k: place_t do
    if k + 1 < lookups.fill then lookups.item[k] := lookups.item[k + 1]; endif;
  endfor;
  undefine lookups.item[lookups.fill - 1];
  lookups.fill := lookups.fill - 1;
  t := m.tag;
  p := m.position;
  owner[t % TAGS] := false;

  record_pending := false;
  if valid[p] then
    record_pending := pending(memory[p].tag, t, scoreboard_retire);
    assert record_pending = in_flight(memory[p].tag, t, scoreboard_retire)
      "pending test disagrees with the record's writer";
    if record_pending then
      writer_tag := (t + WRAP - (t + WRAP - memory[p].tag) % TAGS) % WRAP;
    endif;
  endif;
  position_wait := record_pending & band(memory[p].planes, bor(m.read, m.write)) != 0;
  if record_pending & !position_wait then cover "pending writer of other planes" true; endif;
  if retirements.fill > 0 then cover "lookup ahead of a release clear" true; endif;
  barrier_wait := false;
  if m.barrier_valid then
    barrier_wait := pending(m.barrier, t, scoreboard_retire);
    assert barrier_wait = in_flight(m.barrier, t, scoreboard_retire)
      "pending test disagrees with the barrier tag";
  endif;
  if barrier_wait then cover "barrier wait" true; endif;
  if position_wait & ghost[writer_tag].phase != IDLE then
    assert ghost[writer_tag].position = p & ghost[writer_tag].write != 0
      "block waits on a tag that is not a writer of its position";
  endif;

  undefine d;
  d.wake := false;
  d.tag := t;
  d.wait := position_wait | barrier_wait;
  if position_wait & barrier_wait then
    if distance(writer_tag, scoreboard_retire) > distance(m.barrier, scoreboard_retire) then
      d.wait_tag := writer_tag;
    else
      d.wait_tag := m.barrier;
    endif;
  elsif position_wait then
    d.wait_tag := writer_tag;
  elsif barrier_wait then
    d.wait_tag := m.barrier;
  endif;
  decisions.item[decisions.fill] := d;
  decisions.fill := decisions.fill + 1;

  if m.write != 0 then
    if valid[p] then owner[memory[p].tag % TAGS] := false; endif;
    memory[p].tag := t;
    if record_pending then
      if band(m.write, memory[p].planes) != memory[p].planes then cover "planes joined" true; endif;
      memory[p].planes := bor(m.write, memory[p].planes);
    else
      memory[p].planes := m.write;
    endif;
    valid[p] := true;
    owner[t % TAGS] := true;
  endif;
end;

-- scoreboard: release clear, then on to the pool

rule "release clear"
  retirements.fill > 0 & decisions.fill < DEPTH
==>
var
  m: retired_t;
begin
  m := retirements.item[0];
  for k: place_t do
    if k + 1 < retirements.fill then retirements.item[k] := retirements.item[k + 1]; endif;
  endfor;
  undefine retirements.item[retirements.fill - 1];
  retirements.fill := retirements.fill - 1;
  assert m.tag = scoreboard_retire "scoreboard told of a retirement out of order";
  if owner[m.tag % TAGS] then
    valid[m.position] := false;
    undefine memory[m.position];
  else
    cover "retired writer already replaced" true;
  endif;
  undefine owner[m.tag % TAGS];
  scoreboard_retire := (m.tag + 1) % WRAP;
  undefine decisions.item[decisions.fill];
  decisions.item[decisions.fill].wake := true;
  decisions.item[decisions.fill].tag := m.tag;
  decisions.fill := decisions.fill + 1;
end;

-- wait pool and dispatch merge

rule "park or wake"
  decisions.fill > 0
==>
var
  m: decision_t;
  g: lane_t;
  found: boolean;
  chosen: entry_t;
begin
  m := decisions.item[0];
  for k: place_t do
    if k + 1 < decisions.fill then decisions.item[k] := decisions.item[k + 1]; endif;
  endfor;
  undefine decisions.item[decisions.fill - 1];
  decisions.fill := decisions.fill - 1;
  if m.wake then
    assert m.tag = pool_retire "pool told of a retirement out of order";
    pool_retire := (m.tag + 1) % WRAP;
    ingress_retired(m.tag);
  else
    g := m.tag % LANES;
    if !m.wait & !output[g].valid then
      load_output(g, m.tag);
    else
      found := false;
      for e: entry_t do
        if !found & !pool[e].valid then
          chosen := e;
          found := true;
        endif;
      endfor;
      assert found "decision finds the pool full";
      if !m.wait then cover "hazard-free block parked" true; endif;
      pool[chosen].valid := true;
      pool[chosen].tag := m.tag;
      pool[chosen].wait := m.wait;
      if m.wait then pool[chosen].wait_tag := m.wait_tag; endif;
    endif;
  endif;
end;

ruleset e: entry_t do
rule "ready entry to output"
  entry_ready(e) & !output[pool[e].tag % LANES].valid
  & !(exists f: entry_t do f != e & entry_ready(f) & pool[f].tag % LANES = pool[e].tag % LANES
        & distance(pool[f].tag, pool_retire) < distance(pool[e].tag, pool_retire) end)
==>
begin
  if pool[e].wait then cover "woken entry dispatched" true; endif;
  load_output(pool[e].tag % LANES, pool[e].tag);
  undefine pool[e];
  pool[e].valid := false;
end;
end;

-- warp scheduler and shader array

ruleset g: lane_t do
rule "dispatch"
  output[g].valid
==>
begin
  assert ghost[output[g].tag].phase = OUTPUT "handshake of a block not in its output register";
  ghost[output[g].tag].phase := RUNNING;
  dispatched[output[g].tag % TAGS] := true;
  undefine output[g];
  output[g].valid := false;
end;
end;

ruleset c: short_t do
rule "completion"
  true
==>
begin
  if dispatched[c] then
    if completed[c] then cover "duplicate completion" true; endif;
    for i: tag_t do
      if i % TAGS = c & ghost[i].phase = RUNNING then ghost[i].phase := DONE; endif;
    endfor;
    completed[c] := true;
  endif;
end;
end;

-- retire and release

rule "retire and release"
  completed[retire % TAGS] & retirements.fill < DEPTH
==>
var
  x: tag_t;
begin
  x := retire;
  assert ghost[x].phase = DONE "tag retires without a counted completion";
  assert x = ghost_release "release out of tag order";
  assert descriptor[x % TAGS].position = ghost[x].position
         & descriptor[x % TAGS].write = ghost[x].write
    "release carries another block's descriptor";
  retirements.item[retirements.fill].tag := x;
  retirements.item[retirements.fill].position := descriptor[x % TAGS].position;
  retirements.fill := retirements.fill + 1;
  undefine descriptor[x % TAGS];
  completed[x % TAGS] := false;
  dispatched[x % TAGS] := false;
  ghost_released(x);
  retire := (x + 1) % WRAP;
end;

invariant "valid record names a writer the scoreboard has seen retire"
  forall p: position_t do
    valid[p] -> (in_flight(memory[p].tag, allocate, scoreboard_retire)
                 & (ghost[memory[p].tag].phase != IDLE
                    -> (ghost[memory[p].tag].position = p & ghost[memory[p].tag].write != 0)))
  end;

liveness "every block is released"
  forall i: tag_t do ghost[i].phase = IDLE end;
