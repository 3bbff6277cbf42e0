Protocol models
===============

The queue protocol of Assabet-VOQ is checked with two small Murphi models before the RTL of the queue-state pipeline and the
release is written. The message model (``model/voq_messages.m``) treats enqueue, close, pick, credit and release as messages
between the units and checks the rules that tie them together. The pipeline model (``model/voq_pipeline.m``) steps the
queue core one core cycle at a time, with the queue-state macro and its forwarding, the descriptor banks and their write
buffer, the free list, the release contexts and chase, the age monitor's frame counts and the scheduler's request
register. Both are checked exhaustively with rumur, at sizes small enough for that and large enough for the requests to
collide. ``make model`` builds and runs them, and fails on any error or on a cover that is never hit.

The pipeline model still describes the descriptor store as it was before the chase moved to port 1: a bank write buffer,
a port-1 prefetch and the bank avoidance. The RTL now has no write buffer and allocates from a register that the chase
and a free-list read refill (burst study), so the model's results on the banks, the free list and the chase's throttle no longer
describe the RTL.

Message model
-------------

The model has two queues, one per destination, in one class. Each unit keeps its own state and reacts to messages. The
enqueue checks the reservation and the closed-frame limit, allocates a descriptor and writes the packet into the queue's tail
slot. The age monitor keeps ``aging``, the closed-frame count and the aged-frame flag per queue and applies stamp, close
and release events in order from a queue of depth two, so it may lag the core by up to two events. A close adds one to
the count and clears the flag, an age limit sets the flag, and a release decision loads both. Each pick holds its queue
until the age monitor has applied the pick's release decision, and the scheduler picks by round robin among queues that
have credit and more frames than holds. The release keeps the frame in progress and one pick ahead, sends its decision
(the closed frames left after its own pick, and ``open``) to the age monitor, sends the descriptors and splices the frame
onto the free list at its end. A destination checks each burst and returns credits.

A message that a state does not expect is an error: a stamp for a queue that is already aging, a release decision for a queue
with no frame, a pick when both release slots are busy, a pick of a queue with no frame, a pick of an open frame that has
not aged, and a credit return with nothing outstanding.

.. list-table:: Size of the message model
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Queues
     - 2 (destinations 0 and 1, one class)
   * - Descriptors
     - 6, of which 2 are tail slots
   * - Frame size
     - 1 or 2, written by software at any time
   * - Closed-frame limit
     - 2 (31 in the design), with its drop rule
   * - ``DEST_RESERVE``
     - 1 per destination
   * - Credit limit
     - 1 or 2 per destination, chosen at start
   * - Stuck destination
     - destination 0 may never return credit, chosen at start

The model checks the following.

* Ownership: every descriptor is reached exactly once from the free list, a frame taken by the release, or a queue's chain
  up to and including its tail slot.
* Queue state: the closed count and fill of each queue match its chain.
* Order and frame contents: each queue's packets reach the destination in order, a burst starts with the first packet of a
  frame, holds only that frame, and ``fab_last`` falls on its last packet.
* Credit: every frame finds a free buffer at its destination, and the scheduler's outstanding count equals the picks in
  flight plus the frames held by the destination.
* Frame counts: while no event is in flight for a queue, its closed-frame count, aged-frame flag and ``aging`` agree with
  its word.
* Deadlock: once arrivals stop, everything can drain from every reachable state. With destination 0 stuck, destination 1
  can still drain and an arrival for it is still accepted.

Pipeline model
--------------

The pipeline model follows the core's cycle schedule. A cell time is an enqueue cycle followed by a release cycle. An
enqueue takes its handshake in an enqueue cycle, reads the queue-state word two cycles later, makes its decisions,
allocates and writes its descriptor in the following release cycle, and writes the word back in the enqueue cycle after
that. A pick is registered in a release cycle, reads the word in the next release cycle, makes its frame decision in the
enqueue cycle after it, and sends ``age_release`` in the release cycle that follows. Each read takes its word from the first
of these sources that holds the queue: the other slot's operation in its modify stage, the queue's release context, the
macro write performed in that cycle, and the macro.

The model holds every table that the pipeline reads and writes:

.. list-table:: Tables in the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - Queue-state macro
     - head, tail, fill and closed count per queue
   * - Descriptor banks
     - next, end of frame and handle per descriptor, two banks on the low pointer bit
   * - Write buffer
     - up to 8 entries, with the per-bank port 0 write on the pins and its replacement by a newer write
   * - Free list
     - head, the head's next pointer with its valid flag, tail, length and the port 1 prefetch
   * - Pipeline registers
     - enqueue input, read, modify and write stages, pick valid, read and modify stages, ``age_release``, context
       write-back
   * - Release
     - contexts (word and position per queue), the release FIFO of frames, the chase pointer, the next-pointer register,
       the resume pointer and the three-entry fab output stage
   * - Age monitor and scheduler
     - ``aging``, the closed-frame count and aged-frame flag, registered requests, outstanding credit, the credit return
       register and the round-robin pointer

Only the stalls and bypasses of the design are modeled: the chase throttle on the fab stage and the write buffer, the
write that waits while the chase uses its bank, the forwarding of buffered writes to chase reads and to the prefetch, the
free list's head pointer taken straight from a splice, and the context write-back two cycles after a queue's last read.
The scheduler registers its requests in every cycle as the core does. A queue requests while it has credit and its frame
count exceeds its holds, which are the pick in its first stage and the pick being decided. Both are valid in enqueue cycles
only, and only the requests registered there reach a pick.

A reference state runs alongside: the owner of each descriptor (free, tail slot, waiting, read), its successor, and the
first and last packet of each frame. The model checks the following.

* Ownership: an allocation takes a free descriptor, a packet is written only into its queue's tail slot, the chase reads
  only waiting descriptors of its queue, and a splice frees only descriptors that were read. The free list, followed
  through buffered writes, visits exactly the free descriptors, and the head's next pointer is right whenever it is marked
  valid.
* Data: every word that the chase reads carries the handle and end-of-frame bit written for that descriptor. Every queue
  word that an enqueue or pick reads has the right tail, fill and closed count, and a new context starts at the first
  unread descriptor. A context is written back with the right head.
* Order: the chase reads each queue's descriptors in order, each frame starts with its first packet and ends with the
  packet that closed it, and bursts never interleave.
* Frame counts and credit: no pick is made without credit, a pick always finds a frame, and an aged frame is picked only
  after it has aged. At the start of every enqueue cycle each queue's closed-frame count and aged-frame flag equal the
  closed frames (up to three) and the aged open frame of its word after every pick decided so far. A close from the
  previous release cycle is the only event still on its way, and the frame that it closed is then counted as it stood
  before the close.
* Limits: the write buffer, the fab stage and the release FIFO never overflow.
* Deadlock: once arrivals stop, everything can drain from every reachable state.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Queues
     - 2 (destinations 0 and 1, one class)
   * - Descriptors
     - 4 in two banks, of which 2 are tail slots
   * - Frame size
     - 2 at start, toggled between 1 and 2 by software in any enqueue cycle
   * - Closed-frame limit
     - 1, with its drop rule
   * - ``DEST_RESERVE``
     - 0
   * - Credit limit
     - 3 per destination (2 in the drain check)

Decisions
---------

Both models had to settle points that the block plan leaves open.

* A destination's reservation count falls only when its descriptors are back on the free list. The core lowers the count
  and splices the read descriptors at the same edge.
* A pick counts as a hold from the pick until the age monitor has applied its release decision, and decisions reach the
  age monitor in pick order. Each decision carries the closed frames left after its own pick, so a later pick of the
  same queue still counts as a hold. For the requests registered at the end of an enqueue cycle, the picks in that span
  are exactly the pick in its first stage and the pick being decided. Requests registered in release cycles see no
  holds, but no pick uses them.
* A frame of size 1 closes at once and is never stamped. An aged frame stays open until its pick, and packets that arrive
  before the pick's read join it.
* When the chase cannot issue its next read because of the throttle, it resumes from a held copy of the next pointer,
  since the next-pointer register reloads every cycle.
* The write buffer is kept in arrival order. The design takes the lowest free entry instead, which only changes the order
  in which writes to one bank land, and every waiting write is forwarded until it lands.
* Two contexts, one per queue, are enough at this size. A write-back goes to the lowest queue first.
* A frame-size write is used from the next enqueue decision. Credit returns come in enqueue cycles and age limits pass in
  release cycles. Neither changes the cycle of a pick, and an age limit still meets every release decision.

What they found
---------------

Each counterexample below has a testbench case in ``tests/cases`` that replays it at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Counterexample
     - Fix
   * - ``model_reserve_charge``
     - Destination 0 holds the shared descriptors and destination 1 its reserved one, so the free list is empty.
       Destination 1's frame is sent, its count drops below the reserve, and its next arrival is accepted before the
       frame is spliced, with no descriptor left.
     - The count falls when the descriptors return to the free list.
   * - ``model_aged_pick_ahead``
     - A full frame of a queue is in flight and the open frame behind it ages. The aged frame is picked ahead and moves
       head to the tail, and the end of the full frame then writes head back into the aged frame, so its descriptors
       are both queued and freed.
     - In the message model the queue stays held while it has a frame in the release and no other closed frame. The core
       instead keeps one context per queue in the release and writes head back once, from the chase position, after the
       queue's last frame. The pipeline model checks aged frames picked behind frames of their queue.
   * - ``model_hold_after_decision``
     - A one-packet frame ends and the release drops its hold before the age monitor has applied the decision. The
       scheduler sees the age monitor's state from before the decision and picks the queue again with nothing in it.
     - A pick counts as a hold until the age monitor has applied its decision.
   * - ``model_decision_before_repick``
     - Two closed frames of one queue, the second closed after a frame-size write. The second is picked ahead before the
       decision for the first is issued, so the decisions arrive out of step with the picks.
     - Each decision carries the closed frames left after its own pick, and the later pick stays a hold until its own
       decision is applied.
   * - ``model_head_after_writeback``
     - An enqueue reads its queue's context in the cycle of the context write-back. Its word is written two cycles later,
       after the write-back, so its head stays in the macro. With that head left undefined, the next frame of the queue
       starts from a wrong descriptor.
     - The enqueue keeps the context's chase position as head, as the forwarding table says.

We also made sure that the checks catch faults that are known to matter. Each change below was made to a copy of the
current model and run in the same way, and each makes the model fail with the result given.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Change
     - Model
     - Result
   * - Requests count only the pick in its first stage, not the pick being decided
     - pipeline
     - ``pick of a queue with no frame`` after 1,590 states. A queue with one closed frame is picked again while its
       first pick is being decided.
   * - A release decision wins over an age limit in the same cycle
     - pipeline
     - ``frame counts match the queue word in enqueue cycles`` fails after 9,730 states
   * - A context is written back one cycle early
     - pipeline
     - ``context written back with a stale head`` after 10,380 states
   * - No head next pointer from the splice
     - pipeline
     - ``allocation before the prefetch returned`` after 1,432 states
   * - A burst leaves its release slot, and so its hold, when its frame ends, before its decision is applied
     - message
     - ``pick of a queue with no frame`` after 33,422 states
   * - A decision reports the closed frames left after every pick of its queue, not only its own
     - message
     - ``release decision for a queue with no frame`` after 163,266 states
   * - No credit check in the request
     - message
     - ``frame sent to a destination without a free buffer`` after 61,573 states
   * - No reservation
     - message
     - Liveness fails: destination 1 cannot drain and accept beside a stuck destination 0 (full search, 3,189,976
       states).

The frame counts also remove the pick slots that the earlier holds lost. The pipeline model now covers a queue picked in
two cell times in a row, which it hits 60,480 times (3,456 times in the drain copy). The same cover added to the model with
the earlier holds is never hit, in 17,877,108 states and in the 879,288 states of its drain copy.

What they leave out
-------------------

The message model has one class, so class priority is not exercised. It has no timing: the age monitor may lag by up to two
events and messages are otherwise taken in any order. Age limits pass at any time. Its holds are the picks whose decisions
the age monitor has not applied, not the two pick stages of the core. Statistics, invalid descriptors, AXI writes other than
the frame size, and resets are not modeled.

The pipeline model had to be cut to run in a few minutes. An earlier version passed 96 million states at six descriptors
without finishing, so it runs with four, and the reservation is then 0 and the closed-frame limit 1. Credit returns come
in the first enqueue cycle after each frame, lowest destination first, and ``fab_ready`` is chosen once per cell time. The drain check runs on a
copy of the model in which ``fab_ready`` stays high and the credit limit is 2, because rumur's liveness pass is too slow on
the full state space. The model starts after initialization and leaves out resets, the statistics macro and its AXI reads,
invalid descriptors and changes of ``DEST_RESERVE``.

At four descriptors two bypasses are present but never used. A buffered write meets a chase read only if the chase reads
its bank in every cycle from the write to the read of that descriptor, at least seven cycles, which two descriptors per
bank cannot give. A prefetch meets a buffered splice write only when the free list holds at least three descriptors while
the chase runs, and four descriptors leave at most two free.
The write-buffer throttle (more than four entries) is not reached either. Review case 5.2 itself, a splice write waiting
while its descriptor is allocated, does happen, and the head's next pointer then comes from the splice.

Neither model reaches a request beside two holds of one queue (``queue_three_frames`` in the core). In the pipeline model
three frames of one queue would need five descriptors with the two tail slots, and the message model picks only while a
release slot is free, so at most one other pick of the queue is held. The closed-frame count never saturates at three
either, because the closed-frame limits are 2 and 1.

The pipeline model may write a queue's context back while a pick of the queue is in its first stage, which the release
avoids so that the decision merges into the context. The pick then reads the written-back word and opens a new context,
and the model checks both. The model also writes a context back in the cycle in which a pick of its queue is decided and
keeps it open, where the release writes nothing.

Runs
----

``make model`` runs the three checkers one after another. Without ``--threads`` rumur builds each checker for every
hardware thread, so the figures below come from the commands of ``model/Makefile`` with ``--threads 4`` added to rumur, run
by hand into a separate build directory. The machine has 15 hardware threads and was shared with other jobs. We ran rumur
2025.02.02 on the models with the earlier holds and on the current ones, in the same way. Every run ended with
``No error found`` and every cover hit. Check time is the one that the checker reports, and compile time covers rumur and
the C compiler.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 16 14 14

   * - Checker
     - Model
     - States
     - Rules fired
     - Check time
     - Compile time
   * - ``voq_messages``
     - earlier holds
     - 3,210,884
     - 15,204,968
     - 198 s
     - 4 s
   * - ``voq_messages``
     - frame counts
     - 3,013,016
     - 14,302,720
     - 186 s
     - 5 s
   * - ``voq_pipeline``
     - earlier holds
     - 17,877,108
     - 50,471,478
     - 338 s
     - 55 s
   * - ``voq_pipeline``
     - frame counts
     - 18,434,172
     - 55,124,982
     - 376 s
     - 47 s
   * - ``voq_pipeline_drain``
     - earlier holds
     - 879,288
     - 2,058,342
     - 66 s
     - 56 s
   * - ``voq_pipeline_drain``
     - frame counts
     - 909,240
     - 2,134,950
     - 70 s
     - 51 s

The pipeline checker needs about 2 GB of memory. The message checker spends most of its time in the liveness pass, after
its search has ended in under a minute.
