-- Slice pipeline, one rule firing per clock cycle

const
  CACHE_ENTRIES : 2;
  REQUESTS : 3;
  TABLE_WRITES : 2;
  QUEUE_DEPTH : 3;
  STEAL_WAIT : 2;      -- 8 in the design
  WRITE_SPACING : 6;   -- 16 in the design
  RESPONSE_DELAY : 6;  -- the plan's fixed wait, S0 to S5
  INVALIDATES : 1;

  -- Entry write holds, in cycles after the write arrives in cycle 0. Each is
  -- the latest hold that still lets the write-back be made by cycle
  -- WRITE_SPACING - 1, whose response lets the next write go out on the
  -- spacing. The design holds in cycles 7 and 11 for a write-back by cycle 13,
  -- with three cycles of capture, merge and encode after the read. Here the
  -- merge takes one cycle and the response sends the next write a cycle
  -- sooner. A smaller spacing leaves no room for the read's hold.
  READ_HOLD : WRITE_SPACING - 5;         -- 7 in the design
  WRITE_BACK_HOLD : WRITE_SPACING - 3;   -- 11 in the design

  -- Rules that the model rejects, set one at a time
  PLAN_RESPONSE : false;   -- the response waits the pipeline depth only
  PLAN_SPACING : false;    -- the control block sends on the spacing alone

type
  block_t : 0..1;
  entry_t : 0..2;
  bank_t : 0..1;
  version_t : 0..TABLE_WRITES;
  writes_t : 0..TABLE_WRITES;
  requests_t : 0..REQUESTS;
  slot_t : 0..CACHE_ENTRIES-1;
  target_t : enum { DIRECTORY, ENTRY0, ENTRY1, ENTRY2 };
  register_t : enum { REGISTER_IDLE, REGISTER_DIRECTORY, REGISTER_READ, REGISTER_MERGE,
                      REGISTER_WRITE, REGISTER_DRAIN };

  request_t : record
    id : 0..REQUESTS-1;
    block : block_t;
    write : boolean;
    epoch : writes_t;
    hit : boolean;
    fill : boolean;
    directory : version_t;
    entry : entry_t;
    version : version_t;
  end;

  stage_t : record
    valid : boolean;
    request : request_t;
  end;

  cache_entry_t : record
    valid : boolean;
    tag : block_t;
    directory : version_t;
    entry : entry_t;
    version : version_t;
  end;

var
  -- Request crossbar output station
  offered : requests_t;
  crossbar : stage_t;

  -- S0 skid: head, spare and registered ready
  head : stage_t;
  spare : stage_t;
  in_ready : boolean;

  -- S1 to S5
  stage : array [1..5] of stage_t;

  -- Output queue and its credits
  queue : array [0..QUEUE_DEPTH-1] of request_t;
  queue_count : 0..QUEUE_DEPTH;
  credit : 0..QUEUE_DEPTH;
  credit_return : boolean;
  delivered : requests_t;

  -- Cache
  cache : array [slot_t] of cache_entry_t;
  replace : slot_t;
  invalidates : 0..INVALIDATES;

  -- Directory word and three block table entries, as write counts
  directory_version : version_t;
  entry_version : array [entry_t] of version_t;

  -- Write register
  register : register_t;
  register_target : target_t;
  register_wait : 0..STEAL_WAIT+3;
  register_stolen : boolean;
  register_cycle : 0..WRITE_SPACING;
  drain : 0..QUEUE_DEPTH;

  -- Control block
  written : array [1..TABLE_WRITES] of target_t;
  issued : writes_t;
  sent : writes_t;
  made : writes_t;
  answered : writes_t;
  spacing : 0..WRITE_SPACING;
  port_valid : boolean;
  port_target : target_t;
  slice_busy : boolean;
  timer : array [1..TABLE_WRITES] of 0..RESPONSE_DELAY;
  drained : boolean;

-- Table contents. A write advances the version of its location. The directory
-- version picks the segment's base entry, and an entry at version 1 is invalid,
-- so its lookups fault and never fill. Entries 0 and 1 share word 0 in bank 0,
-- and entry 2 is in word 1 in bank 1.

function base(d : version_t) : entry_t;
begin
  return d % 2;
end;

function entry_valid(v : version_t) : boolean;
begin
  return v != 1;
end;

function bank(e : entry_t) : bank_t;
begin
  return e / 2;
end;

function target_entry(t : target_t) : entry_t;
begin
  switch t
    case ENTRY0: return 0;
    case ENTRY1: return 1;
  else
    return 2;
  end;
end;

-- Versions as of the first k writes in AXI order
function directory_at(k : writes_t) : version_t;
var n : version_t;
begin
  n := 0;
  for i := 1 to TABLE_WRITES do
    if i <= k then
      if written[i] = DIRECTORY then n := n + 1; end;
    end;
  end;
  return n;
end;

function entry_at(e : entry_t; k : writes_t) : version_t;
var n : version_t;
begin
  n := 0;
  for i := 1 to TABLE_WRITES do
    if i <= k then
      if written[i] != DIRECTORY & target_entry(written[i]) = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function fresh(e : cache_entry_t) : boolean;
begin
  return e.directory = directory_version & e.entry = base(directory_version) + e.tag
    & e.version = entry_version[e.entry];
end;

function cache_fresh() : boolean;
begin
  for s : slot_t do
    if cache[s].valid then
      if !fresh(cache[s]) then return false; end;
    end;
  end;
  return true;
end;

-- A translation made with an older copy of the location written by write k
function stale(r : request_t; k : writes_t) : boolean;
begin
  if written[k] = DIRECTORY then
    return r.directory < directory_at(k);
  end;
  if r.entry != target_entry(written[k]) then return false; end;
  if isundefined(r.version) then return false; end;
  return r.version < entry_at(r.entry, k);
end;

function quiet() : boolean;
begin
  return offered = REQUESTS & delivered = REQUESTS & answered = TABLE_WRITES
    & !crossbar.valid & !head.valid & !spare.valid & queue_count = 0
    & forall i : 1..5 do !stage[i].valid end;
end;

function unanswered() : boolean;
begin
  return made != answered;
end;

-- The stolen slot reaches S1 one cycle and S2 two cycles after the hold
procedure wait_for_slot(var steal : boolean; due : boolean);
begin
  if due & !register_stolen then
    steal := true;
    register_stolen := true;
  end;
  register_wait := register_wait + 1;
  assert register_wait <= STEAL_WAIT + 2 "table access waited past the stolen slot";
end;

procedure empty_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.request;
end;

-- Reset state

startstate "reset"
begin
  offered := 0;
  empty_stage(crossbar);
  empty_stage(head);
  empty_stage(spare);
  in_ready := false;
  for i := 1 to 5 do empty_stage(stage[i]); end;
  undefine queue;
  queue_count := 0;
  credit := QUEUE_DEPTH;
  credit_return := false;
  delivered := 0;
  for s : slot_t do
    cache[s].valid := false;
    undefine cache[s].tag;
    undefine cache[s].directory;
    undefine cache[s].entry;
    undefine cache[s].version;
  end;
  replace := 0;
  invalidates := 0;
  directory_version := 0;
  for e : entry_t do entry_version[e] := 0; end;
  register := REGISTER_IDLE;
  undefine register_target;
  register_wait := 0;
  register_stolen := false;
  register_cycle := 0;
  drain := 0;
  undefine written;
  issued := 0;
  sent := 0;
  made := 0;
  answered := 0;
  spacing := WRITE_SPACING;
  port_valid := false;
  undefine port_target;
  slice_busy := false;
  undefine timer;
  drained := false;
end;

-- One clock cycle. The inputs are the crossbar's next request (none, a read
-- or a write of block 0, a read of block 1), the migration hold on a write at
-- S0, media ready, software's next table write (none, the directory word or
-- one of three entries) and the invalidate broadcast.

ruleset new_request : 0..3; hold : boolean; ready : boolean; software : 0..4;
        invalidate : boolean do
rule "cycle"
  (new_request = 0 | (offered < REQUESTS & (!crossbar.valid | in_ready)))
  & (!hold | (head.valid & head.request.write & head.request.block = 0))
  & (!ready | queue_count > 0)
  & (software = 0 | issued < TABLE_WRITES)
  & (!invalidate | invalidates < INVALIDATES)
==>
var
  hit : boolean;
  hit_slot : slot_t;
  duplicate : boolean;
  directory_busy : boolean;
  bank_busy : array [bank_t] of boolean;
  made_now : boolean;
  steal : boolean;
  cancel : boolean;
  release : boolean;
  transfer : boolean;
  pop : boolean;
  answer : boolean;
  head_free : boolean;
  r : request_t;
  victim : slot_t;
  found : boolean;
  in_flight : 0..QUEUE_DEPTH+5;
begin
  -- Cache compare at S1, and older misses of the same tag in S2 to S5
  hit := false;
  undefine hit_slot;
  duplicate := false;
  if stage[1].valid then
    for s : slot_t do
      if cache[s].valid then
        if cache[s].tag = stage[1].request.block then
          assert !hit "two cache entries hold one tag";
          hit := true;
          hit_slot := s;
        end;
      end;
    end;
    for i := 2 to 5 do
      if stage[i].valid then
        if !stage[i].request.hit & stage[i].request.block = stage[1].request.block then
          duplicate := true;
        end;
      end;
    end;
  end;

  -- Memory use by lookups this cycle
  directory_busy := stage[1].valid & !hit;
  for b : bank_t do
    bank_busy[b] := false;
  end;
  if stage[2].valid then
    if !stage[2].request.hit then
      bank_busy[bank(stage[2].request.entry)] := true;
    end;
  end;

  -- Cycles since an entry write arrived, not cleared between its accesses.
  -- The register keeps its write until the response, so a drain tracker is
  -- always free for the write-back here.
  if register = REGISTER_READ | register = REGISTER_MERGE | register = REGISTER_WRITE then
    register_cycle := register_cycle + 1;
    assert register_cycle < WRITE_SPACING "entry write's accesses overran the write spacing";
  end;

  -- Write register takes a free cycle or holds S0 once for an access. A
  -- directory write holds after STEAL_WAIT waits, an entry write only at its
  -- deadlines.
  made_now := false;
  steal := false;
  switch register
    case REGISTER_DIRECTORY:
      if !directory_busy then
        directory_version := directory_version + 1;
        made_now := true;
      else
        wait_for_slot(steal, register_wait = STEAL_WAIT);
      end;
    case REGISTER_READ:
      if !bank_busy[bank(target_entry(register_target))] then
        register := REGISTER_MERGE;
        register_wait := 0;
        register_stolen := false;
        -- A late read holds S0 for the write-back in its own cycle, which
        -- stands for the slice's MERGE two cycles later
        if register_cycle >= WRITE_BACK_HOLD then
          steal := true;
          register_stolen := true;
        end;
      else
        wait_for_slot(steal, register_cycle = READ_HOLD);
      end;
    case REGISTER_MERGE:
      register := REGISTER_WRITE;
      if register_cycle = WRITE_BACK_HOLD then
        steal := true;
        register_stolen := true;
      end;
    case REGISTER_WRITE:
      if !bank_busy[bank(target_entry(register_target))] then
        entry_version[target_entry(register_target)]
          := entry_version[target_entry(register_target)] + 1;
        made_now := true;
      else
        wait_for_slot(steal, register_cycle = WRITE_BACK_HOLD);
      end;
  else
  end;

  -- No entry write holds S0 ahead of its deadline
  if steal & register != REGISTER_DIRECTORY then
    if register = REGISTER_READ then
      assert register_cycle >= READ_HOLD "entry write held S0 before its deadline";
    else
      assert register_cycle >= WRITE_BACK_HOLD "entry write held S0 before its deadline";
    end;
  end;

  cancel := made_now | invalidate;
  if invalidate then invalidates := invalidates + 1; end;

  -- Handshakes at this edge
  transfer := crossbar.valid & in_ready;
  pop := ready;
  release := head.valid & credit > 0 & !steal & !hold;

  -- Output queue head to the media port
  if pop then
    assert queue[0].id = delivered "request lost, duplicated or out of order";
    delivered := delivered + 1;
    for i := 0 to QUEUE_DEPTH-2 do
      if i + 1 < queue_count then queue[i] := queue[i+1]; end;
    end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
    if register = REGISTER_DRAIN & drain > 0 then drain := drain - 1; end;
  end;

  -- Response to software
  answer := false;
  if PLAN_RESPONSE then
    for k := 1 to TABLE_WRITES do
      if !isundefined(timer[k]) then
        if timer[k] = 0 then
          answer := true;
          undefine timer[k];
        else
          timer[k] := timer[k] - 1;
        end;
      end;
    end;
  elsif register = REGISTER_DRAIN & drain = 0 then
    answer := true;
    register := REGISTER_IDLE;
    undefine register_target;
  end;
  if answer then
    answered := answered + 1;
    slice_busy := false;
  end;

  -- Count what left S0 before the write, or start the plan's timer
  if made_now then
    made := made + 1;
    register_wait := 0;
    register_stolen := false;
    register_cycle := 0;
    if PLAN_RESPONSE then
      timer[made] := RESPONSE_DELAY;
      register := REGISTER_IDLE;
      undefine register_target;
    else
      in_flight := queue_count;
      for i := 1 to 5 do
        if stage[i].valid then in_flight := in_flight + 1; end;
      end;
      drain := in_flight;
      register := REGISTER_DRAIN;
    end;
  end;

  -- S5 composes, fills and writes into the output queue
  if stage[5].valid then
    r := stage[5].request;
    if r.epoch > 0 then
      assert r.directory >= directory_at(r.epoch) & r.version >= entry_at(r.entry, r.epoch)
        "request accepted after a write's response missed the new entry";
    end;
    if r.fill & !cancel then
      if entry_valid(r.version) then
        found := false;
        victim := replace;
        for s : slot_t do
          if !found & !cache[s].valid then
            victim := s;
            found := true;
          end;
        end;
        if !found then
          replace := (replace + 1) % CACHE_ENTRIES;
        end;
        cache[victim].valid := true;
        cache[victim].tag := r.block;
        cache[victim].directory := r.directory;
        cache[victim].entry := r.entry;
        cache[victim].version := r.version;
      end;
    end;
    assert queue_count < QUEUE_DEPTH "output queue overflow";
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;

  -- S4 and S3 carry the word through correction and select
  stage[5] := stage[4];
  stage[4] := stage[3];

  -- S2 presents the bank address, S3 registers the entry
  stage[3] := stage[2];
  if stage[3].valid then
    if !stage[3].request.hit then
      stage[3].request.version := entry_version[stage[3].request.entry];
    end;
  end;

  -- S1 compares and reads the directory on a miss
  stage[2] := stage[1];
  if stage[2].valid then
    stage[2].request.hit := hit;
    if hit then
      stage[2].request.fill := false;
      stage[2].request.directory := cache[hit_slot].directory;
      stage[2].request.entry := cache[hit_slot].entry;
      stage[2].request.version := cache[hit_slot].version;
    else
      stage[2].request.fill := !duplicate;
      stage[2].request.directory := directory_version;
      stage[2].request.entry := base(directory_version) + stage[2].request.block;
    end;
  end;

  -- A table write or the broadcast cancels the fills of all misses in flight
  if cancel then
    for i := 2 to 5 do
      if stage[i].valid then stage[i].request.fill := false; end;
    end;
    for s : slot_t do
      cache[s].valid := false;
      undefine cache[s].tag;
      undefine cache[s].directory;
      undefine cache[s].entry;
      undefine cache[s].version;
    end;
  end;

  -- S0 releases into S1 on a credit
  if release then
    stage[1] := head;
    credit := credit - 1;
  else
    empty_stage(stage[1]);
  end;
  if credit_return then credit := credit + 1; end;
  credit_return := pop;

  -- Skid station as in the two-entry station's RTL, where a request is accepted
  if transfer then
    crossbar.request.epoch := answered;
  end;
  head_free := !head.valid | release;
  if head_free then
    if spare.valid then
      assert !transfer "request dropped at S0";
      head := spare;
    elsif transfer then
      head := crossbar;
    else
      empty_stage(head);
    end;
    empty_stage(spare);
    in_ready := true;
  else
    if transfer then
      assert !spare.valid "request dropped at S0";
      spare := crossbar;
    end;
    in_ready := !spare.valid;
  end;

  -- Crossbar station loads its next request
  if transfer then empty_stage(crossbar); end;
  if new_request != 0 then
    crossbar.valid := true;
    crossbar.request.id := offered;
    crossbar.request.block := new_request / 3;
    crossbar.request.write := new_request = 2;
    undefine crossbar.request.epoch;
    undefine crossbar.request.hit;
    undefine crossbar.request.fill;
    undefine crossbar.request.directory;
    undefine crossbar.request.entry;
    undefine crossbar.request.version;
    offered := offered + 1;
  end;

  -- What the response promises. Writes made after this one may already have
  -- landed, so the location is compared with every write made.
  if answer then
    if written[answered] = DIRECTORY then
      assert directory_version = directory_at(made) "directory write lost";
    else
      assert entry_version[target_entry(written[answered])]
        = entry_at(target_entry(written[answered]), made) "entry write lost";
    end;
    assert cache_fresh() "cache holds a stale translation at a write's response";
    for i := 2 to 5 do
      if stage[i].valid then
        assert !stale(stage[i].request, answered)
          "command with the old translation still in the pipeline at the response";
      end;
    end;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count then
        assert !stale(queue[i], answered)
          "command with the old translation still queued at the response";
      end;
    end;
  end;

  -- Table port: the slice parks the write that arrives
  if port_valid then
    assert register = REGISTER_IDLE "table write arrived while the write register is busy";
    register_target := port_target;
    if port_target = DIRECTORY then
      register := REGISTER_DIRECTORY;
    else
      register := REGISTER_READ;
    end;
    register_wait := 0;
    register_stolen := false;
    register_cycle := 0;
  end;

  -- Control block sends the next write
  if sent < issued & spacing = WRITE_SPACING & (PLAN_SPACING | !slice_busy) then
    sent := sent + 1;
    port_valid := true;
    port_target := written[sent];
    spacing := 0;
    slice_busy := true;
  else
    port_valid := false;
    undefine port_target;
    if spacing < WRITE_SPACING then spacing := spacing + 1; end;
  end;

  -- Software's next write
  if software != 0 then
    issued := issued + 1;
    switch software
      case 1: written[issued] := DIRECTORY;
      case 2: written[issued] := ENTRY0;
      case 3: written[issued] := ENTRY1;
    else
      written[issued] := ENTRY2;
    end;
  end;
end;
end;

-- A drained state is not a deadlock. Every other state in which no input
-- changes anything is one, and the checker reports it.
rule "drained"
  quiet()
==>
begin
  drained := !drained;
end;

-- Properties

invariant "no two cache entries hold one tag"
  forall s : slot_t do forall t : slot_t do
    (s != t & cache[s].valid & cache[t].valid) -> cache[s].tag != cache[t].tag
  end end;

invariant "cache holds no stale translation while no write awaits its response"
  !unanswered() -> cache_fresh();


cover "write held at S0"
  head.valid & spare.valid & head.request.write;

cover "S0 held to steal a slot"
  register_stolen;

cover "entry read held S0"
  register = REGISTER_READ & register_stolen;

cover "entry write-back held S0"
  register = REGISTER_WRITE & register_stolen;

cover "entry write-back left to its last cycle"
  register = REGISTER_WRITE & register_cycle = WRITE_SPACING - 2;

cover "duplicate fill suppressed"
  exists i : 3..5 do
    stage[2].valid & stage[i].valid & !stage[2].request.hit & !stage[i].request.hit
    & stage[2].request.block = stage[i].request.block
  end;

cover "table write answered with a hit in flight"
  answered > 0 & stage[1].valid;
