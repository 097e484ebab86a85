-- rss lane pipeline, one drain slot, cycle by cycle

const
  VARIANT : 0;   -- 0 as designed, 1 release ignores stage T (C1), 2 abort after flip (C2),
                 -- 3 release counts landed entries only (R3), 4 parse_ready rises with the last replay read (R14)
  DESCS : 5;     -- descriptors of the moving bucket
  POOL : 8;
  RESERVE : 5;   -- covers every descriptor of the moving bucket in flight
  MOVES : 2;
  SETTLE_LIMIT : 12;

type
  DescId : 0..DESCS-1;
  DescCount : 0..DESCS;
  QueueId : 0..1;
  Lane : 0..1;
  Kind : enum { EMPTY, OTHER, DESC, REPLAY, PROBE };
  Stage : record
    kind : Kind;
    id : DescId;
    queue : QueueId;
    match : boolean;
  end;
  SlotState : enum { IDLE, DRAIN, FLIP, REPLAY_LIST, ABORT_REPLAY };
  Entry : record
    id : DescId;
    landing : 0..2;
  end;
  EntryIndex : 0..POOL-1;
  EntryCount : 0..POOL;
  Input : enum { NONE, OTHER_IN, MOVING_IN };
  Serve : 0..2;   -- queue to process this cycle, 2 for none

var
  ready : boolean;
  stage_a : array [Lane] of Stage;
  stage_t : array [Lane] of Stage;
  stage_q : array [Lane] of Stage;
  tables : array [Lane] of QueueId;   -- the moving bucket's byte in T0 and T1

  -- drain slot
  state : SlotState;
  fresh : boolean;
  probe_due : boolean;
  probe_sent : boolean;
  old_queue : QueueId;
  new_queue : QueueId;
  flip_hold : 0..2;
  flip_step : 0..1;
  flip_age : 0..3;
  settle : 0..SETTLE_LIMIT;
  list : array [EntryIndex] of Entry;
  listed : EntryCount;
  moves : 0..MOVES;

  -- queue manager and scoreboard
  qm : array [QueueId] of array [DescId] of DescId;
  qm_length : array [QueueId] of DescCount;
  next_id : DescCount;
  processed : DescCount;
  dispatched : array [DescId] of boolean;

function outstanding() : DescCount;
var count : DescCount;
begin
  count := 0;
  for id : DescId do
    if dispatched[id] then count := count + 1; end;
  end;
  return count - processed;
end;

function stage_empty(stage : Stage) : boolean;
begin
  return stage.kind = EMPTY;
end;

procedure empty_stage(var stage : Stage);
begin
  stage.kind := EMPTY;
  undefine stage.id;
  undefine stage.queue;
  undefine stage.match;
end;

procedure dispatch(id : DescId; queue : QueueId);
begin
  assert !dispatched[id] "descriptor dispatched twice";
  assert queue = tables[0] & queue = tables[1] "descriptor dispatched to a queue not in force";
  dispatched[id] := true;
  qm[queue][qm_length[queue]] := id;
  qm_length[queue] := qm_length[queue] + 1;
end;

procedure park(id : DescId);
begin
  assert state != IDLE "descriptor parked without an active slot";
  assert listed < POOL "hold pool overflow";
  list[listed].id := id;
  list[listed].landing := 2;
  listed := listed + 1;

  -- abort before the flip request only (C2)
  if POOL - listed < RESERVE then
    if state = DRAIN | (VARIANT = 2 & state = REPLAY_LIST) then
      state := ABORT_REPLAY;
      undefine flip_hold;
      undefine flip_step;
      undefine flip_age;
      settle := 0;
    end;
  end;
end;

procedure pop_entry(var stage : Stage; queue : QueueId);
begin
  stage.kind := REPLAY;
  stage.id := list[0].id;
  stage.queue := queue;
  undefine stage.match;
  for i : EntryIndex do
    if i < POOL - 1 & i + 1 < listed then
      list[i] := list[i + 1];
    end;
  end;
  listed := listed - 1;
  undefine list[listed];
end;

procedure cycle(input0 : Input; input1 : Input; program : boolean; report : boolean; serve : Serve);
var
  next_a : array [Lane] of Stage;
  next_t : array [Lane] of Stage;
  next_q : array [Lane] of Stage;
  active : boolean;
  was_flip : boolean;
  injecting : boolean;
  hold : boolean;
  list_clear : boolean;
  moving_at_t : boolean;
  replay_in_flight : boolean;
  replay_queue : QueueId;
  head : DescId;
begin
  active := state != IDLE;
  was_flip := state = FLIP;

  -- queue manager processes one head, order checked per bucket
  if serve != 2 then
    head := qm[serve][0];
    assert head = processed "processing order differs from acceptance order";
    processed := processed + 1;
    for i : DescId do
      if i < DESCS - 1 & i + 1 < qm_length[serve] then
        qm[serve][i] := qm[serve][i + 1];
      end;
    end;
    qm_length[serve] := qm_length[serve] - 1;
    undefine qm[serve][qm_length[serve]];
  end;

  -- zero report; a flip request wins over a park in the same cycle
  if report then
    state := FLIP;
    flip_hold := 2;
    flip_step := 0;
  end;

  -- stage Q: park or dispatch, probe leaves for the crossbar
  for l : Lane do
    switch stage_q[l].kind
    case PROBE:
      probe_sent := true;
    case REPLAY:
      dispatch(stage_q[l].id, stage_q[l].queue);
    case DESC:
      if stage_q[l].match | (fresh & state != IDLE) then
        park(stage_q[l].id);
      else
        dispatch(stage_q[l].id, stage_q[l].queue);
      end;
    else
    end;
  end;

  -- stage T: table read and slot match, registered into Q
  moving_at_t := false;
  for l : Lane do
    next_q[l] := stage_t[l];
    if stage_t[l].kind = DESC then
      next_q[l].queue := tables[l];
      next_q[l].match := active;
      moving_at_t := true;
    end;
  end;

  -- flip: read, then write both copies, each in a cycle with T empty
  if was_flip & stage_empty(stage_t[0]) & stage_empty(stage_t[1]) then
    if flip_step = 0 then
      flip_step := 1;
    else
      tables[0] := new_queue;
      tables[1] := new_queue;
      state := REPLAY_LIST;
      undefine flip_step;
      flip_age := 0;
      settle := 0;
    end;
  end;

  -- replay into T when A is empty, landed entries only, older on lane 0
  injecting := false;
  if state = REPLAY_LIST then
    replay_queue := new_queue;
  elsif state = ABORT_REPLAY then
    replay_queue := old_queue;
  end;
  if (state = REPLAY_LIST | state = ABORT_REPLAY)
     & stage_empty(stage_a[0]) & stage_empty(stage_a[1])
     & listed > 0 & list[0].landing = 0 then
    injecting := true;
    pop_entry(next_t[0], replay_queue);
    if listed > 0 & list[0].landing = 0 then
      pop_entry(next_t[1], replay_queue);
    else
      empty_stage(next_t[1]);
    end;
  else
    next_t := stage_a;
  end;

  -- release (R3 reserved entries, C1 nothing of the bucket at T)
  if VARIANT = 3 then
    list_clear := true;
    for i : EntryIndex do
      if i < listed & list[i].landing = 0 then list_clear := false; end;
    end;
  else
    list_clear := listed = 0;
  end;
  replay_in_flight := injecting;
  for l : Lane do
    if stage_t[l].kind = REPLAY | stage_q[l].kind = REPLAY then
      replay_in_flight := true;
    end;
  end;
  if list_clear & !replay_in_flight & (VARIANT = 1 | !moving_at_t)
     & (state = ABORT_REPLAY | (state = REPLAY_LIST & flip_age = 3)) then
    state := IDLE;
    undefine old_queue;
    undefine new_queue;
    undefine flip_age;
    undefine settle;
    undefine probe_sent;
  end;

  -- registered parse_ready
  hold := POOL - listed < RESERVE;
  if (state = REPLAY_LIST | state = ABORT_REPLAY) & (listed > 0 | (injecting & VARIANT != 4)) then
    hold := true;
  end;
  if state = FLIP then
    if flip_hold > 0 then
      hold := true;
      flip_hold := flip_hold - 1;
    end;
  end;
  if fresh then
    hold := true;
    probe_due := true;
  end;

  -- acceptance, lane 0 older; the probe takes the first empty acceptance
  if ready then
    for l : Lane do
      empty_stage(next_a[l]);
    end;
    if input0 = OTHER_IN then
      next_a[0].kind := OTHER;
    elsif input0 = MOVING_IN then
      next_a[0].kind := DESC;
      next_a[0].id := next_id;
      next_id := next_id + 1;
    end;
    if input1 = OTHER_IN then
      next_a[1].kind := OTHER;
    elsif input1 = MOVING_IN then
      next_a[1].kind := DESC;
      next_a[1].id := next_id;
      next_id := next_id + 1;
    end;
  else
    empty_stage(next_a[0]);
    empty_stage(next_a[1]);
    if probe_due then
      next_a[0].kind := PROBE;
      probe_due := false;
    end;
  end;

  -- programming port
  fresh := false;
  if program then
    state := DRAIN;
    fresh := true;
    probe_sent := false;
    old_queue := tables[0];
    new_queue := 1 - tables[0];
    moves := moves + 1;
  end;

  -- end of cycle
  for i : EntryIndex do
    if i < listed then
      if list[i].landing > 0 then list[i].landing := list[i].landing - 1; end;
    end;
  end;
  if state = REPLAY_LIST & flip_age < 3 then
    flip_age := flip_age + 1;
  end;
  if state = REPLAY_LIST | state = ABORT_REPLAY then
    assert settle < SETTLE_LIMIT "slot held after its flip or abort (R14)";
    settle := settle + 1;
  end;
  if state = IDLE then
    undefine flip_hold;
    undefine flip_step;
  end;
  ready := !hold;
  stage_a := next_a;
  stage_t := next_t;
  stage_q := next_q;
end;

startstate "reset"
begin
  ready := false;
  for l : Lane do
    empty_stage(stage_a[l]);
    empty_stage(stage_t[l]);
    empty_stage(stage_q[l]);
    tables[l] := 0;
  end;
  state := IDLE;
  fresh := false;
  probe_due := false;
  undefine probe_sent;
  undefine old_queue;
  undefine new_queue;
  undefine flip_hold;
  undefine flip_step;
  undefine flip_age;
  undefine settle;
  undefine list;
  listed := 0;
  moves := 0;
  undefine qm;
  for queue : QueueId do
    qm_length[queue] := 0;
  end;
  next_id := 0;
  processed := 0;
  for id : DescId do
    dispatched[id] := false;
  end;
end;

ruleset input0 : Input; input1 : Input; program : boolean; report : boolean; serve : Serve do
  rule "cycle"
    (ready | (input0 = NONE & input1 = NONE))
    & (input0 != MOVING_IN | next_id < DESCS)
    & (input1 != MOVING_IN | next_id + (input0 = MOVING_IN ? 1 : 0) < DESCS)
    & (!program | (state = IDLE & moves < MOVES))
    & (!report | (state = DRAIN & probe_sent & outstanding() = 0))
    & (serve = 2 | qm_length[serve] > 0)
  ==>
    cycle(input0, input1, program, report, serve);
  end;
end;

-- ownership
invariant "parked descriptor outside an active slot"
  state = IDLE -> listed = 0;

invariant "table copies differ"
  tables[0] = tables[1];

-- deadlock: every accepted descriptor can still be processed and the slot freed
liveness "quiescent state reachable"
  state = IDLE & processed = next_id;

-- reachability of the interesting cases
cover "abort" state = ABORT_REPLAY;
cover "replay after flip" state = REPLAY_LIST & listed > 0;
cover "list full" listed = DESCS;
cover "moving bucket at T while replaying" state = REPLAY_LIST & (stage_t[0].kind = DESC | stage_t[1].kind = DESC);
cover "all processed after a move" moves = MOVES & state = IDLE & processed = DESCS;
