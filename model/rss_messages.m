-- rss migration messages: programming port, drain slots, counter bank, table maintenance, queue manager

const
  VARIANT : 0;   -- 0 as designed, 1 port ignores the slot granted in the previous cycle (R7),
                 -- 2 slot takes a zero report before its probe answer
  DESCS : 3;
  SLOTS : 2;
  POOL : 2;
  RESERVE : 1;
  REQUESTS : 2;
  SATURATED : 2;   -- count saturation, scaled down from 4095
  EVENTS : 8;

type
  DescId : 0..DESCS-1;
  DescCount : 0..DESCS;
  SlotId : 0..SLOTS-1;
  Bucket : 0..1;   -- both halves of one word in one bank
  QueueId : 0..1;
  Count : 0..SATURATED;
  SlotState : enum { IDLE, GRANTED, DRAIN_PROBE, DRAIN_ANSWER, DRAIN_ZERO, FLIP_REQUEST, REPLAY, ABORT_REPLAY };
  EventKind : enum { DISPATCH, RETIRE, PROBE };
  Event : record
    kind : EventKind;
    bucket : Bucket;
    slot : SlotId;
  end;
  Request : record
    valid : boolean;
    bucket : Bucket;
    queue : QueueId;
  end;
  Slot : record
    state : SlotState;
    bucket : Bucket;
    queue : QueueId;
    list : array [0..POOL-1] of DescId;
    listed : 0..POOL;
    probe_pending : boolean;
  end;

var
  tables : array [Bucket] of QueueId;
  slots : array [SlotId] of Slot;
  pool_free : 0..POOL;

  -- programming port
  apb : Request;
  rebalancer : Request;
  requests : 0..REQUESTS;

  -- crossbar into the bank, in injection order
  events : array [0..EVENTS-1] of Event;
  event_count : 0..EVENTS;
  counts : array [Bucket] of Count;
  saturated_valid : boolean;
  saturated_bucket : Bucket;
  probe_busy : boolean;

  -- queue manager and scoreboard
  qm : array [QueueId] of array [DescId] of DescId;
  qm_length : array [QueueId] of DescCount;
  bucket_of : array [DescId] of Bucket;
  next_id : DescCount;
  dispatched : array [DescId] of boolean;
  processed : array [DescId] of boolean;

function active(state : SlotState) : boolean;
begin
  return state != IDLE & state != GRANTED;
end;

function before_flip(state : SlotState) : boolean;
begin
  return state = DRAIN_PROBE | state = DRAIN_ANSWER | state = DRAIN_ZERO;
end;

procedure send(kind : EventKind; bucket : Bucket; slot : SlotId);
begin
  assert event_count < EVENTS "crossbar model overflow";
  events[event_count].kind := kind;
  events[event_count].bucket := bucket;
  if kind = PROBE then
    events[event_count].slot := slot;
  else
    undefine events[event_count].slot;
  end;
  event_count := event_count + 1;
end;

procedure dispatch(id : DescId; queue : QueueId);
begin
  assert !dispatched[id] "descriptor dispatched twice";
  assert queue = tables[bucket_of[id]] "descriptor dispatched to a queue not in force";
  dispatched[id] := true;
  qm[queue][qm_length[queue]] := id;
  qm_length[queue] := qm_length[queue] + 1;
  send(DISPATCH, bucket_of[id], 0);
end;

procedure free_slot(s : SlotId);
begin
  slots[s].state := IDLE;
  undefine slots[s].bucket;
  undefine slots[s].queue;
  undefine slots[s].list;
  slots[s].listed := 0;
  slots[s].probe_pending := false;
end;

procedure request_flip(s : SlotId);
begin
  slots[s].state := FLIP_REQUEST;
end;

procedure abort(s : SlotId);
begin
  slots[s].state := ABORT_REPLAY;
end;

-- one programming request a cycle, checked against every slot granted or active
procedure program(var request : Request);
var
  refused : boolean;
  chosen : SlotId;
  found : boolean;
begin
  refused := saturated_valid & saturated_bucket = request.bucket;
  for s : SlotId do
    if slots[s].state != IDLE & slots[s].bucket = request.bucket then
      if VARIANT != 1 | slots[s].state != GRANTED then
        refused := true;
      end;
    end;
  end;
  found := false;
  for s : SlotId do
    if !found & slots[s].state = IDLE then
      found := true;
      chosen := s;
    end;
  end;
  if !refused & found then
    slots[chosen].state := GRANTED;
    slots[chosen].bucket := request.bucket;
    slots[chosen].queue := request.queue;
  end;
  request.valid := false;
  undefine request.bucket;
  undefine request.queue;
end;

startstate "reset"
begin
  for b : Bucket do
    tables[b] := b;
    counts[b] := 0;
  end;
  for s : SlotId do
    free_slot(s);
  end;
  pool_free := POOL;
  apb.valid := false;
  undefine apb.bucket;
  undefine apb.queue;
  rebalancer := apb;
  requests := 0;
  undefine events;
  event_count := 0;
  saturated_valid := false;
  undefine saturated_bucket;
  probe_busy := false;
  undefine qm;
  for queue : QueueId do
    qm_length[queue] := 0;
  end;
  undefine bucket_of;
  next_id := 0;
  for id : DescId do
    dispatched[id] := false;
    processed[id] := false;
  end;
end;

-- parser: acceptance held for the hold reserve and while a list replays
ruleset b : Bucket do
  rule "accept"
    next_id < DESCS
    & pool_free >= RESERVE
    & !exists s : SlotId do (slots[s].state = REPLAY | slots[s].state = ABORT_REPLAY) & slots[s].listed > 0 endexists
  ==>
  var parked : boolean;
  begin
    bucket_of[next_id] := b;
    parked := false;
    for s : SlotId do
      if active(slots[s].state) & slots[s].bucket = b then
        assert !parked "descriptor matches two slots";
        assert pool_free > 0 & slots[s].listed < POOL "hold pool overflow";
        parked := true;
        slots[s].list[slots[s].listed] := next_id;
        slots[s].listed := slots[s].listed + 1;
        pool_free := pool_free - 1;
        if pool_free < RESERVE & before_flip(slots[s].state) then
          abort(s);
        end;
      end;
    end;
    if !parked then
      dispatch(next_id, tables[b]);
    end;
    next_id := next_id + 1;
  end;
end;

-- software and rebalancer requests
ruleset b : Bucket; queue : QueueId do
  rule "APB move request"
    requests < REQUESTS & !apb.valid
  ==>
  begin
    apb.valid := true;
    apb.bucket := b;
    apb.queue := queue;
    requests := requests + 1;
  end;

  rule "rebalancer move request"
    requests < REQUESTS & !rebalancer.valid
  ==>
  begin
    rebalancer.valid := true;
    rebalancer.bucket := b;
    rebalancer.queue := queue;
    requests := requests + 1;
  end;
end;

rule "programming port serves APB"
  apb.valid
==>
begin
  program(apb);
end;

rule "programming port serves the rebalancer"
  rebalancer.valid & !apb.valid
==>
begin
  program(rebalancer);
end;

ruleset s : SlotId do
  rule "slot becomes active"
    slots[s].state = GRANTED
  ==>
  begin
    slots[s].state := DRAIN_PROBE;
  end;

  -- the bank has one probe entry, so a second probe waits for it
  rule "probe rides the bubble"
    slots[s].state = DRAIN_PROBE & !probe_busy
  ==>
  begin
    probe_busy := true;
    send(PROBE, slots[s].bucket, s);
    slots[s].state := DRAIN_ANSWER;
    slots[s].probe_pending := true;
  end;

  rule "table maintenance flips both copies"
    slots[s].state = FLIP_REQUEST
  ==>
  begin
    tables[slots[s].bucket] := slots[s].queue;
    slots[s].state := REPLAY;
  end;

  rule "replay oldest entry"
    (slots[s].state = REPLAY | slots[s].state = ABORT_REPLAY) & slots[s].listed > 0
  ==>
  var queue : QueueId;
  begin
    if slots[s].state = REPLAY then
      queue := slots[s].queue;
    else
      queue := tables[slots[s].bucket];
    end;
    dispatch(slots[s].list[0], queue);
    for i : 0..POOL-2 do
      if i + 1 < slots[s].listed then
        slots[s].list[i] := slots[s].list[i + 1];
      end;
    end;
    slots[s].listed := slots[s].listed - 1;
    undefine slots[s].list[slots[s].listed];
    pool_free := pool_free + 1;
  end;

  -- an aborted slot keeps its identity until its probe has answered
  rule "release"
    (slots[s].state = REPLAY | slots[s].state = ABORT_REPLAY) & slots[s].listed = 0
    & !slots[s].probe_pending
  ==>
  begin
    free_slot(s);
  end;
end;

-- counter bank applies events in injection order
rule "bank applies an event"
  event_count > 0
==>
var
  head : Event;
  b : Bucket;
begin
  head := events[0];
  for i : 0..EVENTS-2 do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
  b := head.bucket;

  switch head.kind
  case DISPATCH:
    if counts[b] < SATURATED then
      counts[b] := counts[b] + 1;
      if counts[b] = SATURATED & !saturated_valid then
        saturated_valid := true;
        saturated_bucket := b;
      end;
    end;

  case RETIRE:
    assert counts[b] > 0 "retire below zero";
    if counts[b] < SATURATED then
      counts[b] := counts[b] - 1;

      -- zero report on the bank's report bus
      if counts[b] = 0 then
        for s : SlotId do
          if slots[s].state = DRAIN_ZERO & slots[s].bucket = b then
            request_flip(s);
          elsif VARIANT = 2 & slots[s].state = DRAIN_ANSWER & slots[s].bucket = b then
            request_flip(s);
          end;
        end;
      end;
    end;

  case PROBE:
    probe_busy := false;
    assert slots[head.slot].probe_pending & slots[head.slot].bucket = b
      "probe answer to a slot that is not waiting for it";
    slots[head.slot].probe_pending := false;
    assert VARIANT = 2 | slots[head.slot].state = DRAIN_ANSWER | slots[head.slot].state = ABORT_REPLAY
      "probe answer in a state that does not expect it";
    if slots[head.slot].state = DRAIN_ANSWER then
      if counts[b] = SATURATED then
        abort(head.slot);
      elsif counts[b] = 0 then
        request_flip(head.slot);
      else
        slots[head.slot].state := DRAIN_ZERO;
      end;
    end;
  end;
end;

-- queue manager processes any queue head, in order within a queue
ruleset queue : QueueId do
  rule "queue manager processes a word"
    qm_length[queue] > 0
  ==>
  var id : DescId;
  begin
    id := qm[queue][0];
    for earlier : DescId do
      if earlier < id & bucket_of[earlier] = bucket_of[id] then
        assert processed[earlier] "processing order differs from acceptance order";
      end;
    end;
    processed[id] := true;
    for i : 0..DESCS-2 do
      if i + 1 < qm_length[queue] then
        qm[queue][i] := qm[queue][i + 1];
      end;
    end;
    qm_length[queue] := qm_length[queue] - 1;
    undefine qm[queue][qm_length[queue]];
    send(RETIRE, bucket_of[id], 0);
  end;
end;

-- ownership
invariant "bucket held by two slots"
  forall s : SlotId do forall other : SlotId do
    (s != other & slots[s].state != IDLE & slots[other].state != IDLE)
      -> slots[s].bucket != slots[other].bucket
  endforall endforall;

invariant "idle slot holds descriptors"
  forall s : SlotId do slots[s].state = IDLE -> slots[s].listed = 0 endforall;

invariant "hold pool count"
  pool_free + slots[0].listed + slots[1].listed = POOL;

-- deadlock: from every state the system can drain
liveness "quiescent state reachable"
  event_count = 0 & !apb.valid & !rebalancer.valid
  & forall s : SlotId do slots[s].state = IDLE endforall
  & forall id : DescId do id < next_id -> processed[id] endforall;

cover "probe waits for the probe entry"
  slots[0].state = DRAIN_PROBE & slots[1].state = DRAIN_ANSWER;
cover "abort on a saturated probe answer"
  exists s : SlotId do slots[s].state = ABORT_REPLAY & counts[slots[s].bucket] = SATURATED endexists;
cover "abort on the hold reserve"
  exists s : SlotId do slots[s].state = ABORT_REPLAY & counts[slots[s].bucket] < SATURATED endexists;
cover "two slots draining"
  active(slots[0].state) & active(slots[1].state);
cover "replay to the new queue"
  exists s : SlotId do slots[s].state = REPLAY & slots[s].listed > 0 endexists;
