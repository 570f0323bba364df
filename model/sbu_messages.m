-- SIZES
const
  WRITES : 3;
  LINES : 2;                 -- both in one region and one set
  WAYS : 2;                  -- ways of that set, so the third write can find it full

-- DECISIONS
-- Each is true in the design. Setting one false gives the alternative that we rejected,
-- and the check named beside it fails.
  COUNT_FROM_BIAS_READ : true;       -- ownership: false counts from stage 3
  CLEANINV_WAITS_FOR_ACCESS : true;  -- ownership
  WRITES_PASS_ACCESS : true;         -- deadlock
  CLEANINV_WRITES_BACK : true;       -- data
  CONFLICT_THEN_DONE : true;         -- read data

-- PLACES OF A WRITE, in pipeline order
  W_IDLE : 0;
  W_BIAS : 1;                -- bias lookup latched
  W_DISPATCH : 2;
  W_QUEUE : 3;               -- slice queue, or waiting for a full set
  W_TABLE : 4;               -- pending-table entry
  W_RESPONSE : 5;            -- H2D response on its way to the device
  W_DONE : 6;

type
  WriteId : 1..WRITES;
  WriteCount : 0..WRITES;
  Value : 0..WRITES;         -- line data: 0 at reset, else the write that produced it
  Line : 0..LINES-1;
  Epoch : 0..1;

  Bias : enum { HOST, DEVICE, TO_DEVICE, TO_HOST };
  Place : W_IDLE..W_DONE;
  EntryState : enum { BLOCKED, READY, ISSUED };
  CacheState : enum { INVALID, SHARED, MODIFIED };
  AccessState : enum { A_IDLE, A_SNOOP, A_CONFLICT, A_FINISHED };
  SnoopState : enum { S_IDLE, S_QUEUE, S_WAIT, S_ANSWERED };
  Response : enum { RSP_MISS, RSP_CONFLICT, RSP_DONE };
  FlipState : enum { F_IDLE, F_DRAIN, F_SWEEP, F_DONE };

  -- unit side of one device write, with its messages
  Write : record
    place : Place;
    line : Line;
    epoch : Epoch;
    push : boolean;          -- opcode chosen from the sampled bias
    entry : EntryState;      -- while in the table
    predecessor : WriteCount;
    flit : boolean;          -- PUSH or WRINV in the mesh
    completion : boolean;    -- its completion in the mesh
  end;

var
  -- DEVICE
  issued : WriteCount;
  outstanding : array [WriteId] of boolean;

  -- UNIT
  write : array [WriteId] of Write;
  bias : Bias;
  epoch : Epoch;
  count : array [Epoch] of WriteCount;
  snoop_state : SnoopState;
  snoop_line : Line;
  snoop_wait : WriteId;
  snoop_need : Value;        -- youngest write to the line ordered ahead of the snoop

  -- FLIP ENGINE
  flip : FlipState;
  flip_to_device : boolean;
  sweep_flit : array [Line] of boolean;
  sweep_completion : array [Line] of boolean;
  sweep_done : array [Line] of boolean;

  -- SNOOP RESPONSE CHANNEL, in order
  responses : 0..2;
  response : array [0..1] of Response;

  -- HOME AGENT AND THE CORE
  memory : array [Line] of Value;
  cache : array [Line] of CacheState;
  cache_data : array [Line] of Value;
  last_write : array [Line] of Value;
  access : AccessState;
  access_line : Line;

-- PROCEDURES
function in_table(w : WriteId) : boolean;
begin
  return write[w].place = W_TABLE;
end;

function occupancy() : WriteCount;
var n : WriteCount;
begin
  n := 0;
  for w : WriteId do
    if in_table(w) then n := n + 1; end;
  end;
  return n;
end;

function youngest(l : Line) : WriteCount;
var y : WriteCount;
begin
  y := 0;
  for w : WriteId do
    if in_table(w) & write[w].line = l then y := w; end;
  end;
  return y;
end;

-- Finished writes keep no line, but they reached the home agent in order, so the home
-- agent's last write stands for them.
function ordered(l : Line) : Value;
var y : Value;
begin
  y := last_write[l];
  for w : WriteId do
    if (write[w].place = W_TABLE | write[w].place = W_RESPONSE) & write[w].line = l then
      if w > y then y := w; end;
    end;
  end;
  return y;
end;

-- a register stage holds one write, and writes keep their order through the queue
function behind(w : WriteId; p : Place) : boolean;
begin
  return w = 1 | write[w - 1].place > p;
end;

function open_access(l : Line) : boolean;
begin
  return (access = A_SNOOP | access = A_CONFLICT) & access_line = l;
end;

procedure send_response(r : Response);
begin
  assert responses < 2 "snoop response channel overflow";
  response[responses] := r;
  responses := responses + 1;
end;

procedure finish_access();
var value : Value;
begin
  if cache[access_line] = MODIFIED then
    value := cache_data[access_line];
  else
    value := memory[access_line];
    cache[access_line] := SHARED;
    cache_data[access_line] := value;
  end;
  assert value >= snoop_need "core read misses a write ordered ahead of its snoop";
  access := A_FINISHED;
  undefine access_line;
  undefine snoop_need;
  undefine snoop_line;
end;

-- RESET
ruleset device_bias : boolean do
startstate "reset"
begin
  undefine write;
  for w : WriteId do
    write[w].place := W_IDLE;
    write[w].flit := false;
    write[w].completion := false;
    outstanding[w] := false;
  end;
  issued := 0;
  if device_bias then
    bias := DEVICE;
  else
    bias := HOST;
  end;
  epoch := 0;
  count[0] := 0;
  count[1] := 0;
  snoop_state := S_IDLE;
  undefine snoop_line;
  undefine snoop_wait;
  undefine snoop_need;
  flip := F_IDLE;
  undefine flip_to_device;
  for l : Line do
    sweep_flit[l] := false;
    sweep_completion[l] := false;
    sweep_done[l] := false;
    memory[l] := 0;
    cache[l] := INVALID;
    last_write[l] := 0;
  end;
  undefine cache_data;
  responses := 0;
  undefine response;
  access := A_IDLE;
  undefine access_line;
end;
end;

-- DEVICE WRITE AND BIAS READ
-- Accepting a write and latching its bias lookup are one step. The epoch is sampled with
-- the bias, so a flip's bank write falls either before or after both.
ruleset l : Line; stash : boolean do
rule "bias read"
  issued < WRITES & behind(issued + 1, W_BIAS)
==>
var w : WriteId;
begin
  w := issued + 1;
  issued := w;
  outstanding[w] := true;
  write[w].place := W_BIAS;
  write[w].line := l;
  write[w].epoch := epoch;
  write[w].push := stash & bias = HOST;
  if COUNT_FROM_BIAS_READ then
    count[epoch] := count[epoch] + 1;
  end;
end;
end;

-- DISPATCH AND SLICE QUEUE
ruleset w : WriteId do
rule "dispatch register"
  write[w].place = W_BIAS & behind(w, W_DISPATCH)
==>
begin
  write[w].place := W_DISPATCH;
end;

rule "slice queue"
  write[w].place = W_DISPATCH
==>
begin
  write[w].place := W_QUEUE;
end;

-- A write whose set is full stays at the head of the queue.
rule "stage 3 write"
  write[w].place = W_QUEUE & (w = 1 | write[w - 1].place >= W_TABLE) & occupancy() < WAYS
==>
var y : WriteCount;
begin
  y := youngest(write[w].line);
  write[w].place := W_TABLE;
  if y = 0 then
    write[w].entry := READY;
  else
    write[w].entry := BLOCKED;
    write[w].predecessor := y;
  end;
  if !COUNT_FROM_BIAS_READ then
    count[write[w].epoch] := count[write[w].epoch] + 1;
  end;
end;

rule "issue"
  in_table(w) & write[w].entry = READY
==>
begin
  write[w].entry := ISSUED;
  write[w].flit := true;
end;
end;

-- SNOOP AT STAGE 3
rule "stage 3 snoop"
  snoop_state = S_QUEUE
==>
var y : WriteCount;
begin
  y := youngest(snoop_line);
  snoop_need := ordered(snoop_line);
  if y = 0 then
    send_response(RSP_MISS);
    snoop_state := S_ANSWERED;
  else
    send_response(RSP_CONFLICT);
    if CONFLICT_THEN_DONE then
      snoop_state := S_WAIT;
      snoop_wait := y;
    else
      snoop_state := S_ANSWERED;
    end;
  end;
end;

-- COMPLETION AT THE UNIT
ruleset w : WriteId do
rule "unit completion"
  write[w].completion
==>
begin
  write[w].completion := false;
  if !in_table(w) then
    error "completion for a write that has no entry";
  end;
  if write[w].entry != ISSUED then
    error "completion for an entry that is not issued";
  end;

  for s : WriteId do
    if in_table(s) & write[s].entry = BLOCKED then
      if write[s].predecessor = w then
        write[s].entry := READY;
        undefine write[s].predecessor;
      end;
    end;
  end;

  if snoop_state = S_WAIT & snoop_wait = w then
    send_response(RSP_DONE);
    snoop_state := S_ANSWERED;
    undefine snoop_wait;
  end;

  assert count[write[w].epoch] > 0 "epoch count underflow";
  count[write[w].epoch] := count[write[w].epoch] - 1;
  write[w].place := W_RESPONSE;
  undefine write[w].entry;
  undefine write[w].push;
end;

rule "device response"
  write[w].place = W_RESPONSE
==>
begin
  if !outstanding[w] then
    error "H2D response for a write that is not outstanding";
  end;
  outstanding[w] := false;
  write[w].place := W_DONE;
  undefine write[w].line;
  undefine write[w].epoch;
end;
end;

-- FLIP ENGINE
rule "flip start"
  flip = F_IDLE & (bias = HOST | bias = DEVICE)
==>
begin
  flip_to_device := bias = HOST;
  if bias = HOST then
    bias := TO_DEVICE;
  else
    bias := TO_HOST;
  end;
  epoch := 1 - epoch;
  flip := F_DRAIN;
end;

rule "flip drained"
  flip = F_DRAIN & count[1 - epoch] = 0
==>
begin
  if flip_to_device then
    flip := F_SWEEP;
  else
    bias := HOST;
    flip := F_DONE;
    undefine flip_to_device;
  end;
end;

ruleset l : Line do
rule "flip cleaninv"
  flip = F_SWEEP & !sweep_flit[l] & !sweep_completion[l] & !sweep_done[l]
==>
begin
  sweep_flit[l] := true;
end;

rule "flip completion"
  sweep_completion[l]
==>
begin
  sweep_completion[l] := false;
  if flip != F_SWEEP | sweep_done[l] then
    error "completion that the flip engine does not expect";
  end;
  sweep_done[l] := true;
end;
end;

rule "flip final bias"
  flip = F_SWEEP & forall l : Line do sweep_done[l] end
==>
begin
  bias := DEVICE;
  flip := F_DONE;
  undefine flip_to_device;
  for l : Line do
    sweep_done[l] := false;
  end;
end;

-- HOME AGENT
ruleset w : WriteId do
rule "home write"
  write[w].flit & (WRITES_PASS_ACCESS | !open_access(write[w].line))
==>
var l : Line;
begin
  l := write[w].line;
  for v : WriteId do
    if v < w & write[v].place <= W_TABLE & !write[v].completion then
      if write[v].line = l then
        error "writes to one line reach the home agent out of order";
      end;
    end;
  end;
  if write[w].push then
    cache[l] := MODIFIED;
    cache_data[l] := w;
  else
    cache[l] := INVALID;
    undefine cache_data[l];
    memory[l] := w;
  end;
  last_write[l] := w;
  write[w].flit := false;
  write[w].completion := true;
end;
end;

ruleset l : Line do
rule "home cleaninv"
  sweep_flit[l] & (!CLEANINV_WAITS_FOR_ACCESS | !open_access(l))
==>
begin
  if cache[l] = MODIFIED & CLEANINV_WRITES_BACK then
    memory[l] := cache_data[l];
  end;
  cache[l] := INVALID;
  undefine cache_data[l];
  sweep_flit[l] := false;
  sweep_completion[l] := true;
end;

-- The core reads a line of the region only while it is in host bias. A flip to device
-- bias is started by software that no longer touches the region.
rule "core read"
  access = A_IDLE & bias = HOST & cache[l] = INVALID
==>
begin
  access := A_SNOOP;
  access_line := l;
  snoop_state := S_QUEUE;
  snoop_line := l;
end;

rule "core evict"
  cache[l] != INVALID
==>
begin
  if cache[l] = MODIFIED then
    memory[l] := cache_data[l];
  end;
  cache[l] := INVALID;
  undefine cache_data[l];
end;
end;

rule "home snoop response"
  responses > 0
==>
var r : Response;
begin
  r := response[0];
  if responses = 2 then
    response[0] := response[1];
  else
    undefine response[0];
  end;
  undefine response[1];
  responses := responses - 1;
  switch access
  case A_SNOOP:
    switch r
    case RSP_MISS:
      finish_access();
    case RSP_CONFLICT:
      if CONFLICT_THEN_DONE then
        access := A_CONFLICT;
      else
        finish_access();
      end;
    else
      error "RSP_DONE without RSP_CONFLICT";
    end;
  case A_CONFLICT:
    if r = RSP_DONE then
      finish_access();
    else
      error "second snoop response other than RSP_DONE";
    end;
  else
    error "snoop response with no open access";
  end;
end;

-- QUIESCENT
-- Nothing is in flight, so stopping here is not a deadlock.
rule "quiescent"
  (forall w : WriteId do write[w].place = W_DONE end)
  & (flip = F_IDLE | flip = F_DONE)
  & (access = A_IDLE | access = A_FINISHED)
  & responses = 0
==>
begin
end;

-- PROPERTIES
invariant "ownership: no core copy in a device-bias region"
  bias = DEVICE -> forall l : Line do cache[l] = INVALID end;

invariant "data: memory or the dirty copy holds the last write"
  forall l : Line do
    (cache[l] = MODIFIED -> cache_data[l] = last_write[l])
    & (cache[l] != MODIFIED -> memory[l] = last_write[l])
    & (cache[l] = SHARED -> cache_data[l] = memory[l])
  end;

invariant "set never over-full"
  occupancy() <= WAYS;

liveness "every write, the read and the flip finish"
  (forall w : WriteId do write[w].place = W_DONE end)
  & (flip = F_IDLE | flip = F_DONE)
  & access != A_SNOOP & access != A_CONFLICT;

-- INTERLEAVINGS THAT MUST BE REACHED
cover "flip drains, old-epoch PUSH in the bias register"
  flip = F_DRAIN & exists w : WriteId do
    write[w].place = W_BIAS & write[w].push & write[w].epoch != epoch end;

cover "flip drains, old-epoch PUSH in the dispatch register"
  flip = F_DRAIN & exists w : WriteId do
    write[w].place = W_DISPATCH & write[w].push & write[w].epoch != epoch end;

cover "flip drains, old-epoch PUSH in the slice queue"
  flip = F_DRAIN & exists w : WriteId do
    write[w].place = W_QUEUE & write[w].push & write[w].epoch != epoch end;

cover "flip drains, old-epoch PUSH waiting for a full set"
  flip = F_DRAIN & occupancy() = WAYS & exists w : WriteId do
    write[w].place = W_QUEUE & write[w].push & write[w].epoch != epoch
    & (w = 1 | write[w - 1].place >= W_TABLE) end;

cover "flip drains, old-epoch PUSH blocked in the table"
  flip = F_DRAIN & exists w : WriteId do
    write[w].place = W_TABLE & write[w].push & write[w].epoch != epoch
    & write[w].entry = BLOCKED end;

cover "sweep finds a dirty copy"
  flip = F_SWEEP & exists l : Line do cache[l] = MODIFIED end;

cover "CLEANINV held behind an open read"
  exists l : Line do sweep_flit[l] & open_access(l) end;

cover "read waits for RSP_DONE"
  access = A_CONFLICT;
