-- Queue protocol at message level: enqueue, close, pick, credit and release

const
  QUEUE_COUNT: 2;
  DESC_COUNT: 6;
  RESERVE: 1;
  CLOSED_LIMIT: 2;
  MAX_FRAME_SIZE: 2;
  MAX_CREDIT: 2;
  AGE_DEPTH: 2;
  FRAME_LIMIT: 3;

type
  Queue: 0..QUEUE_COUNT-1;
  Desc: scalarset(DESC_COUNT);
  Amount: 0..DESC_COUNT;
  Slot: 0..1;
  Frames: 0..FRAME_LIMIT;
  FrameKind: enum { FULL, AGED };
  EventKind: enum { STAMP, CLOSE, RELEASE };

  -- one queue per destination, so a queue number is also its destination
  Descriptor: record
    next: Desc;
    eof: boolean;
    queue: Queue;
    order: Amount;
    first: boolean;
    last: boolean;
  end;

  QueueWord: record
    head: Desc;
    tail: Desc;
    fill: 0..MAX_FRAME_SIZE;
    closed: 0..CLOSED_LIMIT;
  end;

  Burst: record
    valid: boolean;
    queue: Queue;
    kind: FrameKind;
    start: Desc;
    position: Desc;
    stop: Desc;
    sent: boolean;
    decided: boolean;
    applied: boolean;
  end;

  AgeEvent: record
    kind: EventKind;
    queue: Queue;
    closed: Frames;
    open: boolean;
  end;

var
  -- descriptor store and queue state
  store: array [Desc] of Descriptor;
  word: array [Queue] of QueueWord;
  free_head: Desc;
  free_tail: Desc;
  free_count: Amount;
  waiting: array [Queue] of Amount;
  frame_size: 1..MAX_FRAME_SIZE;

  -- age monitor
  aging: array [Queue] of boolean;
  closed_frames: array [Queue] of Frames;
  aged_frame: array [Queue] of boolean;
  events: array [0..AGE_DEPTH-1] of AgeEvent;
  event_count: 0..AGE_DEPTH;

  -- scheduler
  pick_valid: boolean;
  pick_queue: Queue;
  outstanding: array [Queue] of 0..MAX_CREDIT;
  credit_limit: array [Queue] of 1..MAX_CREDIT;
  robin: Queue;

  -- release
  burst: array [Slot] of Burst;

  -- destinations
  pending: array [Queue] of Amount;
  buffered: array [Queue] of 0..MAX_CREDIT;
  receiving: boolean;
  receiving_queue: Queue;
  stuck: boolean;
  stopped: boolean;

-- Helpers

function frame_last(s: Slot): Desc;
var p: Desc;
var k: Amount;
begin
  p := burst[s].start;
  k := 0;
  while k < DESC_COUNT & (burst[s].kind = FULL ? !store[p].eof : store[p].next != burst[s].stop) do
    p := store[p].next;
    k := k + 1;
  end;
  return p;
end;

function full_bursts(q: Queue): Amount;
var n: Amount;
begin
  n := 0;
  for s: Slot do
    if burst[s].valid & burst[s].queue = q & burst[s].kind = FULL then
      n := n + 1;
    end;
  end;
  return n;
end;

function unpicked(q: Queue): Amount;
begin
  return word[q].closed - full_bursts(q);
end;

function in_flight(q: Queue): boolean;
begin
  return exists s: Slot do burst[s].valid & burst[s].queue = q end;
end;

function saturated(k: Amount): Frames;
begin
  return k > FRAME_LIMIT ? FRAME_LIMIT : k;
end;

function frames(q: Queue): 0..FRAME_LIMIT+1;
begin
  return closed_frames[q] + (aged_frame[q] ? 1 : 0);
end;

-- picks whose frames the age monitor still counts
function holds(q: Queue): Amount;
var n: Amount;
begin
  n := (pick_valid & pick_queue = q) ? 1 : 0;
  for s: Slot do
    if burst[s].valid & burst[s].queue = q & !burst[s].applied then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An aged open frame is not picked ahead on its own queue. Its pick moves head to the tail, and the
-- end of the frame in flight would then write head back into the aged frame.
function eligible(q: Queue): boolean;
begin
  return frames(q) > holds(q) & outstanding[q] < credit_limit[q] & !(in_flight(q) & unpicked(q) = 0);
end;

function busy_slots(): Amount;
var n: Amount;
begin
  n := 0;
  for s: Slot do
    if burst[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- first descriptor of the queue that no burst has taken
function unpicked_head(q: Queue): Desc;
var p: Desc;
begin
  p := word[q].head;
  for s: Slot do
    if burst[s].valid & burst[s].queue = q then
      p := store[frame_last(s)].next;
    end;
  end;
  return p;
end;

function accepts(q: Queue): boolean;
var unused: Amount;
begin
  unused := 0;
  for d: Queue do
    if waiting[d] < RESERVE then
      unused := unused + RESERVE - waiting[d];
    end;
  end;
  return waiting[q] < RESERVE | free_count > unused;
end;

procedure post(kind: EventKind; q: Queue; closed: Frames; open: boolean);
begin
  assert event_count < AGE_DEPTH "age event queue overflow";
  events[event_count].kind := kind;
  events[event_count].queue := q;
  events[event_count].closed := closed;
  events[event_count].open := open;
  event_count := event_count + 1;
end;

-- Properties

function owned_once(): boolean;
var refs: array [Desc] of Amount;
var p: Desc;
var k: Amount;
var stop: Desc;
begin
  for d: Desc do
    refs[d] := 0;
  end;

  -- free list
  if free_count > 0 then
    p := free_head;
    for i := 1 to free_count do
      refs[p] := refs[p] + 1;
      if i < free_count then
        p := store[p].next;
      end;
    end;
    if p != free_tail then
      return false;
    end;
  end;

  -- frames taken by the release
  for s: Slot do
    if burst[s].valid then
      stop := frame_last(s);
      p := burst[s].start;
      k := 0;
      while p != stop & k < DESC_COUNT do
        refs[p] := refs[p] + 1;
        p := store[p].next;
        k := k + 1;
      end;
      refs[p] := refs[p] + 1;
    end;
  end;

  -- waiting chains and tail slots
  for q: Queue do
    p := unpicked_head(q);
    k := 0;
    while p != word[q].tail & k < DESC_COUNT do
      refs[p] := refs[p] + 1;
      p := store[p].next;
      k := k + 1;
    end;
    refs[p] := refs[p] + 1;
  end;

  return forall d: Desc do refs[d] = 1 end;
end;

function word_matches_chain(q: Queue): boolean;
var p: Desc;
var k: Amount;
var closed: Amount;
var trailing: Amount;
begin
  p := word[q].head;
  k := 0;
  closed := 0;
  trailing := 0;
  while p != word[q].tail & k < DESC_COUNT do
    if store[p].eof then
      closed := closed + 1;
      trailing := 0;
    else
      trailing := trailing + 1;
    end;
    p := store[p].next;
    k := k + 1;
  end;
  return closed = word[q].closed & trailing = word[q].fill;
end;

function credits_in_use(d: Queue): Amount;
var n: Amount;
begin
  n := buffered[d];
  for s: Slot do
    if burst[s].valid & burst[s].queue = d & !burst[s].sent then
      n := n + 1;
    end;
  end;
  if pick_valid & pick_queue = d then
    n := n + 1;
  end;
  return n;
end;

function quiet(q: Queue): boolean;
begin
  return event_count = 0 & !pick_valid & !in_flight(q);
end;

function drained(q: Queue): boolean;
begin
  return word[q].fill = 0 & word[q].closed = 0 & !in_flight(q) & !(pick_valid & pick_queue = q) & buffered[q] = 0;
end;

invariant "descriptor owned once"
  owned_once();

invariant "queue word matches its chain"
  forall q: Queue do word_matches_chain(q) end;

invariant "credit conserved"
  forall d: Queue do outstanding[d] = credits_in_use(d) end;

invariant "frame counts match the queue when quiet"
  forall q: Queue do
    quiet(q) ->
      (closed_frames[q] = saturated(word[q].closed)
       & aged_frame[q] = (word[q].fill > 0 & !aging[q])
       & (aging[q] -> word[q].fill > 0))
  end;

liveness "everything drains once arrivals stop"
  !stopped | stuck | (event_count = 0 & forall q: Queue do drained(q) end);

liveness "destination 1 drains and accepts beside a stuck destination 0"
  !stopped | !stuck | (drained(1) & accepts(1));

cover "stuck destination holds every shared descriptor"
  stuck & waiting[0] = DESC_COUNT - QUEUE_COUNT - RESERVE;

-- Start

ruleset limit0: 1..MAX_CREDIT; limit1: 1..MAX_CREDIT; blocked: boolean do
  startstate "reset"
  var k: Amount;
  var previous: Desc;
  begin
    undefine store;
    undefine word;
    undefine free_head;
    undefine free_tail;
    free_count := 0;
    k := 0;

    -- tail slots first, then the free list
    for d: Desc do
      if k < QUEUE_COUNT then
        word[k].head := d;
        word[k].tail := d;
        word[k].fill := 0;
        word[k].closed := 0;
      elsif free_count = 0 then
        free_head := d;
        free_tail := d;
        free_count := 1;
      else
        store[free_tail].next := d;
        free_tail := d;
        free_count := free_count + 1;
      end;
      k := k + 1;
    end;

    for q: Queue do
      waiting[q] := 0;
      aging[q] := false;
      closed_frames[q] := 0;
      aged_frame[q] := false;
      outstanding[q] := 0;
      pending[q] := 0;
      buffered[q] := 0;
    end;
    credit_limit[0] := limit0;
    credit_limit[1] := limit1;
    frame_size := MAX_FRAME_SIZE;
    undefine events;
    event_count := 0;
    pick_valid := false;
    undefine pick_queue;
    robin := 0;
    undefine burst;
    for s: Slot do
      burst[s].valid := false;
    end;
    receiving := false;
    undefine receiving_queue;
    stuck := blocked;
    stopped := false;
  end;
end;

-- Enqueue

ruleset q: Queue do
  rule "enqueue"
    !stopped & event_count < AGE_DEPTH
  ==>
  var closes: boolean;
  var slot: Desc;
  var fresh: Desc;
  begin
    closes := word[q].fill + 1 >= frame_size;
    cover "frame closed above its size" word[q].fill + 1 > frame_size;

    if closes & word[q].closed = CLOSED_LIMIT then
      cover "dropped at the closed-frame limit" true;
    elsif !accepts(q) then
      cover "dropped for lack of a shared descriptor" true;
    else
      if free_count = 0 then
        error "enqueue accepted with an empty free list";
      end;

      -- allocate the new tail slot
      fresh := free_head;
      if free_count > 1 then
        free_head := store[fresh].next;
      else
        undefine free_head;
        undefine free_tail;
      end;
      free_count := free_count - 1;
      undefine store[fresh];

      -- write the packet into the old tail slot
      slot := word[q].tail;
      store[slot].next := fresh;
      store[slot].eof := closes;
      store[slot].queue := q;
      store[slot].order := pending[q];
      store[slot].first := word[q].fill = 0;
      store[slot].last := closes;
      pending[q] := pending[q] + 1;
      waiting[q] := waiting[q] + 1;
      word[q].tail := fresh;

      if closes then
        word[q].fill := 0;
        word[q].closed := word[q].closed + 1;
        post(CLOSE, q, 0, false);
      else
        if word[q].fill = 0 then
          post(STAMP, q, 0, false);
        end;
        word[q].fill := word[q].fill + 1;
      end;
    end;
  end;
end;

-- Age monitor

ruleset q: Queue do
  rule "age limit passed"
    aging[q]
  ==>
  begin
    aging[q] := false;
    aged_frame[q] := true;
  end;
end;

rule "age event"
  event_count > 0
==>
var q: Queue;
var marked: boolean;
begin
  q := events[0].queue;
  switch events[0].kind
  case STAMP:
    if aging[q] then
      error "stamp for a frame that is already aging";
    end;
    aging[q] := true;
  case CLOSE:
    aging[q] := false;
    closed_frames[q] := saturated(closed_frames[q] + 1);
    aged_frame[q] := false;
  case RELEASE:
    if frames(q) = 0 then
      error "release decision for a queue with no frame";
    end;
    closed_frames[q] := events[0].closed;
    aged_frame[q] := events[0].open & !aging[q];
    marked := false;
    for s: Slot do
      if !marked & burst[s].valid & burst[s].queue = q & burst[s].decided & !burst[s].applied then
        burst[s].applied := true;
        marked := true;
      end;
    end;
  end;

  for i := 1 to AGE_DEPTH - 1 do
    events[i - 1] := events[i];
  end;
  undefine events[AGE_DEPTH - 1];
  event_count := event_count - 1;
end;

-- Scheduler

rule "pick"
  !pick_valid & busy_slots() < 2 & exists q: Queue do eligible(q) end
==>
var q: Queue;
begin
  q := robin;
  if !eligible(q) then
    q := (robin + 1) % QUEUE_COUNT;
  end;
  cover "pick beside a held pick of its queue"
    exists s: Slot do burst[s].valid & burst[s].queue = q & !burst[s].applied end;
  outstanding[q] := outstanding[q] + 1;
  pick_valid := true;
  pick_queue := q;
  robin := (q + 1) % QUEUE_COUNT;
end;

-- Release

rule "release takes the pick"
  pick_valid
==>
var q: Queue;
var s: Slot;
var p: Desc;
var k: Amount;
var closed: Amount;
begin
  q := pick_queue;
  pick_valid := false;
  undefine pick_queue;
  if burst[1].valid then
    error "pick with both release slots busy";
  end;
  s := burst[0].valid ? 1 : 0;
  closed := unpicked(q);

  burst[s].valid := true;
  burst[s].queue := q;
  burst[s].sent := false;
  burst[s].decided := false;
  burst[s].applied := false;
  cover "pick ahead on another queue" s = 1 & burst[0].queue != q;
  if s = 1 & burst[0].queue = q then
    cover "pick ahead on the same queue" true;
    burst[s].start := store[frame_last(0)].next;
  else
    burst[s].start := word[q].head;
  end;
  burst[s].position := burst[s].start;

  if closed > 0 then
    burst[s].kind := FULL;
    undefine burst[s].stop;
  elsif word[q].fill > 0 then
    if aging[q] then
      error "pick of an open frame that has not aged";
    end;
    burst[s].kind := AGED;
    burst[s].stop := word[q].tail;
    cover "aged frame picked ahead" s = 1;

    -- the frame ends at the packet before the tail slot
    p := burst[s].start;
    k := 0;
    while store[p].next != word[q].tail & k < DESC_COUNT do
      p := store[p].next;
      k := k + 1;
    end;
    store[p].last := true;

    word[q].head := word[q].tail;
    word[q].fill := 0;
  else
    error "pick of a queue with no frame";
  end;
end;

-- A decision counts the closed frames left after its own pick. A later pick of the queue is still
-- held, so it is not taken off here.
ruleset s: Slot do
  rule "release decision"
    burst[s].valid & !burst[s].decided & (s = 0 | burst[0].decided) & event_count < AGE_DEPTH
  ==>
  var q: Queue;
  var closed: Amount;
  begin
    q := burst[s].queue;
    closed := word[q].closed - (burst[0].queue = q & burst[0].kind = FULL ? 1 : 0);
    if s = 1 & burst[1].kind = FULL then
      closed := closed - 1;
    end;
    burst[s].decided := true;
    post(RELEASE, q, saturated(closed), word[q].fill > 0);
  end;
end;

ruleset s: Slot do
  rule "send descriptor"
    burst[s].valid & !burst[s].sent & (s = 0 | burst[0].sent)
  ==>
  var q: Queue;
  var p: Desc;
  var last: boolean;
  begin
    q := burst[s].queue;
    p := burst[s].position;
    if store[p].queue != q then
      error "descriptor sent on another queue";
    end;
    if burst[s].kind = FULL then
      last := store[p].eof;
    else
      last := store[p].next = burst[s].stop;
    end;

    -- destination checks
    if !receiving then
      if !store[p].first then
        error "burst starts inside a frame";
      end;
      if buffered[q] >= credit_limit[q] then
        error "frame sent to a destination without a free buffer";
      end;
      receiving := true;
      receiving_queue := q;
    else
      if receiving_queue != q then
        error "bursts interleaved";
      end;
      if store[p].first then
        error "burst runs into the next frame";
      end;
    end;
    if store[p].order != 0 then
      error "packet out of order";
    end;
    if last != store[p].last then
      error "fab_last not on the last packet of the frame";
    end;

    -- renumber the packets still queued
    for d: Desc do
      if d != p & !isundefined(store[d].order) & store[d].queue = q then
        if store[d].order = 0 then
          error "packet sent twice";
        end;
        store[d].order := store[d].order - 1;
      end;
    end;
    pending[q] := pending[q] - 1;
    undefine store[p].queue;
    undefine store[p].order;
    undefine store[p].first;
    undefine store[p].last;

    if last then
      receiving := false;
      undefine receiving_queue;
      buffered[q] := buffered[q] + 1;
      burst[s].sent := true;
      undefine burst[s].position;
    else
      burst[s].position := store[p].next;
    end;
  end;
end;

-- A burst holds its queue until the age monitor has applied its decision, or the scheduler sees the
-- old frame count and picks a queue that has nothing left.
rule "frame end"
  burst[0].valid & burst[0].sent & burst[0].applied
==>
var q: Queue;
var last: Desc;
var p: Desc;
var n: Amount;
begin
  q := burst[0].queue;
  last := frame_last(0);
  if burst[0].kind = FULL then
    word[q].head := store[last].next;
    word[q].closed := word[q].closed - 1;
  end;

  -- splice the frame onto the free list
  n := 1;
  p := burst[0].start;
  while p != last do
    undefine store[p].eof;
    p := store[p].next;
    n := n + 1;
  end;
  undefine store[last].eof;
  if free_count = 0 then
    free_head := burst[0].start;
  else
    store[free_tail].next := burst[0].start;
  end;
  free_tail := last;
  undefine store[last].next;
  free_count := free_count + n;

  -- a destination's reservation is charged until its descriptors are free again
  waiting[q] := waiting[q] - n;

  burst[0] := burst[1];
  undefine burst[1];
  burst[1].valid := false;
end;

-- Destinations and software

rule "arrivals stop"
  !stopped
==>
begin
  stopped := true;
end;

ruleset d: Queue do
  rule "credit return"
    buffered[d] > 0 & !(stuck & d = 0)
  ==>
  begin
    if outstanding[d] = 0 then
      error "credit return with nothing outstanding";
    end;
    buffered[d] := buffered[d] - 1;
    outstanding[d] := outstanding[d] - 1;
  end;
end;

ruleset size: 1..MAX_FRAME_SIZE do
  rule "frame size write"
    !stopped & frame_size != size
  ==>
  begin
    frame_size := size;
  end;
end;
