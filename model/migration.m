-- Migration of one block through the copy engine, the owner slice, the egress and two media channels

const
  LINES : 3;
  BATCH : 2;
  REQUESTS : 3;
  IN_FLIGHT : 2;
  RESETS : 2;
  SOFTWARE_WRITES : 2;
  QUEUE_DEPTH : 2;
  STATION_DEPTH : 2;
  BEAT_DEPTH : BATCH;
  HALF_DEPTH : 3;

  -- Rules that the model rejects, set one at a time
  PLAN_FENCE : false;         -- the plan's fence counts only writes steered to the old block
  PLAN_RETIRE : false;        -- the plan's end of copy waits the pipeline depth only
  PLAN_RESET : false;         -- the plan resends both halves of a write after a reset
  EARLY_REWRITE : false;      -- rewrite before the slice has seen the last watermark
  RESET_TO_WATERMARK : false; -- R returns to W although a later half was accepted

type
  line_t : 0..LINES-1;
  count_t : 0..LINES;
  -- Line L of the old block starts as L, a fabric write with sequence s writes
  -- LINES + s, and the new block starts as LINES + REQUESTS
  value_t : 0..LINES+REQUESTS;
  sequence_t : 0..REQUESTS;
  requests_t : 0..REQUESTS;
  channel_t : enum { OLD_CHANNEL, NEW_CHANNEL };
  phase_t : enum { IDLE, FENCE, COPY, REWRITE, ECC_STOP, RETIRE, DONE };

  command_t : record
    copy : boolean;
    write : boolean;
    line : line_t;
    value : value_t;
    sequence : sequence_t;
    marked : boolean;  -- a write the plan's fence would count
    channel : channel_t;
  end;

  broadcast_t : record
    active : boolean;
    fence : boolean;
    watermark : count_t;
    read_pointer : count_t;
  end;

var
  -- Fabric port and its reference
  issued : requests_t;
  last_written : array [line_t] of value_t;
  landed : array [line_t] of value_t;

  -- Owner slice
  input : array [0..1] of command_t;
  input_count : 0..2;
  queue : array [0..QUEUE_DEPTH-1] of command_t;
  queue_count : 0..QUEUE_DEPTH;
  view : broadcast_t;
  outstanding : array [channel_t] of requests_t;
  outstanding_writes : array [channel_t] of requests_t;
  fence_count : requests_t;
  retire_count : array [channel_t] of requests_t;

  -- Egress stations, one queue for each channel
  station : array [channel_t] of array [0..STATION_DEPTH-1] of command_t;
  station_count : array [channel_t] of 0..STATION_DEPTH;

  -- Copy engine
  phase : phase_t;
  broadcast : broadcast_t;
  read_issued : count_t;
  read_received : count_t;
  command_sent : count_t;
  data_sent : count_t;
  command_accepted : count_t;
  data_accepted : count_t;
  owed : 0..BEAT_DEPTH;
  drop : 0..BEAT_DEPTH;
  staging : array [line_t] of value_t;
  data_valid : boolean;
  data_out : value_t;

  -- Block table word holding the migrating entry and its neighbour
  entry_new : boolean;
  neighbour : 0..SOFTWARE_WRITES;
  expected_neighbour : 0..SOFTWARE_WRITES;
  word_bad : boolean;
  software_writes : 0..SOFTWARE_WRITES;
  injected : boolean;

  -- Media channels
  old_block : array [line_t] of value_t;
  new_block : array [line_t] of value_t;
  copied : array [line_t] of boolean;
  beats : array [0..BEAT_DEPTH-1] of value_t;
  beat_count : 0..BEAT_DEPTH;
  pending_command : array [0..HALF_DEPTH-1] of line_t;
  pending_command_count : 0..HALF_DEPTH;
  pending_data : array [0..HALF_DEPTH-1] of value_t;
  pending_data_count : 0..HALF_DEPTH;
  last_sequence : array [channel_t] of sequence_t;
  reused : boolean;

  resets : 0..RESETS;

-- Helpers

function min(a : count_t; b : count_t) : count_t;
begin
  if a < b then return a; else return b; end;
end;

function max(a : count_t; b : count_t) : count_t;
begin
  if a > b then return a; else return b; end;
end;

function fabric_in_flight() : requests_t;
var n : requests_t;
begin
  n := input_count + queue_count;
  for c : channel_t do
    for i := 0 to STATION_DEPTH-1 do
      if i < station_count[c] then
        if !station[c][i].copy then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function held(r : command_t) : boolean;
begin
  return view.active & r.write
    & (view.fence | (view.watermark <= r.line & r.line < view.read_pointer));
end;

function view_current() : boolean;
begin
  return view.active = broadcast.active & view.fence = broadcast.fence
    & view.watermark = broadcast.watermark & view.read_pointer = broadcast.read_pointer;
end;

-- The plan counts only writes it steered to the old block, in the slice and the stations
function plan_clear() : boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].marked then return false; end;
    end;
  end;
  for i := 0 to STATION_DEPTH-1 do
    if i < station_count[OLD_CHANNEL] then
      if station[OLD_CHANNEL][i].marked then return false; end;
    end;
  end;
  return true;
end;

function slice_clear() : boolean;
begin
  if PLAN_FENCE then return plan_clear(); end;
  return fence_count = 0;
end;

function retired() : boolean;
begin
  if PLAN_RETIRE then return true; end;
  return retire_count[OLD_CHANNEL] = 0 & retire_count[NEW_CHANNEL] = 0;
end;

function quiet() : boolean;
begin
  return input_count = 0 & queue_count = 0
    & station_count[OLD_CHANNEL] = 0 & station_count[NEW_CHANNEL] = 0
    & beat_count = 0 & pending_command_count = 0 & pending_data_count = 0
    & !data_valid;
end;

procedure push_station(c : channel_t; x : command_t);
begin
  assert station_count[c] < STATION_DEPTH "station overflow";
  station[c][station_count[c]] := x;
  station_count[c] := station_count[c] + 1;
end;

procedure pop_station(c : channel_t);
begin
  for i := 0 to STATION_DEPTH-2 do
    if i + 1 < station_count[c] then station[c][i] := station[c][i+1]; end;
  end;
  undefine station[c][station_count[c]-1];
  station_count[c] := station_count[c] - 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; end;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure pop_input();
begin
  if input_count > 1 then input[0] := input[1]; end;
  undefine input[input_count-1];
  input_count := input_count - 1;
end;

procedure free_staging();
begin
  for l : line_t do
    if l < broadcast.watermark | l >= read_received then undefine staging[l]; end;
  end;
end;

-- W rises past a line once its command and its data have both been accepted
procedure raise_watermark();
begin
  broadcast.watermark := min(command_accepted, data_accepted);
  free_staging();
end;

-- Media pairs copy write commands with data beats in order
procedure copy_write_command(l : line_t);
begin
  if pending_data_count > 0 then
    new_block[l] := pending_data[0];
    for i := 0 to HALF_DEPTH-2 do
      if i + 1 < pending_data_count then pending_data[i] := pending_data[i+1]; end;
    end;
    undefine pending_data[pending_data_count-1];
    pending_data_count := pending_data_count - 1;
  else
    assert pending_command_count < HALF_DEPTH "unpaired copy write commands overflow";
    pending_command[pending_command_count] := l;
    pending_command_count := pending_command_count + 1;
  end;
end;

procedure copy_write_data(v : value_t);
begin
  if pending_command_count > 0 then
    new_block[pending_command[0]] := v;
    for i := 0 to HALF_DEPTH-2 do
      if i + 1 < pending_command_count then pending_command[i] := pending_command[i+1]; end;
    end;
    undefine pending_command[pending_command_count-1];
    pending_command_count := pending_command_count - 1;
  else
    assert pending_data_count < HALF_DEPTH "unpaired copy data overflow";
    pending_data[pending_data_count] := v;
    pending_data_count := pending_data_count + 1;
  end;
end;

procedure slice_command_accepted(c : channel_t; write : boolean);
begin
  outstanding[c] := outstanding[c] - 1;
  if write then
    outstanding_writes[c] := outstanding_writes[c] - 1;
    if c = OLD_CHANNEL & fence_count > 0 then fence_count := fence_count - 1; end;
  end;
  if retire_count[c] > 0 then retire_count[c] := retire_count[c] - 1; end;
end;

-- Reset state

startstate "power on"
begin
  issued := 0;
  for l : line_t do
    last_written[l] := l;
    landed[l] := l;
    old_block[l] := l;
    new_block[l] := LINES + REQUESTS;
    copied[l] := false;
  end;
  undefine input;
  input_count := 0;
  undefine queue;
  queue_count := 0;
  view.active := false;
  view.fence := false;
  view.watermark := 0;
  view.read_pointer := 0;
  broadcast := view;
  for c : channel_t do
    outstanding[c] := 0;
    outstanding_writes[c] := 0;
    retire_count[c] := 0;
    station_count[c] := 0;
    last_sequence[c] := REQUESTS;
  end;
  undefine station;
  fence_count := 0;
  phase := IDLE;
  read_issued := 0;
  read_received := 0;
  command_sent := 0;
  data_sent := 0;
  command_accepted := 0;
  data_accepted := 0;
  owed := 0;
  drop := 0;
  undefine staging;
  data_valid := false;
  undefine data_out;
  entry_new := false;
  neighbour := 0;
  expected_neighbour := 0;
  word_bad := false;
  software_writes := 0;
  injected := false;
  undefine beats;
  beat_count := 0;
  undefine pending_command;
  pending_command_count := 0;
  undefine pending_data;
  pending_data_count := 0;
  reused := false;
  resets := 0;
end;

-- Fabric port

ruleset l : line_t; write : boolean do
  rule "fabric request"
    issued < REQUESTS & input_count < 2 & fabric_in_flight() < IN_FLIGHT
  ==>
  var r : command_t;
  begin
    r.copy := false;
    r.write := write;
    r.line := l;
    r.sequence := issued;
    r.marked := false;
    undefine r.channel;
    if write then
      r.value := LINES + issued;
    else
      undefine r.value;
    end;
    input[input_count] := r;
    input_count := input_count + 1;
    issued := issued + 1;
  end;
end;

-- Owner slice steers at S0 and translates into the output queue. A read
-- must return the last write to its line that left S0 before it without a fault.

rule "slice takes the request at its input"
  input_count > 0 & queue_count < QUEUE_DEPTH & !held(input[0])
==>
var r : command_t;
begin
  r := input[0];
  pop_input();
  if !word_bad then
    if r.write then
      last_written[r.line] := r.value;
    else
      r.value := last_written[r.line];
    end;
    if view.active then
      if r.line < view.watermark then
        r.channel := NEW_CHANNEL;
      else
        r.channel := OLD_CHANNEL;
      end;
    elsif entry_new then
      r.channel := NEW_CHANNEL;
    else
      r.channel := OLD_CHANNEL;
    end;
    r.marked := view.active & r.write & r.channel = OLD_CHANNEL;
    outstanding[r.channel] := outstanding[r.channel] + 1;
    if r.write then
      outstanding_writes[r.channel] := outstanding_writes[r.channel] + 1;
    end;
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;
end;

rule "slice sends its queue head to the egress"
  queue_count > 0 & station_count[queue[0].channel] < STATION_DEPTH
==>
begin
  push_station(queue[0].channel, queue[0]);
  pop_queue();
end;

-- The slice counts the writes to the old channel that left its input before it saw the fence
rule "broadcast reaches the slice"
  !view_current()
==>
begin
  if broadcast.fence & !view.fence then
    fence_count := outstanding_writes[OLD_CHANNEL];
  end;
  view := broadcast;
end;

-- Media channels

ruleset c : channel_t do
  rule "media accepts a command"
    station_count[c] > 0
  ==>
  var x : command_t;
  begin
    x := station[c][0];
    pop_station(c);
    if x.copy then
      if x.write then
        assert c = NEW_CHANNEL "copy write on the old channel";
        command_accepted := command_accepted + 1;
        copy_write_command(x.line);
        raise_watermark();
      else
        assert c = OLD_CHANNEL "copy read on the new channel";
        assert beat_count < BEAT_DEPTH "read data overflow";
        beats[beat_count] := old_block[x.line];
        beat_count := beat_count + 1;
        copied[x.line] := true;
        owed := owed + 1;
      end;
    else
      assert last_sequence[c] = REQUESTS | x.sequence > last_sequence[c]
        "commands of one port left out of order on a channel";
      last_sequence[c] := x.sequence;
      assert !(c = OLD_CHANNEL & reused)
        "command with the old translation reached the reused media block";
      slice_command_accepted(c, x.write);
      if x.write then
        if c = OLD_CHANNEL then
          assert !copied[x.line] "write landed in the old block after its line was copied";
          old_block[x.line] := x.value;
        else
          new_block[x.line] := x.value;
        end;
        assert x.value > landed[x.line] "older write landed after a newer one";
        landed[x.line] := x.value;
      else
        if c = OLD_CHANNEL then
          assert old_block[x.line] = x.value "read did not return the latest write";
        else
          assert new_block[x.line] = x.value "read did not return the latest write";
        end;
      end;
    end;
  end;
end;

rule "media accepts copy data"
  data_valid
==>
begin
  data_valid := false;
  data_accepted := data_accepted + 1;
  copy_write_data(data_out);
  undefine data_out;
  raise_watermark();
end;

-- Copy engine

rule "software starts the migration"
  phase = IDLE
==>
begin
  broadcast.active := true;
  broadcast.watermark := 0;
  broadcast.read_pointer := 0;
  broadcast.fence := true;
  phase := FENCE;
end;

rule "engine ends the fence"
  phase = FENCE & view_current() & slice_clear()
==>
begin
  if broadcast.watermark + BATCH < LINES then
    broadcast.read_pointer := broadcast.watermark + BATCH;
  else
    broadcast.read_pointer := LINES;
  end;
  broadcast.fence := false;
  phase := COPY;
end;

-- After a reset no read goes out until every owed beat has been dropped, so
-- at most one batch of reads is ever outstanding
rule "engine issues a copy read"
  phase = COPY & read_issued < broadcast.read_pointer & drop = 0
  & station_count[OLD_CHANNEL] < STATION_DEPTH
==>
var x : command_t;
begin
  x.copy := true;
  x.write := false;
  x.line := read_issued;
  undefine x.value;
  undefine x.sequence;
  x.marked := false;
  x.channel := OLD_CHANNEL;
  push_station(OLD_CHANNEL, x);
  read_issued := read_issued + 1;
end;

rule "engine takes read data"
  beat_count > 0
==>
var v : value_t;
begin
  v := beats[0];
  for i := 0 to BEAT_DEPTH-2 do
    if i + 1 < beat_count then beats[i] := beats[i+1]; end;
  end;
  undefine beats[beat_count-1];
  beat_count := beat_count - 1;
  if drop > 0 then
    drop := drop - 1;
  else
    assert owed > 0 & phase = COPY & read_received < broadcast.read_pointer
      "read data with no copy read outstanding";
    staging[read_received] := v;
    read_received := read_received + 1;
    owed := owed - 1;
  end;
end;

rule "engine issues a copy write command"
  phase = COPY & command_sent < read_received & station_count[NEW_CHANNEL] < STATION_DEPTH
==>
var x : command_t;
begin
  x.copy := true;
  x.write := true;
  x.line := command_sent;
  undefine x.value;
  undefine x.sequence;
  x.marked := false;
  x.channel := NEW_CHANNEL;
  push_station(NEW_CHANNEL, x);
  command_sent := command_sent + 1;
end;

rule "engine issues copy data"
  phase = COPY & data_sent < read_received & !data_valid
==>
begin
  data_out := staging[data_sent];
  data_valid := true;
  data_sent := data_sent + 1;
end;

rule "engine ends a batch"
  phase = COPY & broadcast.watermark = broadcast.read_pointer & !view.fence
==>
begin
  if broadcast.read_pointer = LINES then
    phase := REWRITE;
  else
    broadcast.fence := true;
    phase := FENCE;
  end;
end;

-- The rewrite waits until the slice steers every line to the new block
rule "engine rewrites the entry"
  phase = REWRITE & (EARLY_REWRITE | view_current())
==>
begin
  if word_bad then
    phase := ECC_STOP;
  else
    entry_new := true;
    for c : channel_t do
      retire_count[c] := outstanding[c];
    end;
    phase := RETIRE;
  end;
end;

rule "engine clears active"
  phase = RETIRE & retired()
==>
begin
  for l : line_t do
    assert new_block[l] = landed[l] "new block lacks the last write to a line";
  end;
  broadcast.active := false;
  broadcast.fence := false;
  phase := DONE;
end;

-- Software

ruleset inject : boolean do
  rule "software writes the neighbouring entry"
    software_writes < SOFTWARE_WRITES & !(inject & injected)
  ==>
  begin
    software_writes := software_writes + 1;
    if !word_bad then
      neighbour := software_writes;
      expected_neighbour := software_writes;
      if inject then
        word_bad := true;
        injected := true;
      end;
    end;
  end;
end;

rule "software repairs the word"
  word_bad & (phase = IDLE | phase = ECC_STOP | phase = DONE)
==>
begin
  word_bad := false;
  neighbour := expected_neighbour;
  entry_new := phase = DONE;
end;

rule "software retries the rewrite"
  phase = ECC_STOP & !word_bad
==>
begin
  phase := REWRITE;
end;

rule "software reuses the old media block"
  phase = DONE & !reused
==>
begin
  reused := true;
end;

-- Every other rule moves the run forward for good, so the state graph has no cycles and
-- a state in which no rule is enabled is a deadlock unless this one is
rule "migration done and traffic drained"
  phase = DONE & quiet()
==>
begin
end;

-- Reset of clk alone

rule "clk reset"
  resets < RESETS & phase != IDLE
==>
begin
  resets := resets + 1;

  -- Pipelines, queues and stations empty
  undefine input;
  input_count := 0;
  undefine queue;
  queue_count := 0;
  undefine station;
  for c : channel_t do
    station_count[c] := 0;
    outstanding[c] := 0;
    outstanding_writes[c] := 0;
    retire_count[c] := 0;
  end;
  fence_count := 0;
  data_valid := false;
  undefine data_out;

  -- Lost fabric writes never happened
  for l : line_t do
    last_written[l] := landed[l];
  end;

  -- Engine pauses and resumes from the accepted counts
  if phase = FENCE | phase = COPY then
    drop := drop + owed;
    owed := 0;
    if PLAN_RESET then
      command_accepted := broadcast.watermark;
      data_accepted := broadcast.watermark;
      broadcast.read_pointer := broadcast.watermark;
    elsif RESET_TO_WATERMARK then
      broadcast.read_pointer := broadcast.watermark;
    else
      broadcast.read_pointer := max(command_accepted, data_accepted);
    end;
    read_issued := broadcast.read_pointer;
    read_received := broadcast.read_pointer;
    command_sent := command_accepted;
    data_sent := data_accepted;
    free_staging();
    for l : line_t do
      if l >= broadcast.read_pointer then copied[l] := false; end;
    end;
    broadcast.fence := false;
    phase := COPY;
  end;

  -- Broadcast stations carry no reset and are reloaded during it
  view := broadcast;
end;

-- Properties

invariant "copied lines hold the last write"
  forall l : line_t do
    l < broadcast.watermark -> new_block[l] = landed[l]
  end;

invariant "table word after the migration"
  phase = DONE & !word_bad -> entry_new & neighbour = expected_neighbour;


cover "write held in the copy window"
  input_count > 0 & held(input[0]) & !view.fence;

cover "write held by the fence"
  input_count > 0 & held(input[0]) & view.fence;

cover "read steered to the new block"
  queue_count > 0 & !queue[0].write & queue[0].channel = NEW_CHANNEL & broadcast.active;

cover "reset between a copy write command and its data"
  resets = RESETS & phase = COPY & command_accepted != data_accepted;

cover "read data dropped after a reset"
  drop > 0;

cover "rewrite stopped by an uncorrectable word"
  phase = ECC_STOP;

cover "fence waits for a write that left S0 before it"
  phase = FENCE & view.fence & fence_count > 0;

cover "end of copy waits for a command translated before the rewrite"
  phase = RETIRE & (retire_count[OLD_CHANNEL] > 0 | retire_count[NEW_CHANNEL] > 0);

cover "old media block reused"
  reused;
