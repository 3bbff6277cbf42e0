-- Queue-state pipeline, descriptor banks, free list and release, one rule firing per core cycle

const
  QUEUE_COUNT: 2;
  BANK_COUNT: 2;
  ROW_COUNT: 2;
  DESC_COUNT: 4;
  RESERVE: 0;
  CLOSED_LIMIT: 1;
  MAX_FRAME_SIZE: 2;
  MAX_CREDIT: 3;
  BUFFER_SIZE: 8;
  BUFFER_THROTTLE: 4;
  STAGE_SIZE: 3;
  FIFO_SIZE: 3;
  FRAME_LIMIT: 3;
  NO_QUEUE: QUEUE_COUNT;

  -- The drain check is too slow with fab_ready low in any cycle, so make builds a copy with this set,
  -- in which fab_ready stays high and the credit limit is 2. Covers that need stalls hold trivially there.
  DRAIN_RUN: false;

type
  Queue: 0..QUEUE_COUNT-1;
  QueueOrNone: 0..QUEUE_COUNT;
  Bank: 0..BANK_COUNT-1;
  Row: scalarset(ROW_COUNT);
  Pointer: record
    bank: Bank;
    row: Row;
  end;
  Amount: 0..DESC_COUNT;
  Fill: 0..MAX_FRAME_SIZE;
  Closed: 0..CLOSED_LIMIT;
  Frames: 0..FRAME_LIMIT;
  BufferIndex: 0..BUFFER_SIZE-1;
  StageIndex: 0..STAGE_SIZE-1;
  FifoIndex: 0..FIFO_SIZE-1;
  FrameKind: enum { FULL, AGED };
  Owner: enum { FREE, TAIL, WAITING, READ };

  QueueWord: record
    head: Pointer;
    tail: Pointer;
    fill: Fill;
    closed: Closed;
  end;

  BankWord: record
    next: Pointer;
    eof: boolean;
    handle: Queue;
  end;

  QueueOp: record
    valid: boolean;
    queue: Queue;
    word: QueueWord;
  end;

  Pulse: record
    valid: boolean;
    queue: Queue;
  end;

  BufferEntry: record
    valid: boolean;
    address: Pointer;
    word: BankWord;
  end;

  -- write on a bank's port 0 pins, performed in the next cycle
  BankWrite: record
    valid: boolean;
    live: boolean;
    index: BufferIndex;
    address: Pointer;
    word: BankWord;
  end;

  Context: record
    valid: boolean;
    word: QueueWord;
    pos: Pointer;
  end;

  Frame: record
    queue: Queue;
    kind: FrameKind;
    remaining: Fill;
  end;

  StageEntry: record
    queue: Queue;
    first: boolean;
    last: boolean;
  end;

  AgeRelease: record
    valid: boolean;
    queue: Queue;
    closed: Frames;
    open: boolean;
  end;

  -- reference state, not part of the design
  Ghost: record
    owner: Owner;
    queue: Queue;
    link: Pointer;
    eof: boolean;
    first: boolean;
    last: boolean;
  end;

  State: record
    release_cycle: boolean;
    fab_stalled: boolean;
    stopped: boolean;

    -- macros
    qstate: array [Queue] of QueueWord;
    bank: array [Bank] of array [Row] of BankWord;

    -- enqueue pipeline
    enq_input: Pulse;
    enq_read: Pulse;
    enq_modify: QueueOp;
    enq_write: QueueOp;
    age_stamp: Pulse;
    age_close: Pulse;
    count: array [Queue] of Amount;

    -- free list
    free_head: Pointer;
    free_tail: Pointer;
    free_count: Amount;
    head_next: Pointer;
    head_next_valid: boolean;
    prefetch_valid: boolean;
    prefetch_address: Pointer;

    -- write buffer and bank port 0
    buffer: array [BufferIndex] of BufferEntry;
    writing: array [Bank] of BankWrite;

    -- picks, contexts and release FIFO
    pick_valid: boolean;
    pick_queue: Queue;
    pick_read: Pulse;
    pick_modify: QueueOp;
    age_release: AgeRelease;
    context_write: QueueOp;
    context: array [Queue] of Context;
    fifo: array [FifoIndex] of Frame;
    fifo_count: 0..FIFO_SIZE;

    -- chase
    reading: boolean;
    read_address: Pointer;
    read_linked: boolean;
    started: boolean;
    resume_valid: boolean;
    resume_address: Pointer;
    next_valid: boolean;
    next_queue: Queue;
    next_pointer: Pointer;
    chunk_count: 0..2;
    chunk_first: Pointer;
    chunk_last: Pointer;
    chunk_queue: Queue;
    chunk_linked: boolean;

    -- fab output stage
    stage: array [StageIndex] of StageEntry;
    stage_count: 0..STAGE_SIZE;

    -- age monitor and scheduler
    aging: array [Queue] of boolean;
    closed_frames: array [Queue] of Frames;
    aged_frame: array [Queue] of boolean;
    request: array [Queue] of boolean;
    outstanding: array [Queue] of 0..MAX_CREDIT;
    credit_return: Pulse;
    robin: Queue;

    -- configuration
    frame_size: 1..MAX_FRAME_SIZE;
    credit_limit: 1..MAX_CREDIT;

    -- destinations
    buffered: array [Queue] of 0..MAX_CREDIT;
    receiving: boolean;
    receiving_queue: Queue;

    -- reference
    ghost: array [Bank] of array [Row] of Ghost;
    ghost_tail: array [Queue] of Pointer;
    ghost_fill: array [Queue] of Fill;
    ghost_closed: array [Queue] of Closed;
    ghost_open_first: array [Queue] of Pointer;
    ghost_open_aged: array [Queue] of boolean;
    ghost_close_aged: boolean;
    ghost_read_next: array [Queue] of Pointer;
  end;

var
  s: State;

-- Helpers on the current state

function buffer_count(): 0..BUFFER_SIZE;
var n: 0..BUFFER_SIZE;
begin
  n := 0;
  for i: BufferIndex do
    if s.buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffer_match(p: Pointer): 0..BUFFER_SIZE;
var found: 0..BUFFER_SIZE;
begin
  found := BUFFER_SIZE;
  for i: BufferIndex do
    if s.buffer[i].valid & s.buffer[i].address = p then
      if found != BUFFER_SIZE then
        error "two valid buffer entries for one address";
      end;
      found := i;
    end;
  end;
  return found;
end;

-- word as a read in this cycle returns it, buffered writes first
function bank_word(p: Pointer): BankWord;
var i: 0..BUFFER_SIZE;
begin
  i := buffer_match(p);
  if i != BUFFER_SIZE then
    return s.buffer[i].word;
  end;
  return s.bank[p.bank][p.row];
end;

-- next pointer of a descriptor, newest write first
function logical_next(p: Pointer): Pointer;
var word: BankWord;
begin
  word := bank_word(p);
  return word.next;
end;

function saturated(k: Closed): Frames;
begin
  return k > FRAME_LIMIT ? FRAME_LIMIT : k;
end;

-- Picks whose frames the age monitor still counts. Both stages are valid in enqueue cycles only.
function holds(q: Queue): 0..2;
var n: 0..2;
begin
  n := 0;
  if s.pick_valid & s.pick_queue = q then
    n := n + 1;
  end;
  if s.pick_modify.valid & s.pick_modify.queue = q then
    n := n + 1;
  end;
  return n;
end;

-- frames that the age monitor reports, as in queue_ready, queue_two_frames and queue_three_frames
function monitor_frames(q: Queue): 0..FRAME_LIMIT+1;
begin
  return s.closed_frames[q] + (s.aged_frame[q] ? 1 : 0);
end;

-- In an enqueue cycle the age monitor has taken every release decision, and only a close of the
-- last release cycle is still on its way.
function counts_match(q: Queue): boolean;
var closing: boolean;
var closed: 0..CLOSED_LIMIT;
var aged: boolean;
begin
  closing := s.age_close.valid & s.age_close.queue = q;
  if closing then
    if s.ghost_closed[q] = 0 then
      return false;
    end;
    closed := s.ghost_closed[q] - 1;
    aged := s.ghost_close_aged;
  else
    closed := s.ghost_closed[q];
    aged := s.ghost_fill[q] > 0 & s.ghost_open_aged[q];
  end;
  return s.closed_frames[q] = saturated(closed) & s.aged_frame[q] = aged;
end;

function frames_of(q: Queue): boolean;
begin
  return exists i: FifoIndex do i < s.fifo_count & s.fifo[i].queue = q end;
end;

function unused_reserve(): Amount;
var unused: Amount;
begin
  unused := 0;
  for d: Queue do
    if s.count[d] < RESERVE then
      unused := unused + RESERVE - s.count[d];
    end;
  end;
  return unused;
end;

-- Properties

function free_list_matches(): boolean;
var p: Pointer;
var seen: Amount;
var free: Amount;
begin
  free := 0;
  for b: Bank do
    for r: Row do
      if s.ghost[b][r].owner = FREE then
        free := free + 1;
      end;
    end;
  end;
  if free != s.free_count then
    return false;
  end;
  if s.free_count = 0 then
    return true;
  end;

  p := s.free_head;
  seen := 1;
  while seen < s.free_count do
    if s.ghost[p.bank][p.row].owner != FREE then
      return false;
    end;
    p := logical_next(p);
    seen := seen + 1;
  end;
  if s.ghost[p.bank][p.row].owner != FREE | p != s.free_tail then
    return false;
  end;

  if s.free_count >= 2 & s.head_next_valid then
    return s.head_next = logical_next(s.free_head);
  end;
  return true;
end;

function tails_match(): boolean;
begin
  return forall q: Queue do
    s.ghost[s.ghost_tail[q].bank][s.ghost_tail[q].row].owner = TAIL
    & s.ghost[s.ghost_tail[q].bank][s.ghost_tail[q].row].queue = q
  end;
end;

function drained(): boolean;
begin
  return forall q: Queue do
      s.ghost_fill[q] = 0 & s.ghost_closed[q] = 0 & !s.context[q].valid
      & s.buffered[q] = 0 & s.outstanding[q] = 0
    end
    & s.free_count = DESC_COUNT - QUEUE_COUNT
    & s.fifo_count = 0 & s.stage_count = 0 & buffer_count() = 0
    & !s.pick_valid & !s.pick_read.valid & !s.pick_modify.valid & !s.age_release.valid
    & !s.enq_input.valid & !s.enq_read.valid & !s.enq_modify.valid & !s.enq_write.valid
    & !s.context_write.valid & !s.credit_return.valid;
end;

invariant "free list matches its descriptors"
  free_list_matches();

invariant "one tail slot per queue"
  tails_match();

invariant "frame counts match the queue word in enqueue cycles"
  s.release_cycle | forall q: Queue do counts_match(q) end;

invariant "release holds at most three frames"
  s.fifo_count + (s.pick_valid ? 1 : 0) + (s.pick_read.valid ? 1 : 0) + (s.pick_modify.valid ? 1 : 0) <= 3;

liveness "everything drains once arrivals stop"
  !s.stopped | drained();

-- Start after initialization

startstate "initialized"
  var k: 0..DESC_COUNT;
  var p: Pointer;
  var previous: Pointer;
  begin
    undefine s;
    s.release_cycle := false;
    s.fab_stalled := false;
    s.stopped := false;

    -- queues own the first pointers, the rest form the free list
    k := 0;
    s.free_count := 0;
    for r: Row do
      for b: Bank do
        p.bank := b;
        p.row := r;
        if k < QUEUE_COUNT then
          s.qstate[k].head := p;
          s.qstate[k].tail := p;
          s.qstate[k].fill := 0;
          s.qstate[k].closed := 0;
          s.ghost[b][r].owner := TAIL;
          s.ghost[b][r].queue := k;
          s.ghost_tail[k] := p;
          s.ghost_read_next[k] := p;
        else
          s.ghost[b][r].owner := FREE;
          if s.free_count = 0 then
            s.free_head := p;
          else
            s.bank[previous.bank][previous.row].next := p;
            if s.free_count = 1 then
              s.head_next := p;
            end;
          end;
          s.free_tail := p;
          s.free_count := s.free_count + 1;
          previous := p;
        end;
        k := k + 1;
      end;
    end;
    s.head_next_valid := true;
    s.prefetch_valid := false;

    for q: Queue do
      s.count[q] := 0;
      s.context[q].valid := false;
      s.aging[q] := false;
      s.closed_frames[q] := 0;
      s.aged_frame[q] := false;
      s.request[q] := false;
      s.outstanding[q] := 0;
      s.buffered[q] := 0;
      s.ghost_fill[q] := 0;
      s.ghost_closed[q] := 0;
      s.ghost_open_aged[q] := false;
    end;
    s.enq_input.valid := false;
    s.enq_read.valid := false;
    s.enq_modify.valid := false;
    s.enq_write.valid := false;
    s.age_stamp.valid := false;
    s.age_close.valid := false;
    undefine s.ghost_close_aged;
    for i: BufferIndex do
      s.buffer[i].valid := false;
    end;
    for b: Bank do
      s.writing[b].valid := false;
    end;
    s.pick_valid := false;
    s.pick_read.valid := false;
    s.pick_modify.valid := false;
    s.age_release.valid := false;
    s.context_write.valid := false;
    s.fifo_count := 0;
    s.reading := false;
    s.started := false;
    s.resume_valid := false;
    s.next_valid := false;
    s.chunk_count := 0;
    s.stage_count := 0;
    s.credit_return.valid := false;
    s.robin := 0;
    s.frame_size := MAX_FRAME_SIZE;
    -- three credits let one queue hold a frame in the release and two picks beyond it
    s.credit_limit := DRAIN_RUN ? 2 : MAX_CREDIT;
    s.receiving := false;
  end;

-- Write buffer insertion, used at the end of release cycles

procedure buffer_insert(var n: State; address: Pointer; word: BankWord);
var placed: boolean;
begin
  -- a newer write to the same descriptor replaces the older entry
  for i: BufferIndex do
    if n.buffer[i].valid & n.buffer[i].address = address then
      undefine n.buffer[i];
      n.buffer[i].valid := false;
      for b: Bank do
        if n.writing[b].valid & n.writing[b].index = i then
          n.writing[b].live := false;
        end;
      end;
    end;
  end;

  placed := false;
  for i: BufferIndex do
    if !placed & !n.buffer[i].valid then
      n.buffer[i].valid := true;
      n.buffer[i].address := address;
      n.buffer[i].word := word;
      placed := true;
    end;
  end;
  if !placed then
    error "write buffer overflow";
  end;
end;

-- Entries are kept in arrival order. The design takes the lowest free entry instead, which only
-- changes the order in which writes to one bank land, and every waiting write is forwarded.
procedure compact_buffer(var n: State);
var packed: array [BufferIndex] of BufferEntry;
var moved: array [BufferIndex] of BufferIndex;
var k: 0..BUFFER_SIZE;
begin
  undefine packed;
  undefine moved;
  k := 0;
  for i: BufferIndex do
    if n.buffer[i].valid then
      packed[k] := n.buffer[i];
      moved[i] := k;
      k := k + 1;
    end;
  end;
  for i: BufferIndex do
    if i >= k then
      packed[i].valid := false;
    end;
  end;
  for b: Bank do
    if n.writing[b].valid & n.writing[b].live then
      n.writing[b].index := moved[n.writing[b].index];
    elsif n.writing[b].valid then
      undefine n.writing[b].index;
    end;
  end;
  n.buffer := packed;
end;

procedure push_stage(var n: State; entry: StageEntry);
begin
  if n.stage_count = STAGE_SIZE then
    error "fab output stage overflow";
  end;
  n.stage[n.stage_count] := entry;
  n.stage_count := n.stage_count + 1;
end;

-- Arrivals stop, for the drain check

rule "arrivals stop"
  DRAIN_RUN & !s.stopped
==>
begin
  s.stopped := true;
end;

-- One core cycle

ruleset arrival: 0..QUEUE_COUNT; fab_ready: boolean; credit: 0..QUEUE_COUNT; fire0: boolean; fire1: boolean;
        resize: boolean do
  -- Destinations return a credit in the first enqueue cycle after the frame, lowest first. fab_ready
  -- is chosen per cell time, and age limits pass in release cycles, where they meet the release clears.
  rule "cycle"
    (arrival = NO_QUEUE | !s.release_cycle)
    & (fab_ready
       ? s.stage_count > 0 & !(s.release_cycle & s.fab_stalled)
       : s.stage_count = 0 | (!DRAIN_RUN & (!s.release_cycle | s.fab_stalled)))
    & (!s.stopped | (arrival = NO_QUEUE & !resize))
    & (credit = (s.release_cycle ? NO_QUEUE : (s.buffered[0] > 0 ? 0 : (s.buffered[1] > 0 ? 1 : NO_QUEUE))))
    & (!fire0 | (s.release_cycle & s.aging[0]))
    & (!fire1 | (s.release_cycle & s.aging[1]))
    & (!resize | !s.release_cycle)
  ==>
  var n: State;
  var fire: array [Queue] of boolean;
  var q: Queue;
  var w: QueueWord;
  var result: QueueWord;
  var captured: QueueWord;
  var from_context: boolean;
  var enq_done: QueueOp;
  var pick_done: QueueOp;
  var closing: boolean;
  var accept: boolean;
  var fresh: Pointer;
  var slot: Pointer;
  var p: Pointer;
  var word: BankWord;
  var last: boolean;
  var go: boolean;
  var follow: boolean;
  var next_read: boolean;
  var next_address: Pointer;
  var next_linked: boolean;
  var entry: StageEntry;
  var kind: FrameKind;
  var chosen: QueueOrNone;
  var picked: QueueOrNone;
  var found: 0..BUFFER_SIZE;
  var placed: boolean;
  var splice_word: BankWord;
  var packet: BankWord;
  var steps: Fill;
  var descriptor_write: boolean;
  begin
    n := s;
    fire[0] := fire0;
    fire[1] := fire1;
    n.release_cycle := !s.release_cycle;
    n.fab_stalled := !s.release_cycle & s.stage_count > 0 & !fab_ready;

    -- frame-size write, used from the next enqueue M
    if resize then
      n.frame_size := MAX_FRAME_SIZE + 1 - s.frame_size;
    end;
    enq_done.valid := false;
    pick_done.valid := false;
    descriptor_write := false;

    -- age limit passed
    for i: Queue do
      if fire[i] then
        n.ghost_open_aged[i] := true;
      end;
    end;

    if !s.release_cycle then

      -- pick M: frame decision and context
      if s.pick_modify.valid then
        q := s.pick_modify.queue;
        w := s.pick_modify.word;
        result := w;
        undefine result.head;
        if w.closed > 0 then
          kind := FULL;
          result.closed := w.closed - 1;
          n.ghost_closed[q] := n.ghost_closed[q] - 1;
        elsif w.fill > 0 then
          kind := AGED;
          result.fill := 0;
          cover "aged frame picked behind a frame of its queue" DRAIN_RUN | s.context[q].valid;
          if !s.ghost_open_aged[q] then
            error "aged frame picked before it aged";
          end;

          -- reference: mark the end of the aged frame
          p := s.ghost_open_first[q];
          steps := 1;
          while steps < w.fill do
            p := s.ghost[p.bank][p.row].link;
            steps := steps + 1;
          end;
          n.ghost[p.bank][p.row].last := true;
          n.ghost_fill[q] := 0;
          undefine n.ghost_open_first[q];
          n.ghost_open_aged[q] := false;
        else
          error "pick of a queue with no frame";
        end;

        if s.context[q].valid then
          n.context[q].word := result;
        else
          if w.head != s.ghost_read_next[q] then
            error "context starts away from the first unread descriptor";
          end;
          n.context[q].valid := true;
          n.context[q].word := result;
          n.context[q].pos := w.head;
        end;

        pick_done.valid := true;
        pick_done.queue := q;
        pick_done.word := result;

        -- frame into the release FIFO after the chase below has popped
        n.age_release.valid := true;
        n.age_release.queue := q;
        n.age_release.closed := saturated(result.closed);
        n.age_release.open := result.fill > 0;
        undefine n.pick_modify;
        n.pick_modify.valid := false;
      end;

      -- enqueue RD with forwarding
      if s.enq_read.valid then
        q := s.enq_read.queue;
        from_context := false;
        if pick_done.valid & pick_done.queue = q then
          captured := pick_done.word;
          if s.context[q].valid then
            captured.head := s.context[q].pos;
            from_context := true;
          else
            captured.head := s.pick_modify.word.head;
          end;
        elsif s.context[q].valid then
          captured := s.context[q].word;
          captured.head := s.context[q].pos;
          from_context := true;
        elsif s.enq_write.valid & s.enq_write.queue = q then
          captured := s.enq_write.word;
        else
          captured := s.qstate[q];
        end;
        if captured.tail != n.ghost_tail[q] | captured.fill != n.ghost_fill[q]
           | captured.closed != n.ghost_closed[q] then
          error "enqueue read a stale queue word";
        end;
        -- Keep head = pos from a context. When the write-back M shares this cycle, this enqueue's
        -- W lands after the write-back and its head is the one that stays in the macro.
        n.enq_modify.valid := true;
        n.enq_modify.queue := q;
        n.enq_modify.word := captured;
        undefine n.enq_read;
        n.enq_read.valid := false;
      end;

      -- enqueue W
      if s.enq_write.valid then
        n.qstate[s.enq_write.queue] := s.enq_write.word;
        undefine n.enq_write;
        n.enq_write.valid := false;
      end;

      -- context write-back M, lowest queue first
      chosen := NO_QUEUE;
      for i: Queue do
        if chosen = NO_QUEUE & s.context[i].valid & !frames_of(i)
           & !(s.next_valid & s.next_queue = i) then
          chosen := i;
        end;
      end;
      if chosen != NO_QUEUE then
        q := chosen;
        if s.context[q].pos != s.ghost_read_next[q] then
          error "context written back with a stale head";
        end;
        cover "enqueue reads the context in its write-back cycle" s.enq_read.valid & s.enq_read.queue = q;
        n.context_write.valid := true;
        n.context_write.queue := q;
        n.context_write.word := s.context[q].word;
        n.context_write.word.head := s.context[q].pos;
        cover "write-back in the cycle of a pick of its queue" DRAIN_RUN | (pick_done.valid & pick_done.queue = q);
        if !(pick_done.valid & pick_done.queue = q) then
          undefine n.context[q];
          n.context[q].valid := false;
        end;
      end;

      -- free-list prefetch read on port 1
      if s.prefetch_valid then
        found := buffer_match(s.prefetch_address);
        for b: Bank do
          if s.writing[b].valid & s.writing[b].address = s.prefetch_address & found = BUFFER_SIZE then
            error "prefetch read meets a port 0 write without forwarding";
          end;
        end;
        n.head_next := logical_next(s.prefetch_address);
        n.head_next_valid := true;
        n.prefetch_valid := false;
        undefine n.prefetch_address;
      end;

      -- PV to RD
      if s.pick_valid then
        n.pick_read.valid := true;
        n.pick_read.queue := s.pick_queue;
      end;

      -- enqueue handshake
      if arrival != NO_QUEUE then
        n.enq_input.valid := true;
        n.enq_input.queue := arrival;
      end;

    else

      -- enqueue M: drops, allocation, descriptor write
      if s.enq_modify.valid then
        q := s.enq_modify.queue;
        w := s.enq_modify.word;
        closing := w.fill + 1 >= s.frame_size;
        accept := (s.count[q] < RESERVE & s.free_count > 0) | s.free_count > unused_reserve();
        if !accept then
          cover "dropped for lack of a shared descriptor" true;
        elsif closing & w.closed = CLOSED_LIMIT then
          cover "dropped at the closed-frame limit" true;
        else
          if s.free_count = 0 then
            error "enqueue accepted with an empty free list";
          end;

          -- allocate the new tail slot
          fresh := s.free_head;
          if s.ghost[fresh.bank][fresh.row].owner != FREE then
            error "allocated descriptor is not free";
          end;
          cover "allocation while a write to the descriptor waits" buffer_match(fresh) != BUFFER_SIZE;
          if s.free_count >= 2 then
            if !s.head_next_valid then
              error "allocation before the prefetch returned";
            end;
            n.free_head := s.head_next;
          else
            undefine n.free_head;
            undefine n.free_tail;
          end;
          n.free_count := s.free_count - 1;
          n.head_next_valid := false;
          undefine n.head_next;
          if n.free_count >= 2 then
            n.prefetch_valid := true;
            n.prefetch_address := n.free_head;
          end;
          undefine n.bank[fresh.bank][fresh.row];
          undefine n.ghost[fresh.bank][fresh.row];
          n.ghost[fresh.bank][fresh.row].owner := TAIL;
          n.ghost[fresh.bank][fresh.row].queue := q;

          -- packet into the old tail slot
          slot := w.tail;
          if s.ghost[slot.bank][slot.row].owner != TAIL | s.ghost[slot.bank][slot.row].queue != q then
            error "packet written outside its queue's tail slot";
          end;
          descriptor_write := true;
          n.ghost[slot.bank][slot.row].owner := WAITING;
          n.ghost[slot.bank][slot.row].link := fresh;
          n.ghost[slot.bank][slot.row].eof := closing;
          n.ghost[slot.bank][slot.row].first := w.fill = 0;
          n.ghost[slot.bank][slot.row].last := closing;
          n.ghost_tail[q] := fresh;

          result := w;
          result.tail := fresh;
          if closing then
            result.fill := 0;
            result.closed := w.closed + 1;
            n.age_close.valid := true;
            n.age_close.queue := q;
            n.ghost_close_aged := n.ghost_fill[q] > 0 & n.ghost_open_aged[q];
            n.ghost_fill[q] := 0;
            n.ghost_closed[q] := n.ghost_closed[q] + 1;
            undefine n.ghost_open_first[q];
            n.ghost_open_aged[q] := false;
          else
            result.fill := w.fill + 1;
            if w.fill = 0 then
              n.age_stamp.valid := true;
              n.age_stamp.queue := q;
              n.ghost_open_first[q] := slot;
              n.ghost_open_aged[q] := false;
            end;
            n.ghost_fill[q] := n.ghost_fill[q] + 1;
          end;
          n.count[q] := s.count[q] + 1;

          enq_done.valid := true;
          enq_done.queue := q;
          enq_done.word := result;
          n.enq_write := enq_done;
          if s.context[q].valid then
            n.context[q].word := result;
            undefine n.context[q].word.head;
          end;
        end;
        undefine n.enq_modify;
        n.enq_modify.valid := false;
      end;

      -- pick RD with forwarding
      if s.pick_read.valid then
        q := s.pick_read.queue;
        from_context := false;
        if enq_done.valid & enq_done.queue = q then
          captured := enq_done.word;
          if s.context[q].valid then
            captured.head := s.context[q].pos;
            from_context := true;
          end;
        elsif s.context[q].valid then
          captured := s.context[q].word;
          captured.head := s.context[q].pos;
          from_context := true;
        elsif s.context_write.valid & s.context_write.queue = q then
          captured := s.context_write.word;
        else
          captured := s.qstate[q];
        end;
        if captured.tail != n.ghost_tail[q] | captured.fill != n.ghost_fill[q]
           | captured.closed != n.ghost_closed[q] then
          error "pick read a stale queue word";
        end;
        n.pick_modify.valid := true;
        n.pick_modify.queue := q;
        n.pick_modify.word := captured;
        if from_context then
          undefine n.pick_modify.word.head;
        end;
        undefine n.pick_read;
        n.pick_read.valid := false;
      end;

      -- context write-back W
      if s.context_write.valid then
        n.qstate[s.context_write.queue] := s.context_write.word;
        undefine n.context_write;
        n.context_write.valid := false;
      end;

      -- input stage to RD
      if s.enq_input.valid then
        n.enq_read := s.enq_input;
        undefine n.enq_input;
        n.enq_input.valid := false;
      end;

    end;

    -- chase read and the next read's pins
    go := s.stage_count + (s.reading ? 1 : 0) <= 2 & buffer_count() <= BUFFER_THROTTLE;
    next_read := false;
    if s.reading then
      p := s.read_address;
      q := s.fifo[0].queue;
      word := bank_word(p);
      if s.ghost[p.bank][p.row].owner != WAITING | s.ghost[p.bank][p.row].queue != q then
        error "chase read a descriptor that is not waiting in its queue";
      end;
      if p != s.ghost_read_next[q] then
        error "chase left the queue's order";
      end;
      if word.handle != q | word.eof != s.ghost[p.bank][p.row].eof then
        error "chase read a stale descriptor word";
      end;
      if s.fifo[0].kind = FULL then
        last := word.eof;
      else
        last := s.fifo[0].remaining = 1;
      end;
      if last != s.ghost[p.bank][p.row].last then
        error "frame end differs from the frame that closed";
      end;
      n.ghost[p.bank][p.row].owner := READ;
      n.ghost_read_next[q] := s.ghost[p.bank][p.row].link;

      entry.queue := q;
      entry.first := s.ghost[p.bank][p.row].first;
      entry.last := last;

      -- descriptors read in this cell time
      if !s.release_cycle | s.chunk_count = 0 then
        n.chunk_count := 1;
        n.chunk_first := p;
        n.chunk_queue := q;
        n.chunk_linked := s.read_linked;
      else
        if s.chunk_queue != q | !s.read_linked then
          error "two reads of one cell time from different chains";
        end;
        n.chunk_count := 2;
      end;
      n.chunk_last := p;

      n.next_valid := true;
      n.next_queue := q;
      n.next_pointer := word.next;

      follow := !last | (s.fifo_count >= 2 & s.fifo[1].queue = q);
      cover "same-queue continuation" DRAIN_RUN | (last & follow);
      if last then
        for i := 0 to FIFO_SIZE - 2 do
          n.fifo[i] := s.fifo[i + 1];
        end;
        undefine n.fifo[FIFO_SIZE - 1];
        n.fifo_count := s.fifo_count - 1;
      elsif s.fifo[0].kind = AGED then
        n.fifo[0].remaining := s.fifo[0].remaining - 1;
      end;
      n.started := follow;
      if follow then
        if go then
          next_read := true;
          next_address := word.next;
          next_linked := true;
        else
          n.resume_valid := true;
          n.resume_address := word.next;
        end;
      end;
    else
      undefine entry;
      n.next_valid := false;
      undefine n.next_queue;
      undefine n.next_pointer;
      if !s.release_cycle then
        n.chunk_count := 0;
        undefine n.chunk_first;
        undefine n.chunk_last;
        undefine n.chunk_queue;
        undefine n.chunk_linked;
      end;
      cover "chase resumes after a stall" DRAIN_RUN | (s.resume_valid & go);
      if s.resume_valid then
        if go then
          next_read := true;
          next_address := s.resume_address;
          next_linked := true;
          n.resume_valid := false;
          undefine n.resume_address;
        end;
      elsif !s.started & s.fifo_count > 0 & go then
        q := s.fifo[0].queue;
        next_read := true;
        if s.next_valid & s.next_queue = q then
          next_address := s.next_pointer;
        else
          next_address := s.context[q].pos;
        end;
        next_linked := false;
        n.started := true;
      end;
    end;
    n.reading := next_read;
    if next_read then
      n.read_address := next_address;
      n.read_linked := next_linked;
    else
      undefine n.read_address;
      undefine n.read_linked;
    end;

    -- new frame after the pop
    if pick_done.valid then
      if n.fifo_count = FIFO_SIZE then
        error "release FIFO overflow";
      end;
      n.fifo[n.fifo_count].queue := pick_done.queue;
      n.fifo[n.fifo_count].kind := kind;
      if kind = AGED then
        n.fifo[n.fifo_count].remaining := s.pick_modify.word.fill;
      else
        undefine n.fifo[n.fifo_count].remaining;
      end;
      n.fifo_count := n.fifo_count + 1;
    end;

    -- context pos, one cycle after the read
    if s.next_valid then
      if !n.context[s.next_queue].valid then
        error "chase position update without a context";
      end;
      n.context[s.next_queue].pos := s.next_pointer;
    end;

    -- bank port 0: writes performed in this cycle
    for b: Bank do
      if s.writing[b].valid then
        if s.reading & s.read_address.bank = b then
          error "chase read and write on one bank port";
        end;
        n.bank[b][s.writing[b].address.row] := s.writing[b].word;
        if s.writing[b].live then
          undefine n.buffer[s.writing[b].index];
          n.buffer[s.writing[b].index].valid := false;
        end;
        undefine n.writing[b];
        n.writing[b].valid := false;
      end;
    end;

    -- bank port 0 pins for the next cycle
    for b: Bank do
      if !(next_read & next_address.bank = b) then
        placed := false;
        for i: BufferIndex do
          if !placed & s.buffer[i].valid & s.buffer[i].address.bank = b
             & !(s.writing[b].valid & s.writing[b].live & s.writing[b].index = i) then
            n.writing[b].valid := true;
            n.writing[b].live := true;
            n.writing[b].index := i;
            n.writing[b].address := s.buffer[i].address;
            n.writing[b].word := s.buffer[i].word;
            placed := true;
          end;
        end;
      end;
    end;

    -- buffer writes entering at the end of a release cycle
    if descriptor_write then
      packet.next := fresh;
      packet.eof := closing;
      packet.handle := s.enq_modify.queue;
      buffer_insert(n, slot, packet);
    end;

    -- splice at the end of a release cycle
    if s.release_cycle & n.chunk_count > 0 then
      p := n.chunk_first;
      for i := 1 to n.chunk_count do
        if n.ghost[p.bank][p.row].owner != READ then
          error "splice of a descriptor that was not read";
        end;
        undefine n.ghost[p.bank][p.row];
        n.ghost[p.bank][p.row].owner := FREE;
        undefine n.bank[p.bank][p.row].eof;
        undefine n.bank[p.bank][p.row].handle;
        if i < n.chunk_count then
          p := n.chunk_last;
        end;
      end;

      if n.free_count = 0 then
        n.free_head := n.chunk_first;
        n.free_tail := n.chunk_last;
        n.free_count := n.chunk_count;
        if n.chunk_count = 2 then
          n.head_next := n.chunk_last;
          n.head_next_valid := true;
        else
          undefine n.head_next;
          n.head_next_valid := false;
        end;
      else
        if !n.chunk_linked then
          splice_word.next := n.chunk_first;
          undefine splice_word.eof;
          undefine splice_word.handle;
          buffer_insert(n, n.free_tail, splice_word);
        end;
        if n.free_count = 1 then
          n.head_next := n.chunk_first;
          n.head_next_valid := true;
        end;
        n.free_tail := n.chunk_last;
        n.free_count := n.free_count + n.chunk_count;
      end;
      n.count[n.chunk_queue] := n.count[n.chunk_queue] - n.chunk_count;

      n.chunk_count := 0;
      undefine n.chunk_first;
      undefine n.chunk_last;
      undefine n.chunk_queue;
      undefine n.chunk_linked;
    end;

    -- fab port and destinations
    if fab_ready then
      q := s.stage[0].queue;
      if !s.receiving then
        if !s.stage[0].first then
          error "burst starts inside a frame";
        end;
        if s.buffered[q] >= s.credit_limit then
          error "frame sent to a destination without credit";
        end;
        n.receiving := true;
        n.receiving_queue := q;
      elsif s.receiving_queue != q | s.stage[0].first then
        error "frames interleaved on the fab port";
      end;
      if s.stage[0].last then
        n.receiving := false;
        undefine n.receiving_queue;
        n.buffered[q] := n.buffered[q] + 1;
      end;
      for i := 0 to STAGE_SIZE - 2 do
        n.stage[i] := s.stage[i + 1];
      end;
      undefine n.stage[STAGE_SIZE - 1];
      n.stage_count := s.stage_count - 1;
    end;
    if s.reading then
      push_stage(n, entry);
    end;

    -- age monitor
    for i: Queue do
      if s.age_stamp.valid & s.age_stamp.queue = i & s.aging[i] then
        error "stamp for a frame that is already aging";
      end;
      n.aging[i] := (s.age_stamp.valid & s.age_stamp.queue = i)
        | (s.aging[i] & !(s.age_close.valid & s.age_close.queue = i) & !fire[i]);

      -- frame counts, a release decision loads them and a close adds to them
      if s.age_release.valid & s.age_release.queue = i then
        n.closed_frames[i] := s.age_release.closed;
      end;
      if s.age_close.valid & s.age_close.queue = i & n.closed_frames[i] < FRAME_LIMIT then
        n.closed_frames[i] := n.closed_frames[i] + 1;
      end;
      if s.age_close.valid & s.age_close.queue = i then
        n.aged_frame[i] := false;
      elsif fire[i] then
        cover "age compare meets a release decision with an open frame"
          s.age_release.valid & s.age_release.queue = i & s.age_release.open;
        n.aged_frame[i] := true;
      elsif s.age_release.valid & s.age_release.queue = i then
        n.aged_frame[i] := s.age_release.open & !(s.aging[i] | (s.age_stamp.valid & s.age_stamp.queue = i));
      end;
    end;
    if !s.release_cycle then
      undefine n.age_stamp;
      n.age_stamp.valid := false;
      undefine n.age_close;
      n.age_close.valid := false;
      undefine n.ghost_close_aged;
    else
      undefine n.age_release;
      n.age_release.valid := false;
    end;

    -- scheduler: pick, credit, request
    picked := NO_QUEUE;
    n.pick_valid := false;
    undefine n.pick_queue;
    if s.release_cycle & s.fifo_count + (s.pick_read.valid ? 1 : 0) <= 2 then
      if s.request[s.robin] then
        picked := s.robin;
      elsif s.request[(s.robin + 1) % QUEUE_COUNT] then
        picked := (s.robin + 1) % QUEUE_COUNT;
      end;
      if picked != NO_QUEUE then
        cover "pick while the queue has a frame in the release" s.context[picked].valid;
        cover "queue picked in two cell times in a row" s.pick_read.valid & s.pick_read.queue = picked;
        if s.outstanding[picked] >= s.credit_limit then
          error "pick without credit";
        end;
        n.pick_valid := true;
        n.pick_queue := picked;
        n.robin := (picked + 1) % QUEUE_COUNT;
        n.outstanding[picked] := n.outstanding[picked] + 1;
      end;
    end;
    if s.credit_return.valid then
      if n.outstanding[s.credit_return.queue] = 0 then
        error "credit return with nothing outstanding";
      end;
      n.outstanding[s.credit_return.queue] := n.outstanding[s.credit_return.queue] - 1;
    end;
    if credit != NO_QUEUE then
      n.buffered[credit] := n.buffered[credit] - 1;
      n.credit_return.valid := true;
      n.credit_return.queue := credit;
    else
      undefine n.credit_return;
      n.credit_return.valid := false;
    end;
    -- Only the requests registered in enqueue cycles reach a pick, and there both holds are exact.
    for i: Queue do
      n.request[i] := s.outstanding[i] < s.credit_limit & monitor_frames(i) > holds(i);
      cover "request beside a pick of its queue" !s.release_cycle & holds(i) > 0 & n.request[i];
    end;

    compact_buffer(n);

    -- a queue's macro word is not read while it has a context, and the write-back rewrites it
    for i: Queue do
      if n.context[i].valid then
        undefine n.qstate[i];
      end;
    end;

    s := n;
  end;
end;
