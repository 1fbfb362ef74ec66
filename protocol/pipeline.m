-- Clapboard-SCB pipeline, one rule firing per clock edge

const
  LANES: 2;
  TAGS: 4;
  WRAP: 8;
  IN_FLIGHT: 4;
  POOL: 4;
  POSITIONS: 2;
  SLOTS: 2;
  WORDS: 2;
  REFUSALS: 1;
  DRAIN: 24;
  FIRST: 6;
  SECOND: 5;

type
  lane_t: 0 .. LANES - 1;
  count_t: 0 .. LANES;
  tag_t: 0 .. WRAP - 1;
  short_t: 0 .. TAGS - 1;
  completion_t: 0 .. TAGS;
  position_t: 0 .. POSITIONS - 1;
  slot_t: 0 .. SLOTS - 1;
  word_t: 0 .. WORDS - 1;
  planes_t: 0 .. 3;
  entry_t: 0 .. POOL - 1;
  tag_credit_t: 0 .. IN_FLIGHT;
  pool_credit_t: 0 .. POOL;
  refusal_t: 0 .. REFUSALS;
  code_t: 0 .. 6;
  first_t: 0 .. FIRST;
  second_t: 0 .. SECOND;
  kind_t: enum { BLOCK, FLUSH, BARRIER };
  phase_t: enum { IDLE, LIVE, OUTPUT, RUNNING, DONE };

  packet_t: record
    valid: boolean;
    kind: kind_t;
    position: position_t;
    read: planes_t;
    write: planes_t;
    slot: slot_t;
    sequence: tag_t;
  end;

  block_t: record
    valid: boolean;
    tag: tag_t;
    position: position_t;
    read: planes_t;
    write: planes_t;
    barrier: tag_t;
    barrier_valid: boolean;
  end;

  -- the design keeps tag % TAGS, the wrap bit is kept for the checks
  record_t: record
    tag: tag_t;
    planes: planes_t;
  end;

  lookup_t: record
    valid: boolean;
    tag: tag_t;
    wait: boolean;
    wait_tag: tag_t;
  end;

  output_t: record
    valid: boolean;
    tag: tag_t;
  end;

  slot_state_t: record
    youngest: tag_t;
    youngest_valid: boolean;
    barrier: tag_t;
    barrier_valid: boolean;
  end;

  descriptor_t: record
    position: position_t;
    write: planes_t;
  end;

  read_t: record
    valid: boolean;
    tag: tag_t;
    position: position_t;
    write: planes_t;
  end;

  ghost_t: record
    phase: phase_t;
    position: position_t;
    write: planes_t;
    depends: tag_t;
    depends_valid: boolean;
    barrier: tag_t;
    barrier_valid: boolean;
  end;

var
  -- ingress
  request: array [lane_t] of packet_t;
  skid: array [lane_t] of packet_t;
  allocate: tag_t;
  tag_credit: tag_credit_t;
  pool_credit: pool_credit_t;
  pool_return: count_t;
  slots: array [slot_t] of slot_state_t;
  refusal: array [lane_t] of refusal_t;
  reserved: boolean;

  -- I2, S, D and output
  stage_i2: array [lane_t] of block_t;
  stage_s: array [lane_t] of block_t;
  s_word: word_t;
  s_valid: array [position_t] of boolean;
  s_record: array [position_t] of record_t;
  last_write: boolean;
  last_word: word_t;
  last_set: array [position_t] of boolean;
  last_record: array [position_t] of record_t;
  stage_d: array [lane_t] of lookup_t;
  output: array [lane_t] of output_t;

  -- scoreboard
  memory: array [position_t] of record_t;
  valid: array [position_t] of boolean;
  owner: array [short_t] of boolean;
  descriptor: array [short_t] of descriptor_t;

  -- wait pool
  pool: array [entry_t] of lookup_t;
  freed: array [entry_t] of boolean;
  older: array [entry_t] of array [entry_t] of boolean;
  pool_retire: tag_t;

  -- retire
  completion: completion_t;
  completed: array [short_t] of boolean;
  dispatched: array [short_t] of boolean;
  retire: tag_t;
  release: array [lane_t] of read_t;

  -- reference state for the checks
  ghost: array [tag_t] of ghost_t;
  ghost_allocate: tag_t;
  ghost_release: tag_t;
  ghost_slots: array [slot_t] of slot_state_t;

-- helpers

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

function slot_of(p: position_t): slot_t;
begin
  return p;
end;

-- both positions sit in scoreboard bank 0, in different words
function word_of(p: position_t): word_t;
begin
  return p;
end;

-- the specification's test on 8-bit tags
function pending(w: tag_t; t: tag_t; r: tag_t): boolean;
var near: 0 .. TAGS - 1;
var span: 0 .. TAGS - 1;
begin
  near := (t + WRAP - w) % TAGS;
  span := (t + WRAP - r) % TAGS;
  return near >= 1 & near <= span;
end;

-- the same test with wrap bits, for the checks
function in_flight(w: tag_t; t: tag_t; r: tag_t): boolean;
begin
  return distance(w, r) < distance(t, r);
end;

function wait_retired(w: tag_t; r: tag_t): boolean;
begin
  return distance(w, r) >= WRAP / 2;
end;

function retiring(t: tag_t; base: tag_t; n: count_t): boolean;
begin
  return distance(t, base) < n;
end;

function retiring_short(t: short_t; base: tag_t; n: count_t): boolean;
begin
  return exists k: lane_t do k < n & (base + k) % TAGS = t end;
end;

function ready(): boolean;
begin
  return (forall l: lane_t do !skid[l].valid end)
         & tag_credit >= LANES & pool_credit >= LANES;
end;

function entry_ready(e: entry_t): boolean;
begin
  return pool[e].valid & (!pool[e].wait | wait_retired(pool[e].wait_tag, pool_retire));
end;

procedure clear_packet(var p: packet_t);
begin
  undefine p;
  p.valid := false;
end;

-- packet codes: blocks, then barrier and flush; lane 1 takes codes up to SECOND
procedure make_packet(i: code_t; var p: packet_t);
begin
  clear_packet(p);
  if i = 0 then return; endif;
  p.valid := true;
  p.kind := BLOCK;
  p.read := 0;
  p.write := 0;
  switch i
    case 1: p.position := 0; p.read := 1;
    case 2: p.position := 0; p.write := 1;
    case 3: p.position := 0; p.write := 2;
    case 4: p.position := 1; p.write := 1;
    case 5: undefine p; p.valid := true; p.kind := BARRIER; p.slot := 0;
    case 6: undefine p; p.valid := true; p.kind := FLUSH; p.slot := 0;
  endswitch;
end;

-- reference order: tags and dependencies in request order
procedure accept(var p: packet_t);
var youngest: tag_t;
var found: boolean;
var s: slot_t;
var t: tag_t;
begin
  switch p.kind
  case FLUSH, BARRIER:
    ghost_slots[p.slot].barrier_valid := ghost_slots[p.slot].youngest_valid;
    if ghost_slots[p.slot].youngest_valid then
      ghost_slots[p.slot].barrier := ghost_slots[p.slot].youngest;
    else
      undefine ghost_slots[p.slot].barrier;
    endif;
  case BLOCK:
    t := ghost_allocate;
    assert ghost[t].phase = IDLE "reference tag still in flight";
    p.sequence := t;
    s := slot_of(p.position);
    found := false;
    for i: tag_t do
      if ghost[i].phase != IDLE & ghost[i].position = p.position
         & band(ghost[i].write, bor(p.read, p.write)) != 0 then
        if !found | distance(i, ghost_release) > distance(youngest, ghost_release) then
          youngest := i;
          found := true;
        endif;
      endif;
    endfor;
    undefine ghost[t];
    ghost[t].phase := LIVE;
    ghost[t].position := p.position;
    ghost[t].write := p.write;
    ghost[t].barrier_valid := ghost_slots[s].barrier_valid;
    if ghost_slots[s].barrier_valid then
      ghost[t].barrier := ghost_slots[s].barrier;
      if !found | distance(ghost_slots[s].barrier, ghost_release) > distance(youngest, ghost_release) then
        youngest := ghost_slots[s].barrier;
        found := true;
      endif;
    endif;
    ghost[t].depends_valid := found;
    if found then ghost[t].depends := youngest; endif;
    ghost_slots[s].youngest := t;
    ghost_slots[s].youngest_valid := true;
    ghost_allocate := (t + 1) % WRAP;
  endswitch;
end;

procedure ghost_released(x: tag_t);
begin
  assert x = ghost_release "release out of tag order";
  for i: tag_t do
    if ghost[i].phase != IDLE & ghost[i].depends_valid then
      if ghost[i].depends = x then
        ghost[i].depends_valid := false;
        undefine ghost[i].depends;
      endif;
    endif;
    if ghost[i].phase != IDLE & ghost[i].barrier_valid then
      if ghost[i].barrier = x then
        ghost[i].barrier_valid := false;
        undefine ghost[i].barrier;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if ghost_slots[s].youngest_valid then
      if ghost_slots[s].youngest = x then
        ghost_slots[s].youngest_valid := false;
        undefine ghost_slots[s].youngest;
      endif;
    endif;
    if ghost_slots[s].barrier_valid then
      if ghost_slots[s].barrier = x then
        ghost_slots[s].barrier_valid := false;
        undefine ghost_slots[s].barrier;
      endif;
    endif;
  endfor;
  undefine ghost[x];
  ghost[x].phase := IDLE;
  ghost_release := (x + 1) % WRAP;
end;

procedure turn(var x: tag_t; k: tag_t);
begin
  if !isundefined(x) then x := (x + WRAP - k) % WRAP; endif;
end;

-- renumber every tag so that the retire pointer is zero; the design only
-- looks at tag differences, tag % LANES and tag % TAGS, which move with it
procedure renumber();
var
  k: tag_t;
  ghost_copy: array [tag_t] of ghost_t;
  owner_copy: array [short_t] of boolean;
  completed_copy: array [short_t] of boolean;
  dispatched_copy: array [short_t] of boolean;
  descriptor_copy: array [short_t] of descriptor_t;
  output_copy: array [lane_t] of output_t;
  refusal_copy: array [lane_t] of refusal_t;
begin
  k := retire;
  if k = 0 then return; endif;

  for l: lane_t do
    turn(request[l].sequence, k);
    turn(skid[l].sequence, k);
    turn(stage_i2[l].tag, k);
    turn(stage_i2[l].barrier, k);
    turn(stage_s[l].tag, k);
    turn(stage_s[l].barrier, k);
    turn(stage_d[l].tag, k);
    turn(stage_d[l].wait_tag, k);
    turn(output[l].tag, k);
    turn(release[l].tag, k);
  endfor;
  for q: slot_t do
    turn(slots[q].youngest, k);
    turn(slots[q].barrier, k);
    turn(ghost_slots[q].youngest, k);
    turn(ghost_slots[q].barrier, k);
  endfor;
  for p: position_t do
    turn(s_record[p].tag, k);
    turn(last_record[p].tag, k);
    turn(memory[p].tag, k);
  endfor;
  for e: entry_t do
    turn(pool[e].tag, k);
    turn(pool[e].wait_tag, k);
  endfor;
  for i: tag_t do
    turn(ghost[i].depends, k);
    turn(ghost[i].barrier, k);
  endfor;
  turn(allocate, k);
  turn(pool_retire, k);
  turn(ghost_allocate, k);
  turn(ghost_release, k);
  retire := 0;

  ghost_copy := ghost;
  for i: tag_t do ghost[i] := ghost_copy[(i + k) % WRAP]; endfor;
  owner_copy := owner;
  completed_copy := completed;
  dispatched_copy := dispatched;
  descriptor_copy := descriptor;
  for i: short_t do
    if isundefined(owner_copy[(i + k) % TAGS]) then
      undefine owner[i];
    else
      owner[i] := owner_copy[(i + k) % TAGS];
    endif;
    completed[i] := completed_copy[(i + k) % TAGS];
    dispatched[i] := dispatched_copy[(i + k) % TAGS];
    descriptor[i] := descriptor_copy[(i + k) % TAGS];
  endfor;
  if completion < TAGS then completion := (completion + TAGS - k % TAGS) % TAGS; endif;
  output_copy := output;
  refusal_copy := refusal;
  for g: lane_t do
    output[g] := output_copy[(g + k) % LANES];
    refusal[g] := refusal_copy[(g + k) % LANES];
  endfor;
end;

startstate
begin
  undefine request;
  undefine skid;
  for l: lane_t do
    request[l].valid := false;
    skid[l].valid := false;
  endfor;
  allocate := 0;
  tag_credit := IN_FLIGHT;
  pool_credit := POOL;
  pool_return := 0;
  undefine slots;
  for s: slot_t do
    slots[s].youngest_valid := false;
    slots[s].barrier_valid := false;
  endfor;
  for l: lane_t do refusal[l] := 0; endfor;
  reserved := false;

  undefine stage_i2;
  undefine stage_s;
  undefine stage_d;
  undefine output;
  for l: lane_t do
    stage_i2[l].valid := false;
    stage_s[l].valid := false;
    stage_d[l].valid := false;
    output[l].valid := false;
  endfor;
  undefine s_word;
  undefine s_valid;
  undefine s_record;
  last_write := false;
  undefine last_word;
  undefine last_set;
  undefine last_record;

  undefine memory;
  for p: position_t do valid[p] := false; endfor;
  for t: short_t do
    owner[t] := false;
    completed[t] := false;
    dispatched[t] := false;
  endfor;
  undefine descriptor;

  undefine pool;
  for e: entry_t do
    pool[e].valid := false;
    freed[e] := false;
  endfor;
  undefine older;
  pool_retire := 0;

  completion := TAGS;
  retire := 0;
  undefine release;
  for l: lane_t do release[l].valid := false; endfor;

  undefine ghost;
  for t: tag_t do ghost[t].phase := IDLE; endfor;
  ghost_allocate := 0;
  ghost_release := 0;
  undefine ghost_slots;
  for s: slot_t do
    ghost_slots[s].youngest_valid := false;
    ghost_slots[s].barrier_valid := false;
  endfor;
end;

procedure clock(first: code_t; second: code_t; take0: boolean; take1: boolean; done: completion_t);
var
  beat: array [lane_t] of packet_t;
  take: array [lane_t] of boolean;
  valid_before: array [position_t] of boolean;
  memory_before: array [position_t] of record_t;
  owner_before: array [short_t] of boolean;
  dispatched_before: array [short_t] of boolean;
  pool_before: array [entry_t] of lookup_t;
  retire_before: tag_t;
  refusal_before: array [lane_t] of refusal_t;
  retired: count_t;
  stop: boolean;
  release_clear: array [position_t] of boolean;
  set: array [position_t] of boolean;
  written: array [position_t] of record_t;
  can_load: array [lane_t] of boolean;
  loaded: array [lane_t] of boolean;
  from_d: array [lane_t] of boolean;
  from_pool: array [lane_t] of boolean;
  had_ready: array [lane_t] of boolean;
  loads: count_t;
  parked: array [lane_t] of boolean;
  chosen: entry_t;
  found: boolean;
  g: lane_t;
  x: tag_t;
  t: tag_t;
  p: position_t;
  bypass: boolean;
  record_valid: array [position_t] of boolean;
  record_now: array [position_t] of record_t;
  group_writer: boolean;
  group_tag: tag_t;
  group_planes: planes_t;
  record_pending: boolean;
  writer_pending: boolean;
  writer_tag: tag_t;
  writer_planes: planes_t;
  position_wait: boolean;
  barrier_wait: boolean;
  any_block: boolean;
  word: word_t;
  reserve: array [lane_t] of boolean;
  reservation: boolean;
  current: array [slot_t] of slot_state_t;
  blocks: count_t;
  issued: array [lane_t] of boolean;
  group_word: word_t;
  group_has_block: boolean;
  next_i2: array [lane_t] of block_t;
  drained: boolean;
  accepted: count_t;
  released: array [lane_t] of boolean;
  released_tag: array [lane_t] of tag_t;
  sorted: array [entry_t] of lookup_t;
  picked: array [entry_t] of boolean;
  kept: 0 .. POOL;
  freed_count: 0 .. POOL;
begin
  make_packet(first, beat[0]);
  make_packet(second, beat[1]);
  take[0] := take0;
  take[1] := take1;
  valid_before := valid;
  memory_before := memory;
  owner_before := owner;
  dispatched_before := dispatched;
  pool_before := pool;
  retire_before := retire;
  refusal_before := refusal;

  -- retire decision
  retired := 0;
  stop := false;
  for k: lane_t do
    if !stop & completed[(retire_before + k) % TAGS] then
      retired := retired + 1;
    else
      stop := true;
    endif;
  endfor;

  -- release register and valid-bit clears of last edge's retirements
  for q: position_t do release_clear[q] := false; endfor;
  for l: lane_t do
    released[l] := release[l].valid;
    if release[l].valid then
      x := release[l].tag;
      released_tag[l] := x;
      if l > 0 then assert release[l - 1].valid "release lanes have a gap"; endif;
      assert x = (ghost_release + l) % WRAP "release out of tag order";
      assert ghost[x].phase = DONE "released block has not completed";
      assert release[l].position = ghost[x].position & release[l].write = ghost[x].write
        "release carries another block's descriptor";
      if owner_before[x % TAGS] then
        release_clear[release[l].position] := true;
      endif;
    endif;
  endfor;

  -- completions
  if completion < TAGS then
    if dispatched_before[completion] & !retiring_short(completion, retire_before, retired) then
      if completed[completion] then
        cover "duplicate completion" true;
      endif;
      completed[completion] := true;
    endif;
  endif;
  for k: lane_t do
    if k < retired then
      cover "duplicate completion at the retire edge" completion = (retire_before + k) % TAGS;
      completed[(retire_before + k) % TAGS] := false;
      dispatched[(retire_before + k) % TAGS] := false;
    endif;
  endfor;
  completion := done;

  -- dispatch handshake
  for l: lane_t do
    can_load[l] := !output[l].valid | take[l];
    loaded[l] := false;
    from_d[l] := false;
    from_pool[l] := false;
    had_ready[l] := exists e: entry_t do entry_ready(e) & pool[e].tag % LANES = l end;
    if output[l].valid & take[l] then
      x := output[l].tag;
      dispatched[x % TAGS] := true;
      assert ghost[x].phase = OUTPUT "handshake of a block not in its output register";
      ghost[x].phase := RUNNING;
    endif;
  endfor;

  -- completion presented in the handshake cycle counts
  if done < TAGS then
    for i: tag_t do
      if i % TAGS = done & ghost[i].phase = RUNNING then
        ghost[i].phase := DONE;
      endif;
    endfor;
  endif;

  -- dispatch merge: stage D first, then the oldest ready entry
  assert !(stage_d[0].valid & stage_d[1].valid & stage_d[0].tag % LANES = stage_d[1].tag % LANES)
    "two blocks of one group in stage D";
  for l: lane_t do
    parked[l] := false;
    if stage_d[l].valid then
      g := stage_d[l].tag % LANES;
      if !stage_d[l].wait & can_load[g] & !loaded[g] then
        loaded[g] := true;
        from_d[g] := true;
        output[g].valid := true;
        output[g].tag := stage_d[l].tag;
      else
        parked[l] := true;
        if !stage_d[l].wait then cover "hazard-free block parked" true; endif;
      endif;
    endif;
  endfor;
  for l: lane_t do
    if can_load[l] & !loaded[l] then
      found := false;
      for e: entry_t do
        if entry_ready(e) & pool[e].tag % LANES = l then
          if !(exists f: entry_t do f != e & entry_ready(f) & pool[f].tag % LANES = l & older[f][e] end) then
            chosen := e;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        if pool[chosen].wait then cover "woken entry dispatched" true; endif;
        loaded[l] := true;
        from_pool[l] := true;
        output[l].valid := true;
        output[l].tag := pool[chosen].tag;
        undefine pool[chosen];
        pool[chosen].valid := false;
      endif;
    endif;
    if !loaded[l] & output[l].valid & take[l] then
      undefine output[l];
      output[l].valid := false;
    endif;
  endfor;
  loads := 0;
  for l: lane_t do
    if loaded[l] then
      x := output[l].tag;
      loads := loads + 1;
      assert x % LANES = l "block on another group's dispatch lane";
      assert ghost[x].phase = LIVE "block dispatched twice";
      assert !ghost[x].depends_valid "block dispatched before the release of a block it depends on";
      ghost[x].phase := OUTPUT;
    endif;
  endfor;

  -- pool insertion
  for l: lane_t do
    if parked[l] then
      found := false;
      for e: entry_t do
        if !found & !pool_before[e].valid & !freed[e] then
          chosen := e;
          found := true;
        endif;
      endfor;
      assert found "stage D finds the pool full";
      pool[chosen] := stage_d[l];
      pool_before[chosen].valid := true;
      for f: entry_t do
        if f != chosen & pool[f].valid then
          older[f][chosen] := true;
          older[chosen][f] := false;
        endif;
      endfor;
    endif;
  endfor;
  freed_count := 0;
  for e: entry_t do
    if pool_before[e].valid & !pool[e].valid then freed_count := freed_count + 1; endif;
    for f: entry_t do
      if e != f & pool[e].valid & pool[f].valid then
        assert older[e][f] = (distance(pool[e].tag, retire_before) < distance(pool[f].tag, retire_before))
          "pool age order differs from tag order";
      endif;
    endfor;
  endfor;

  -- entries are interchangeable, so they are renumbered oldest first to keep the state count down
  undefine sorted;
  kept := 0;
  for e: entry_t do picked[e] := false; endfor;
  for n: entry_t do
    found := false;
    for e: entry_t do
      if pool[e].valid & !picked[e] then
        if !found then
          chosen := e;
          found := true;
        elsif distance(pool[e].tag, retire_before) < distance(pool[chosen].tag, retire_before) then
          chosen := e;
        endif;
      endif;
    endfor;
    if found then
      picked[chosen] := true;
      sorted[kept] := pool[chosen];
      kept := kept + 1;
    endif;
  endfor;
  undefine older;
  for e: entry_t do
    if e >= kept then sorted[e].valid := false; endif;
    freed[e] := e >= kept & e < kept + freed_count;
    for f: entry_t do
      if e < kept & f < kept & e != f then older[e][f] := e < f; endif;
    endfor;
  endfor;
  pool := sorted;
  for l: lane_t do
    if from_pool[l] then
      refusal[l] := 0;
    elsif had_ready[l] & from_d[l] & refusal[l] < REFUSALS then
      refusal[l] := refusal[l] + 1;
    endif;
  endfor;
  pool_retire := retire_before;

  -- stage S: read-modify-write and hazard decision
  for q: position_t do set[q] := false; endfor;
  undefine written;
  undefine stage_d;
  for l: lane_t do stage_d[l].valid := false; endfor;
  any_block := exists l: lane_t do stage_s[l].valid end;
  if any_block then
    bypass := last_write & last_word = s_word;
    undefine record_now;
    for q: position_t do
      record_valid[q] := false;
      if word_of(q) = s_word then
        if bypass & last_set[q] then
          cover "record bypassed from the previous group" true;
          record_valid[q] := true;
          record_now[q] := last_record[q];
        else
          record_valid[q] := s_valid[q];
          if s_valid[q] then record_now[q] := s_record[q]; endif;
        endif;
      endif;
    endfor;
    for l: lane_t do
      if stage_s[l].valid then
        t := stage_s[l].tag;
        p := stage_s[l].position;
        group_writer := false;
        group_planes := 0;
        for k: lane_t do
          if k < l & stage_s[k].valid then
            if stage_s[k].position = p & stage_s[k].write != 0 then
              group_writer := true;
              group_tag := stage_s[k].tag;
              group_planes := bor(group_planes, stage_s[k].write);
            endif;
          endif;
        endfor;

        record_pending := false;
        if record_valid[p] then
          record_pending := pending(record_now[p].tag, t, retire_before);
          assert record_pending = in_flight(record_now[p].tag, t, retire_before)
            "pending test disagrees with the record's writer";
          if !record_pending then cover "retired writer seen as not pending" true; endif;
        endif;

        writer_pending := group_writer | record_pending;
        writer_planes := group_planes;
        if record_pending then writer_planes := bor(writer_planes, record_now[p].planes); endif;
        if group_writer then
          writer_tag := group_tag;
        elsif record_pending then
          writer_tag := (t + WRAP - (t + WRAP - record_now[p].tag) % TAGS) % WRAP;
        endif;
        position_wait := writer_pending & band(writer_planes, bor(stage_s[l].read, stage_s[l].write)) != 0;
        barrier_wait := false;
        if stage_s[l].barrier_valid then
          barrier_wait := pending(stage_s[l].barrier, t, retire_before);
          assert barrier_wait = in_flight(stage_s[l].barrier, t, retire_before)
            "pending test disagrees with the barrier tag";
        endif;

        if position_wait then
          assert ghost[writer_tag].phase != IDLE & ghost[writer_tag].position = p
                 & ghost[writer_tag].write != 0 & in_flight(writer_tag, t, retire_before)
            "block waits on a tag that is not a writer of its position";
          if group_writer & record_pending then cover "planes joined across group and record" true; endif;
        endif;
        if barrier_wait then
          assert ghost[t].barrier_valid & ghost[t].barrier = stage_s[l].barrier
            "block waits on a barrier that does not precede it";
          cover "barrier wait" true;
        endif;

        stage_d[l].valid := true;
        stage_d[l].tag := t;
        stage_d[l].wait := position_wait | barrier_wait;
        if position_wait & barrier_wait then
          if distance(writer_tag, retire_before) > distance(stage_s[l].barrier, retire_before) then
            stage_d[l].wait_tag := writer_tag;
          else
            stage_d[l].wait_tag := stage_s[l].barrier;
          endif;
        elsif position_wait then
          stage_d[l].wait_tag := writer_tag;
        elsif barrier_wait then
          stage_d[l].wait_tag := stage_s[l].barrier;
        endif;

        if stage_s[l].write != 0 then
          set[p] := true;
          written[p].tag := t;
          if writer_pending then
            written[p].planes := bor(stage_s[l].write, writer_planes);
          else
            written[p].planes := stage_s[l].write;
          endif;
        endif;
      endif;
    endfor;

    -- youngest writer of each position owns it
    for q: position_t do
      if set[q] then
        if record_valid[q] then
          owner[record_now[q].tag % TAGS] := false;
          if retiring(record_now[q].tag, retire_before, retired) then
            cover "writer replaced at the edge it retires" true;
          endif;
        endif;
        owner[written[q].tag % TAGS] := true;
      endif;
    endfor;
  endif;
  last_write := exists q: position_t do set[q] end;
  if last_write then
    last_word := s_word;
    last_set := set;
    last_record := written;
  else
    undefine last_word;
    undefine last_set;
    undefine last_record;
  endif;

  -- valid bits, a set wins over a clear
  for q: position_t do
    if set[q] & release_clear[q] & valid_before[q] then cover "set wins over a release clear" true; endif;
    valid[q] := (valid_before[q] & !release_clear[q]) | set[q];
    if set[q] then
      memory[q] := written[q];
    elsif !valid[q] then
      undefine memory[q];
    endif;
  endfor;

  -- retire and descriptor read
  undefine release;
  for k: lane_t do
    release[k].valid := false;
    if k < retired then
      x := (retire_before + k) % WRAP;
      assert ghost[x].phase = DONE "tag retires without a counted completion";
      release[k].valid := true;
      release[k].tag := x;
      release[k].position := descriptor[x % TAGS].position;
      release[k].write := descriptor[x % TAGS].write;
      undefine descriptor[x % TAGS];
    endif;
  endfor;
  retire := (retire_before + retired) % WRAP;

  -- I2 to S: descriptor write, word and valid-bit read
  stage_s := stage_i2;
  undefine s_word;
  undefine s_valid;
  undefine s_record;
  any_block := false;
  for l: lane_t do
    if stage_i2[l].valid then
      x := stage_i2[l].tag;
      assert isundefined(descriptor[x % TAGS].position) "descriptor overwritten before it was read";
      descriptor[x % TAGS].position := stage_i2[l].position;
      descriptor[x % TAGS].write := stage_i2[l].write;
      if any_block then
        assert word_of(stage_i2[l].position) = word "two words of one bank in a group";
      endif;
      any_block := true;
      word := word_of(stage_i2[l].position);
    endif;
  endfor;
  if any_block then
    s_word := word;
    for q: position_t do
      if word_of(q) = word then
        s_valid[q] := valid_before[q] & !release_clear[q];
        if s_valid[q] then s_record[q] := memory_before[q]; endif;
      endif;
    endfor;
  endif;

  -- I1: reservation, issue group, tags, slot barriers
  reservation := false;
  for l: lane_t do
    reserve[l] := !reserved & refusal_before[l] = REFUSALS;
    reservation := reservation | reserve[l];
  endfor;
  current := slots;
  blocks := 0;
  stop := false;
  group_has_block := false;
  undefine next_i2;
  for l: lane_t do next_i2[l].valid := false; endfor;
  for l: lane_t do
    issued[l] := false;
    if request[l].valid & !stop then
      if request[l].kind = BLOCK then
        t := (allocate + blocks) % WRAP;
        if reserve[t % LANES] then
          stop := true;
        elsif group_has_block & word_of(request[l].position) != group_word then
          cover "bank conflict splits a beat" true;
          stop := true;
        else
          issued[l] := true;
          assert request[l].sequence = t "tag differs from request order";
          group_has_block := true;
          group_word := word_of(request[l].position);
          next_i2[blocks].valid := true;
          next_i2[blocks].tag := t;
          next_i2[blocks].position := request[l].position;
          next_i2[blocks].read := request[l].read;
          next_i2[blocks].write := request[l].write;
          next_i2[blocks].barrier_valid := current[slot_of(request[l].position)].barrier_valid;
          if next_i2[blocks].barrier_valid then
            next_i2[blocks].barrier := current[slot_of(request[l].position)].barrier;
          endif;
          current[slot_of(request[l].position)].youngest := t;
          current[slot_of(request[l].position)].youngest_valid := true;
          owner[t % TAGS] := false;
          blocks := blocks + 1;
        endif;
      else
        issued[l] := true;
        current[request[l].slot].barrier_valid := current[request[l].slot].youngest_valid;
        if current[request[l].slot].youngest_valid then
          current[request[l].slot].barrier := current[request[l].slot].youngest;
          if retiring(current[request[l].slot].youngest, retire_before, retired) then
            cover "youngest tag retires as a barrier copies it" true;
            current[request[l].slot].barrier_valid := false;
            undefine current[request[l].slot].barrier;
          endif;
        else
          undefine current[request[l].slot].barrier;
        endif;
      endif;
    endif;
  endfor;
  if reservation then cover "dispatch reservation" true; endif;
  for s: slot_t do
    if current[s].youngest_valid then
      if retiring(current[s].youngest, retire_before, retired) then
        current[s].youngest_valid := false;
        undefine current[s].youngest;
      endif;
    endif;
    if current[s].barrier_valid then
      if retiring(current[s].barrier, retire_before, retired) then
        current[s].barrier_valid := false;
        undefine current[s].barrier;
      endif;
    endif;
  endfor;
  slots := current;
  allocate := (allocate + blocks) % WRAP;
  stage_i2 := next_i2;
  for l: lane_t do
    if reserve[l] then refusal[l] := 0; endif;
  endfor;
  reserved := reservation;

  -- request register and skid buffer
  accepted := 0;
  for l: lane_t do
    if issued[l] then clear_packet(request[l]); endif;
    if beat[l].valid then
      accept(beat[l]);
      if beat[l].kind = BLOCK then accepted := accepted + 1; endif;
    endif;
  endfor;
  drained := forall l: lane_t do !request[l].valid end;
  if drained then
    if skid[0].valid then
      request := skid;
      for l: lane_t do clear_packet(skid[l]); endfor;
    else
      request := beat;
    endif;
  elsif beat[0].valid then
    skid := beat;
  endif;
  tag_credit := tag_credit + retired - accepted;
  pool_credit := pool_credit + pool_return - accepted;
  pool_return := loads;

  -- reference release after this edge's acceptance
  for l: lane_t do
    if released[l] then
      ghost_released(released_tag[l]);
      undefine owner[released_tag[l] % TAGS];
    endif;
  endfor;
  renumber();
end;

ruleset first: first_t; second: second_t;
        take0: boolean; take1: boolean; done: completion_t do
rule "clock"
  (first = 0 | ready()) & (second = 0 | first != 0)
  & (take0 -> output[0].valid) & (take1 -> output[1].valid)
  & (done = TAGS | dispatched[done]
     | exists g: lane_t do output[g].valid & output[g].tag % TAGS = done end)
==>
begin
  clock(first, second, take0, take1, done);
end;
end;

-- deadlock: with no new requests, every dispatch taken and the oldest running
-- block completed in each cycle, a block must retire within DRAIN cycles
rule "drain"
  exists i: tag_t do ghost[i].phase != IDLE end
==>
var
  cycles: 0 .. DRAIN;
  done: completion_t;
  found: boolean;
  oldest: tag_t;
begin
  cycles := 0;
  while cycles < DRAIN & !release[0].valid do
    found := false;
    for i: tag_t do
      if ghost[i].phase = RUNNING then
        if !found then
          oldest := i;
          found := true;
        elsif distance(i, retire) < distance(oldest, retire) then
          oldest := i;
        endif;
      endif;
    endfor;
    if found then done := oldest % TAGS; else done := TAGS; endif;
    clock(0, 0, output[0].valid, output[1].valid, done);
    cycles := cycles + 1;
  endwhile;
  assert release[0].valid "no block retires while the pipeline is drained";
end;

-- ownership: a valid record names a writer that had not retired before the last edge
invariant "valid record names a stale writer"
  forall q: position_t do
    valid[q] -> (distance(memory[q].tag, pool_retire) < distance(allocate, pool_retire)
                 & (ghost[memory[q].tag].phase != IDLE
                    -> (ghost[memory[q].tag].position = q & ghost[memory[q].tag].write != 0)))
  end;

invariant "captured record names a stale writer"
  (exists l: lane_t do stage_s[l].valid end)
  -> forall q: position_t do
       (word_of(q) = s_word & s_valid[q])
         -> distance(s_record[q].tag, pool_retire) < distance(allocate, pool_retire)
     end;
