-- SIZES
const
  WAYS : 2;                  -- the one set
  LINES : 2;
  WRITES : 3;

-- DECISION
-- Stage 3 sees the state flops with the same cycle's completion applied. The bug
-- variant built by make model-bug sets this false.
  SAME_CYCLE_COMPLETION : true;

type
  Way : 1..WAYS;
  WayCount : 0..WAYS;
  WriteId : 1..WRITES;
  WriteCount : 0..WRITES;
  Line : 0..LINES-1;

  EntryState : enum { BLOCKED, READY, ISSUED };
  OpKind : enum { OP_NONE, OP_ISSUE, OP_SNOOP, OP_WRITE };
  Progress : enum { WRITE_NONE, WRITE_QUEUED, WRITE_PIPELINE, WRITE_TABLE, WRITE_ISSUED, WRITE_DONE };
  SnoopProgress : enum { SNOOP_NONE, SNOOP_QUEUED, SNOOP_PIPELINE, SNOOP_WAIT, SNOOP_MISS, SNOOP_DONE };

  -- state flops of one way
  Entry : record
    valid : boolean;
    state : EntryState;
    predecessor : Way;
    has_successor : boolean;
  end;

  -- 64-bit word of one way in the macro, reduced to what ordering needs
  Word : record
    line : Line;
    id : WriteId;            -- stands for the CQID
  end;

  Op : record
    kind : OpKind;
    line : Line;
    id : WriteId;
    way : Way;               -- issue-read, or the way that a write allocated
  end;

  Flops : array [Way] of Entry;
  Set : array [Way] of Word;

var
  -- PENDING TABLE
  entry : Flops;
  ram : Set;
  read_data : Set;           -- registered read data of the op in stage 3
  write_back : Set;          -- the set as stage 4 writes it
  stage2 : Op;
  stage3 : Op;
  stage4 : Op;

  -- QUEUES
  ready_count : WayCount;
  ready : array [Way] of Way;
  write_count : WriteCount;
  write_queue : array [WriteId] of Word;
  snoop_queued : boolean;
  snoop_queue_line : Line;
  snoop_wait_valid : boolean;
  snoop_wait_way : Way;

  -- OBSERVERS
  arrived : WriteCount;
  passed : WriteCount;       -- writes that have left stage 3, in order
  progress : array [WriteId] of Progress;
  write_line : array [WriteId] of Line;
  write_way : array [WriteId] of Way;
  snoop : SnoopProgress;
  snoop_line : Line;
  snoop_ahead : WriteCount;  -- writes that left stage 3 before the snoop

-- PROCEDURES
procedure clear_op(var op : Op);
begin
  op.kind := OP_NONE;
  undefine op.line;
  undefine op.id;
  undefine op.way;
end;

procedure free_way(var flops : Flops; w : Way);
begin
  flops[w].valid := false;
  undefine flops[w].state;
  undefine flops[w].predecessor;
  undefine flops[w].has_successor;
end;

function youngest(flops : Flops; words : Set; l : Line) : WayCount;
var y : WayCount;
begin
  y := 0;
  for w : Way do
    if flops[w].valid then
      if words[w].line = l & !flops[w].has_successor then
        assert y = 0 "two youngest entries for one line";
        y := w;
      end;
    end;
  end;
  return y;
end;

function free_ways(flops : Flops) : WayCount;
var n : WayCount;
begin
  n := 0;
  for w : Way do
    if !flops[w].valid then n := n + 1; end;
  end;
  return n;
end;

-- writes to the line that left stage 3 before the snoop and have not completed
function open_ahead(l : Line) : boolean;
begin
  return exists v : WriteId do
    v <= snoop_ahead & progress[v] != WRITE_DONE & write_line[v] = l end;
end;

procedure record_issue(id : WriteId);
begin
  assert progress[id] = WRITE_TABLE "write issued twice or from outside the table";
  for v : WriteId do
    if v < id & progress[v] != WRITE_DONE & write_line[v] = write_line[id] then
      assert progress[v] = WRITE_ISSUED "writes to one line issue out of stage-3 order";
    end;
  end;
  progress[id] := WRITE_ISSUED;
end;

procedure push_ready(w : Way);
begin
  assert ready_count < WAYS "ready queue overflow";
  ready_count := ready_count + 1;
  ready[ready_count] := w;
end;

function pop_ready() : Way;
var w : Way;
begin
  w := ready[1];
  for i : Way do
    if i < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  undefine ready[ready_count];
  ready_count := ready_count - 1;
  return w;
end;

-- RESET
startstate "reset"
begin
  for w : Way do
    free_way(entry, w);
  end;
  undefine ram;
  undefine read_data;
  undefine write_back;
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  ready_count := 0;
  undefine ready;
  write_count := 0;
  undefine write_queue;
  snoop_queued := false;
  undefine snoop_queue_line;
  snoop_wait_valid := false;
  undefine snoop_wait_way;
  arrived := 0;
  passed := 0;
  for v : WriteId do
    progress[v] := WRITE_NONE;
  end;
  undefine write_line;
  undefine write_way;
  snoop := SNOOP_NONE;
  undefine snoop_line;
  undefine snoop_ahead;
end;

-- ONE CLOCK CYCLE
-- The parameters are this cycle's inputs: a completion from the mesh (at most one a
-- cycle, for a write that has issued), a write into the slice queue and the snoop.
ruleset done : WriteCount; new_write : 0..LINES; new_snoop : 0..LINES do
rule "cycle"
  (done = 0 | progress[done] = WRITE_ISSUED)
  & (new_write = 0 | arrived < WRITES)
  & (new_snoop = 0 | snoop = SNOOP_NONE)
==>
var
  before : Flops;            -- state flops at the start of the cycle
  seen : Flops;              -- state flops as stage 3 sees them
  winner : Op;
  same_set_busy : boolean;
  port_busy : boolean;
  c : Way;
  s : WayCount;
  y : WayCount;
  f : WayCount;
  x : Way;
  id : WriteId;
begin
  before := entry;

  -- STAGE 1
  -- With one set every op in stages 2 to 4 is to the same set, so the port rule
  -- never stalls an op that the set rule lets through.
  clear_op(winner);
  same_set_busy := stage2.kind != OP_NONE | stage3.kind != OP_NONE | stage4.kind != OP_NONE;
  port_busy := stage4.kind = OP_WRITE;
  if !same_set_busy & !port_busy then
    if ready_count > 0 then
      winner.kind := OP_ISSUE;
      winner.way := pop_ready();
    elsif snoop_queued then
      winner.kind := OP_SNOOP;
      winner.line := snoop_queue_line;
      snoop_queued := false;
      undefine snoop_queue_line;
      snoop := SNOOP_PIPELINE;
    elsif write_count > 0 & free_ways(before) > 0 then
      winner.kind := OP_WRITE;
      winner.line := write_queue[1].line;
      winner.id := write_queue[1].id;
      for i : WriteId do
        if i < write_count then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      undefine write_queue[write_count];
      write_count := write_count - 1;
      progress[winner.id] := WRITE_PIPELINE;
    end;
  end;

  -- COMPLETION
  -- It touches only the flops. The successor is found from the start-of-cycle flops.
  if done != 0 then
    c := write_way[done];
    if !entry[c].valid then
      error "completion for a free way";
    end;
    if entry[c].state != ISSUED then
      error "completion for a way that is not issued";
    end;
    s := 0;
    if before[c].has_successor then
      for w : Way do
        if before[w].valid then
          if before[w].state = BLOCKED & before[w].predecessor = c then
            s := w;
          end;
        end;
      end;
      assert s != 0 "successor flag with no blocked successor";
    end;
    free_way(entry, c);
    undefine ram[c];
    progress[done] := WRITE_DONE;
    undefine write_line[done];
    undefine write_way[done];
    if s != 0 then
      entry[s].state := READY;
      undefine entry[s].predecessor;
      push_ready(s);
    end;
    if snoop_wait_valid & snoop_wait_way = c then
      assert !open_ahead(snoop_line) "RSP_DONE before every write ahead of the snoop completed";
      snoop := SNOOP_DONE;
      snoop_wait_valid := false;
      undefine snoop_wait_way;
    end;
  end;

  -- STAGE 4
  -- The macros have no write mask, so the whole set is written from stage 3's copy.
  if stage4.kind = OP_WRITE then
    for w : Way do
      if entry[w].valid then
        if w != stage4.way then
          assert ram[w] = write_back[w] "write-back overwrites another way";
        end;
        ram[w] := write_back[w];
      else
        undefine ram[w];
      end;
    end;
  end;

  -- STAGE 3
  if SAME_CYCLE_COMPLETION then
    seen := entry;
  else
    seen := before;
  end;
  undefine write_back;
  switch stage3.kind
  case OP_WRITE:
    id := stage3.id;
    assert id = passed + 1 "writes reach stage 3 out of queue order";
    y := youngest(seen, read_data, stage3.line);
    f := 0;
    for w : Way do
      if f = 0 & !seen[w].valid then f := w; end;
    end;
    assert f != 0 "write at stage 3 finds its set full";
    entry[f].valid := true;
    entry[f].has_successor := false;
    progress[id] := WRITE_TABLE;
    write_way[id] := f;
    passed := passed + 1;
    if y = 0 then
      entry[f].state := ISSUED;
      undefine entry[f].predecessor;
      record_issue(id);
    else
      entry[f].state := BLOCKED;
      entry[f].predecessor := y;
      entry[y].has_successor := true;
    end;
    write_back := read_data;
    write_back[f].line := stage3.line;
    write_back[f].id := id;
    stage3.way := f;
  case OP_SNOOP:
    snoop_ahead := passed;
    y := youngest(seen, read_data, stage3.line);
    if y = 0 then
      assert !open_ahead(snoop_line) "RSP_MISS while a write ahead of the snoop is open";
      snoop := SNOOP_MISS;
    else
      assert open_ahead(snoop_line) "RSP_CONFLICT with no write ahead of the snoop open";
      snoop := SNOOP_WAIT;
      snoop_wait_valid := true;
      snoop_wait_way := y;
    end;
  case OP_ISSUE:
    x := stage3.way;
    if !entry[x].valid then
      error "issue-read of a free way";
    end;
    if entry[x].state != READY then
      error "issue-read of a way that is not ready";
    end;
    id := read_data[x].id;
    assert write_way[id] = x "issue-read finds another write in its way";
    entry[x].state := ISSUED;
    record_issue(id);
  else
  end;

  -- PIPELINE REGISTERS
  stage4.kind := stage3.kind;
  if stage3.kind = OP_WRITE then
    stage4.way := stage3.way;
  else
    undefine stage4.way;
  end;
  undefine stage4.line;
  undefine stage4.id;
  stage3 := stage2;
  if stage2.kind = OP_NONE then
    undefine read_data;
  else
    read_data := ram;
  end;
  stage2 := winner;

  -- INPUTS INTO THE QUEUES
  if new_write != 0 then
    arrived := arrived + 1;
    write_count := write_count + 1;
    write_queue[write_count].line := new_write - 1;
    write_queue[write_count].id := arrived;
    progress[arrived] := WRITE_QUEUED;
    write_line[arrived] := new_write - 1;
  end;
  if new_snoop != 0 then
    snoop_queued := true;
    snoop_queue_line := new_snoop - 1;
    snoop := SNOOP_QUEUED;
    snoop_line := new_snoop - 1;
  end;
end;
end;

-- PROPERTIES
invariant "every blocked entry waits on a live entry of its line"
  forall w : Way do
    (entry[w].valid & entry[w].state = BLOCKED)
    -> (entry[entry[w].predecessor].valid & entry[entry[w].predecessor].has_successor)
  end;

invariant "a waiting snoop waits on a live entry"
  snoop_wait_valid -> entry[snoop_wait_way].valid;

invariant "every ready entry is queued or in an issue-read"
  forall w : Way do
    (entry[w].valid & entry[w].state = READY)
    = ((exists i : Way do i <= ready_count & ready[i] = w end)
       | (stage2.kind = OP_ISSUE & stage2.way = w)
       | (stage3.kind = OP_ISSUE & stage3.way = w))
  end;

liveness "every write completes and the snoop is answered"
  (forall v : WriteId do progress[v] = WRITE_DONE end)
  & (snoop = SNOOP_MISS | snoop = SNOOP_DONE);

-- INTERLEAVINGS THAT MUST BE REACHED
cover "write at stage 3 while its line's youngest entry is issued"
  stage3.kind = OP_WRITE & exists w : Way do
    entry[w].valid & entry[w].state = ISSUED & !entry[w].has_successor
    & read_data[w].line = stage3.line end;

cover "snoop at stage 3 while its line's youngest entry is issued"
  stage3.kind = OP_SNOOP & exists w : Way do
    entry[w].valid & entry[w].state = ISSUED & !entry[w].has_successor
    & read_data[w].line = stage3.line end;

cover "write waits at the queue head for a full set"
  write_count > 0 & free_ways(entry) = 0;

cover "woken entry issues through an issue-read"
  stage3.kind = OP_ISSUE;

cover "snoop gets RSP_DONE"
  snoop = SNOOP_DONE;
