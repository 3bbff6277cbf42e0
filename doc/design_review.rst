Design review
=============

The block plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it and reported the faults that they could show. A second round of cases came
from reading the plan and the requirements again. Each case below has its failing case, its severity, the fix taken into the
plan or the reason for none, and the testbench run or flow run that covers it. Runs are named by their testbench plusargs
(``test=NAME``) or by the flow stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With no credit at one destination, the 32nd close takes the 5-bit closed count from 31 to 0, and the release then
       sends everything up to the tail as one aged frame on one credit with one ``fab_last``.
     - critical
     - A descriptor that would close a 32nd frame on its queue is dropped and counted in ``DROP_CLOSED``.
     - ``test=closed_limit`` (frame sizes 1 and 8, credit held by a zero limit and by withheld returns)
   * - DR-2
     - The control reset clears the phase register, the gate stops, and the control reset synchronizer never sees another
       edge, so the control domain never leaves reset.
     - critical
     - The gate's enable comes from ``ctrl_phase``, which no reset clears, so ``clk_ctrl`` always runs.
     - ``test=ctrl_reset`` and ``test=both_reset``, with an AXI access in the first control cycle after release
   * - DR-3
     - The AXI master cannot know the control clock's phase, and after about half of all resets ``clk_ctrl`` rises on the
       core edges opposite to the master's clock. The AXI outputs then miss their budget by more than 1 ns.
     - high
     - ``ctrl_phase`` from the chip's clock generator sets the phase, and the SDC times the AXI ports against ``clk_ctrl``.
     - the edge check of every run, whose AXI master runs on its own 37.5 MHz clock; ``signoff`` timing in ``func`` and ``shift`` on the routed layout (fourteenth sign-off run: met at every corner, setup +0.053 ns at ss)
   * - DR-4
     - A control reset alone clears the frame size between edges. One path writes no end-of-frame bit while another raises
       the closed count, and the chase then runs through the tail slot. A core reset can also drop an AXI ready between
       edges.
     - high
     - Each synchronizer asserts and releases its domain's reset on a clock edge. The enqueue decides each packet from one
       registered copy of the frame size.
     - ``test=core_reset``, ``test=ctrl_reset`` and ``test=both_reset`` (reset swept over every cycle of an AXI transfer and a statistics read); frame-size writes in ``test=arbitration``
   * - DR-5
     - Right after a core reset an AXI statistics read returns the macro's unknown contents or the count from before the
       reset.
     - medium
     - AXI readies stay low until the core's initialization ends.
     - ``test=core_reset`` (first access after each reset), and the four-state Icarus run
   * - DR-6
     - The chase reads a descriptor whose write still waits in the bank write buffer, sends a stale handle and follows a
       stale next pointer.
     - critical
     - The bank write buffer is gone. A packet write drives port 0 in the R cycle of its modify stage and is performed in
       the next cycle, and the chase reads that descriptor on port 1 two cycles after the write at the earliest, so the
       chase needs no compare.
     - ``test=banks`` (one-packet aged frames at full rate); the pipeline model still describes the buffer
   * - DR-7
     - The 7-cycle latency fails whenever a frame waits behind another burst (19 cycles at frame size 16).
     - high
     - Eligibility is defined with the release free and ``fab_ready`` high, and the testbench measures from there.
     - ``FIGURE release_latency_cycles`` in every run, held to 7 by the limits (6 measured)
   * - DR-8
     - Back-to-back frames leave a gap. The end-of-frame write and the next pick each take a release slot, so frame size 4
       costs 9 cycles per frame and frame size 1 gets one frame per two cell times.
     - high
     - The release keeps one pick ahead, the next read and the ending write share a release slot on the macro's two ports,
       and the chase goes straight on within one queue.
     - ``test=workload`` (frame sizes 1 to 8, 1.997 cycles per release) and the single-queue part of ``test=credit``
   * - DR-9
     - The release's clear of ``ready`` can erase the compare's set in the same cycle, leaving an aged open frame that never
       leaves.
     - high
     - A set wins over a clear, and the release decides from the ``aging`` flag of the cycle in which it writes. With
       the frame counts of DR-22, the age compare wins over a release decision in the same cycle.
     - ``test=aging`` (aging swept over 20 offsets of the previous frame's end); pipeline model
   * - DR-10
     - Utilization came to 62%, not 45%, because the outline counted the macro channels as placeable.
     - high
     - Utilization is counted outside the macros and their channels, and the outline is fixed from the first synthesis.
     - the floorplan check in CI (45.4% at the start of placement)
   * - DR-11
     - Read-data pins facing the die edge drive 80 to 110 fF against the macros' 27.56 fF limit.
     - high
     - Used read ports face the band (``u_qstate`` MX, ``u_stats`` R0), and bank port 1 outputs are buffered in the
       edge channel. With the chase on port 1, the banks take the same orientations as ``u_qstate`` and ``u_stats``
       (MX north, R0 south), and ``dout0`` is left open.
     - ``signoff`` electrical check on the routed block (fourteenth sign-off run: no capacitance miss, the worst SRAM output 26.82 fF at ss, bank 0's ``dout0[31]``)
   * - DR-12
     - The SRAMs' slow-corner read time is unknown. The typical view gives 0.45 ns after the falling edge, the kit's older
       100 C view 5.9 ns, and cells slow by 1.6 to 2.2 times at ss. The worst chase hop needs 2.3 to 3.9 ns, not 2.5 ns.
     - medium
     - The banks are grouped at the west and centre, the half-cycle paths are designed with the SRAM output at 1.8 times
       typical, and SRAM figures are marked as estimates.
     - placement record (+0.73 ns on the chase hop with the typical SRAM view); routed timing in the fourteenth sign-off run, where every path between the banks meets setup at ss (the worst setup path, +0.053 ns, is the scheduler's)
   * - R2-1
     - The control clock runs one core cycle late. If ``ctrl_phase`` is high in the cycle before each 37.5 MHz edge, the
       block's register delays it by one cycle and the gate passes the opposite edge, so the control registers are clocked
       half a control period away from the AXI master. Static timing cannot see it, and a testbench whose master is clocked
       from ``clk_ctrl`` passes.
     - high
     - ``ctrl_phase`` is defined high in the core cycle that begins at each 37.5 MHz edge, so the registered enable passes
       the generator's next edge.
     - the edge check of every run, against an independent 37.5 MHz clock
   * - R2-2
     - With one descriptor F left on the free list, the splice write F.next = D waits in the bank write buffer while an
       enqueue allocates F and reads its old next pointer on port 1. The next allocation then hands out a descriptor that
       still holds a waiting packet.
     - critical
     - The splice write waits in one splice register until it is performed. A free-list read of the head whose address
       matches that register takes the next pointer from it and does not read the macro.
     - ``test=banks``: with only F on the list, one-descriptor frames come back at 64 offsets from a packet's arrival,
       and 8 of them put the list read of F on the pins while F.next = D waits in the splice register. The run checks
       handles and order per queue against the reference model, ``FREE_COUNT`` after every frame and a pass through
       the whole pool afterwards, and it fails on wrong handles when the bypass is removed. The pipeline model does
       not have the splice register (R3-6)
   * - R2-3
     - One destination without credit fills the whole descriptor pool before its four queues reach the 31-frame limit
       (4 x 511 descriptors at frame size 16 against 1,920), so every other destination stops.
     - high
     - Each destination has a reserve of ``DEST_RESERVE`` descriptors. An arrival beyond its reserve is dropped and counted
       when only other destinations' reserves are left.
     - ``test=reservation`` (blocked destination, others keep flowing, ``DROP_SHARE`` exact); message model
   * - R2-4
     - A single queue with frame size 1 cannot be picked again until its ready flag is updated after the queue-state read,
       so it releases one frame per 4 cycles or worse, and its closed count climbs to the limit.
     - high
     - The queue may be picked again while it has an unpicked frame. The age monitor's frame counts (DR-22) give that
       frame at the pick.
     - ``test=credit`` (one queue at frame size 1: 2.000 cycles per frame)
   * - R2-5
     - After a core reset with frames held at a destination, the credit state is undefined. Full credit overruns buffers
       that are still full, and kept counters lose the returns that were ignored during reset.
     - medium
     - Counters restart at full credit, and the interface requires the destinations to discard held frames and settle all
       credit returns before ``rst_n`` is released.
     - ``test=credit`` (core reset with frames held at the destination)
   * - DR-13
     - The request register's next value depends on the pick of the same cycle (the picked queue is cleared and its
       credit counted), so the request vector, the class OR, the class select, the grant and the credit compare of the
       destination counters at the west end form one loop. In the fourteenth sign-off run it is the worst setup path,
       from ``request[1]`` to ``request[89]`` through about 25 gate levels and 3 ns of repeaters, at +0.053 ns.
     - medium
     - The request register no longer looks at the pick. ``pick_enable`` follows the cell-time slot and is never high in
       two consecutive cycles, so a request registered at a pick's edge is only read in a cycle without a pick, and the
       release holds the picked queue from that cycle on. The credit is still taken at the pick's edge.
     - ``make prove-scheduler`` (equivalence with the previous scheduler at 3, 4 and 5 classes, and the pick against the
       slot on the scheduler and queue core) with its selftest; every testbench run, with coverage and mutants. The
       routed timing is not yet measured.
   * - DR-14
     - The plan gives the release four contexts (``ctx_valid[3:0]``), but context 3 is never allocated, so its registers
       and compares serve no function and a mutant in its position update survives every run. ``pick_enable`` admits a
       pick only while at most two frames are in flight, counting the pick in its read stage, and a context whose queue
       has no frame, pick, read or decision left is written back in the next E cycle. A pick decision therefore finds at
       most two contexts in use by other queues.
     - low
     - The release and the queue state keep three contexts, and the free-context term is out of ``pick_enable``.
     - ``make prove-contexts`` (PDR from reset on the queue core, with packets, picks and SRAM data free in every cycle:
       a pick decision that needs a new context always finds one of the three free, and ``pick_enable`` never admits a
       pick while all three are in use by queues other than that of the pick in its read stage, DR-21) and its
       selftest, which refutes a claim of two contexts at most
   * - DR-15
     - The chase stops inside a frame whenever the bank write buffer holds more than eight entries, and a new frame
       starts only at six or fewer. That margin holds while the chase leaves the written bank free every other cycle. If
       the free list holds descriptors of one bank only, a queue's frames are chained through that bank, the chase keeps
       its port 0 through the whole burst, and each packet arriving behind them writes its tail slot in the same bank, so
       the buffer gains one entry per cell time. In ``test=same_bank`` two frames of 11 descriptors leave back to back
       from bank 0, the buffer reaches nine entries at the second frame's ninth descriptor, and ``fab_valid`` is low for
       three cycles before its tenth (edges 5191 to 5193, ``fab_ready`` high).
     - high
     - The chase reads on each bank's port 1, and port 0 only writes: the packet write in R cycles and one splice write
       in E cycles, so each bank takes both writes of a cell time while the chase holds its port 1. The write buffer
       and the bank avoidance are gone, and allocation takes the descriptor that the chase has just read (DR-20). The
       chase stops only for the output stage.
     - ``test=same_bank`` (3 of 3 frames in one burst, latency 4)
   * - DR-16
     - In the candidate fix for DR-15, the 24-entry bound misses a second splice write. Queue 36 (frame size 1) holds a one-descriptor frame P and
       queue 0 (frame size 31) a closed frame F. F's 31 descriptors and the descriptor after it, P and the descriptor
       after it, and the free list's tail are all in bank 0, and a packet whose tail slot is in bank 0 arrives in every
       cell time. P is read in E cycle s - 1 and its read past the end holds bank 0. F starts in R cycle s, where the
       check sees 6 entries, all for bank 0. P's chunk is the first chunk of its frame, so its splice write is loaded at the end of cycle s, after the check.
       F's first chunk adds a second splice write at the end of s + 2. The chase then holds bank 0 from s to s + 31, and
       17 enqueue writes arrive at the ends of R cycles s to s + 32, so 6 + 2 + 17 = 25 writes meet 24 entries. In cycle
       s + 32 the 17th enqueue write (descriptor 516, the packet with handle 107 of queue 16) finds no free entry and is
       loaded onto entry 0, whose own write (descriptor 452) is on the bank's pins in that cycle. Entry 0 is cleared when
       that write completes, so the write of descriptor 516 is lost without any sign. The fabric port later sends handle 0
       (the word left at initialization) in place of 107, and a lost splice write would break the free list in the same
       way. The case fails alike at 3, 4 and 5 classes. It needs a single-bank free list, but covering this case is the only
       reason the buffer has 24 entries.
     - critical
     - Count the splice write that is loaded in the check cycle (``splice_valid`` and not ``splice_linked``, both from
       registers) in the check, which keeps 24 entries and makes the count in the descriptor store's comment true. Two other fixes also
       work: 25 entries (6 + 17 + 2), or a check at 5 entries or fewer, which lengthens the wait of DR-17 by one entry.
       In the scratch simulation the first fix peaks at 23 entries, 25 entries peaks at 25, and the check at 5 peaks at
       24. No write is lost with any of them, and all 123 handles are correct. The comment should also name the previous
       frame's one-descriptor chunk.
     - an assertion in the descriptor store that no write is loaded onto an occupied entry (dropped packets and
       uncommitted splices are loaded as well); ``test=same_bank`` extended with a 31-descriptor frame from one bank
       behind a one-descriptor frame of another queue, or a proof of the bound on the queue core with frames of at most 31
       reads; the pipeline model with the new check (DR-18). Today no run goes above 10 entries.
   * - DR-17
     - In the candidate fix for DR-15, where the chase does not stop inside a frame, the buffer can hold up to 24 entries when a burst from one bank
       ends. The next frame then waits until it drains to 6, even when it is the next frame of the same queue, which
       used to follow straight on. In the DR-16 case a frame of queue 12 was picked during F's burst, and ``fab_valid``
       was low for 36 cycles after F's last descriptor, with ``fab_ready`` high (37 cycles with 25 entries). By the
       eligibility table in the interface document that frame is eligible at L - 2, so its latency is about 39 cycles
       against 7. The table has no row for this wait, and the plan's statements that frames of one queue follow with no
       gap and that the worst case from eligibility is 6 cycles no longer hold. Before the change the same wait existed
       but was shorter, because the chase stopped inside a frame at 9 entries.
     - high
     - Shorten the wait by checking only the room that the starting frame can use. A frame of n descriptors that keeps
       one bank busy needs at most ceil((n + 2) / 2) + 2 free entries. n is the count of an aged frame, and for a closed
       frame it is bounded by its class's registered ``FRAME_SIZE``, as long as frames closed under a larger size are
       handled. At the reset size of 8 a frame could then start with up to 17 entries in use. Any wait that remains must
       be bounded and given in port terms in the eligibility table, and the architects must accept that reading of the
       latency target.
     - ``test=same_bank`` extended so that a frame of another queue waits behind a same-bank burst, with its latency in
       ``FIGURE release_latency_cycles``. The RTL has no write buffer, so neither DR-16 nor DR-17 applies to it.
   * - DR-18
     - With the candidate fix for DR-15, the documents and the pipeline model would still describe the old buffer rule. The descriptor store section of the plan
       gives a 12-entry buffer and a chase that stops at 9 entries. The release notes say the same. The pipeline model
       (``model/voq_pipeline.m``, ``go`` with ``buffer_count() <= BUFFER_THROTTLE``) still stops the chase inside a
       frame, so its check that the write buffer never overflows no longer applies to the design. The DR-15 row puts the
       bound at six plus 17 plus one splice write, which DR-16 shows is one short.
     - medium
     - Update the plan's descriptor store section, the release notes and the DR-15 row. Change the model so that the
       buffer is checked only where a frame starts, with the buffer sized by the corrected formula at the model's frame
       size of 2 (threshold + 4). With 4 descriptors in two banks the model may be too small to reach the DR-16 case,
       so the bound itself rests on the proof or run named under DR-16.
     - ``make model`` with the revised pipeline model. The candidate was not taken, but the pipeline model still
       describes the write buffer that the RTL no longer has.
   * - DR-19
     - The interface document says that the released block has 4 classes (128 queues), while the plan, the README and
       ``assabet_voq.v`` build 3. A user who verifies from the interface document would expect 1,920 waiting descriptors
       and ``ID[7:0]`` = 4, not 1,952 and 3.
     - low
     - The interface document now states that the block is built with 3 classes.
     - ``test=registers`` (``ID`` read); document review
   * - DR-20
     - In the port-1 design as first drawn up, a free-list read could be performed in any cycle, at most every other
       cycle, and the chase refilled the allocation register only at the end of R cycles. With an allocation in every
       cell time and the chase stopped for the output stage, the list reads settle into completing at the end of E
       cycles. Say one completes at the end of E cycle r - 3 and the register is allocated in R cycle r - 2. No read
       can follow in r - 2, because the new head is registered only at the end of r - 3. If the stopped frame resumes
       with its start on the head's bank in r - 2, the chase takes that bank's port 1 from the list read in r - 1.
       Its own read in r - 1 refills the register only at the end of R cycle r, so the allocation in r finds the
       register empty and hands out a descriptor that is already in use.
     - critical
     - A list read is placed on the pins only in an E cycle and performed in the R cycle, where it refills the register
       if the chase read nothing in that cell time. A chase access in an R cycle is a read or a read past a frame's end,
       which follows a read in the E cycle, so every R cycle with room ends with a refill from the chase or from the
       list.
     - ``tests/formal/free_list_allocation.sby`` (PDR from reset on the queue core, with enqueue outputs, picks,
       ``fab_ready`` and SRAM data free: the register is valid at every allocation), and its self-test, which fails at
       frame 516 once an allocation may come without the modify stage announcing it. The case was worked by hand on the
       first drawing, not simulated.
   * - DR-21
     - Two queues whose one-descriptor frames are picked in turn lose a release slot about once in 32 cycles. Take
       queue 44 picked in R cycle p, so its pick is valid in E cycle p + 1, with its context idle because its last frame
       has been read. That context is written back in p + 1 and reopened by the decision in p + 3. The hold of queue 44
       in p + 3 looks for a valid context that still counts an unpicked frame, finds none although 21 frames are closed,
       and clears the request registered at the end of p + 3. Queue 36 was picked in p + 2 and is held as well, so the
       pick slot in p + 4 is empty, and the fabric port later has one cell time without a frame. In ``test=same_bank``
       (one-bank frames of queues 36 and 44, one packet per cell time) the frames took 2.063 cycles each, and 16 of
       them took 40 cycles, against 2.01 and 34. One queue alone is not affected, because a decision of its own in every
       E cycle keeps its context busy.
     - high
     - A context also stays busy in an E cycle in which a pick of its queue is valid, so the decision merges into it
       instead of reopening it after a write-back. The term compares the pick's queue with each context's queue and
       adds an AND and an OR per context. It drives only the write-back select and the port-0 pins of ``u_qstate``. A
       context lasts at most two cycles longer, and only for a queue whose decision then reuses it. The holds no longer
       read the contexts (DR-22).
     - ``test=same_bank`` (2.000 cycles per frame, 16 frames in 32 cycles); ``make prove-contexts`` with the second
       claim of DR-14 stated for the contexts of other queues.
   * - DR-22
     - A picked queue is held out of the pick while it still has a frame. The hold of a pick is lifted only by a valid
       context that counts more closed frames than the queue's picks in flight. A context exists only from the pick's
       decision, three cycles after the pick, and counts only closed frames. Take queues 14 (class 0) and 68 (class 2)
       with two closed frames each, and credit back for every destination in one cycle. Queue 14 is picked in R cycle
       p with no context, so in E cycle p + 1 it is held and the pick of p + 2 goes to queue 68 against class
       priority. In p + 3 hold 1 is queue 14, whose context opens only at the end of that cycle, and hold 0 is queue
       68, so the pick slot of p + 4 stays empty. A queue whose next frame is an aged open frame is held alike. Two
       queues of different classes fed in turn at frame size 1 left three frames in four cell times, and the lower
       class filled to 31 closed frames and dropped descriptors.
     - high
     - The age monitor keeps each queue's frames to send in place of its ready flag: the closed-frame count up to
       three and an aged-frame flag. A close adds one and clears the flag, the age compare sets it, and each release
       decision loads both from the queue word that it has just changed. In the E cycle that registers the requests,
       the counts still include the pick of the last R cycle (hold 0) and the pick being decided (hold 1), and a queue
       requests while its frames exceed its holds. Synthesis at 3 classes goes from 26,147 to 27,181 cells.
     - ``test=arbitration`` (queues 14 and 68 leave as 14, 14, 68, 68; a closed frame and an aged frame in class 0
       ahead of class 2; the closed-then-aged pattern on every queue with ``OUTSTANDING`` read back at 0);
       ``test=same_bank`` (four pairs of two classes in turn, ``FIGURE two_class_cycles_per_release`` 2.000, at most
       6 descriptors waiting); ``make prove-scheduler`` with the reference form on the same request rule; the cases
       under "Review of the frame-count holds"

Review of the candidate burst fix
---------------------------------

A candidate fix for DR-15 was written and reviewed by reviewers who had no part in it, working concrete cases through
it. It lets the chase run through every frame, starts a frame only at six buffered writes or fewer, counts a frame
resumed after a fabric stall as linked, grows the bank write buffer from 12 to 24 entries with one-hot forwarding, and
keeps three release contexts (DR-14). It passes every testbench run, coverage, mutants and the proofs, and synthesizes
to 35,879 cells (+899, and +27,400 um2 of cells, mostly the 516 flops of the added entries). The review found DR-16 and
DR-17 in it, so it was not taken, and the candidate's added area would not fit the frozen outline at 45% starting
utilization. The RTL instead has the design described in ``doc/burst_study.rst``: the chase on port 1, port 0 for
writes alone, no write buffer, and allocation from the chase's reads, with the three contexts of DR-14. Working its
allocation through the cases found DR-20, which is fixed in the RTL. That design was then reviewed in its own right
(next section).

Cases checked without a fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - A same-bank burst broken by ``fab_ready`` backpressure
     - checked, no fault. A cycle in which the chase waits for the output stage leaves port 0 of its bank free, so one
       buffered write is issued and cleared a cycle later, while at most half an enqueue write arrives. The resumed chunk
       takes no splice write, so stops never raise the count above the bound for the frame. In the DR-16 case the peak
       falls from 24 to 21 or 22 entries with ``fab_ready`` random at 75%, and to 4 or 5 with ``fab_ready`` alternating.
   * - A resumed frame counted as linked
     - checked, no fault. A resume in an E cycle and in an R cycle, a resume after more than one idle cycle (from the
       context position), and a free list emptied during the stop (the splice then sets the head without a write) were
       worked through. Only the stopped frame is read between its last read and the resume, so the free list's tail is
       that read or the list is empty. A stop at the end-of-frame read leaves the next frame not started, so that frame
       takes the buffer check, and a splice write that is not needed but does no harm. In 16 random runs with
       backpressure every handle was correct, and the free count returned to 1,952.
   * - A splice write racing an enqueue write or a chase read of the same descriptor
     - checked, no fault. A committed write clears any older entry of its address, so each address has one valid
       entry. A descriptor allocated as the free list's last entry is handled by ``empty_after_alloc`` without a splice
       write. Chase and prefetch reads compare all 24 entries and take the buffered word (DR-6, R2-2).
   * - An aged open frame sent up to the tail while packets keep arriving into the same bank
     - checked, no fault. An aged frame has at most 30 descriptors (fill stays below ``FRAME_SIZE``) and no read past
       its end. One queue at frame size 31, fed one packet per cell time into bank 0 with random picks of full and aged
       frames, peaks at 23 entries (at most 21 with backpressure), and every handle is correct.
   * - Frame size 31 at 3, 4 and 5 classes
     - The bound does not depend on ``NUM_CLASSES``. DR-16 fails alike at all three, and the fixes hold at 3.
   * - A core reset in the middle of a frame
     - checked, no fault. ``entry_valid``, ``issued_valid``, ``read_now``, ``head_started``, ``cell_sent`` and
       ``ctx_valid[2:0]`` are cleared. ``this_linked``, ``last_linked`` and ``issued_entry`` have no reset, but they are
       read only under cleared valids, and ``this_linked`` loads 0 in the first reset cycle. ``test=core_reset`` and
       ``test=both_reset`` pass on the changed RTL.
   * - Three release contexts, with credit returns and holds
     - checked, no fault. ``make prove-contexts`` passes on the candidate with the enqueue, the free list, the
       SRAM data, ``core_ready`` and ``fab_ready`` free in every cycle, and its self-test finds all three contexts in
       use at frame 10. ``free_ctx`` falls back to context 0 when none is free, so the proof is what keeps an allocation
       from overwriting a context. The proof
       includes ``voq_desc_store``, so it must be run again after the store is restructured.
   * - The scheduler change (DR-13) against the credit limit
     - checked, no fault. A pick in R cycle p takes the last credit of its destination at p's edge. A request of
       another queue of that destination, registered at the same edge, is seen only in E cycle p + 1, which has no
       ``pick_enable``, and at the next edge the credit is gone. A return that meets the pick cancels it as before. The
       equivalence proofs at 3, 4 and 5 classes and the pick-slot proof pass on the candidate.
   * - Release latency and sustained rates in ordinary traffic
     - checked, no fault. The 12 runs give 6 cycles of latency, 2.000 cycles per enqueue, 1.997 cycles per release
       and 2.000 for one queue at frame size 1, with the buffer at no more than 10 entries. Where every read and write
       of a frame goes to one bank, port 0 needs n reads, one read past the end, and about n enqueue writes and one splice
       write per frame of n descriptors. No buffer size lets one bank release one descriptor per cell time while it
       accepts one, but the allocation's bank avoidance ends this once other banks come back to the free list. The
       change does not alter this.

Review of the port-1 descriptor store
-------------------------------------

The RTL of the port-1 store and the three contexts was reviewed by reviewers who had no part in it. They worked cases
through the RTL cycle by cycle and then checked them in a scratch simulation with an ownership checker bound into
``voq_core``: every descriptor followed through free, tail slot, written, read and returned, ``FREE_COUNT`` compared
with that count on every edge, and the list walked every 16 cycles. It ran on the 12 testbench runs and on random,
one-bank and DR-16-shaped traffic at 3 and 5 classes (24 seeds). No descriptor was lost or duplicated, the allocation
register was never empty at an allocation (DR-20), port 0 never took two sources in one cycle, and no frame stopped
inside its burst. The findings are test gaps, a macro behaviour the design relies on, redundant logic and stale text.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - R3-1
     - The splice-register bypass of R2-2 had no covering run. With the list holding only F, a chunk D joining in R
       cycle r loads ``F.next = D`` into the splice register (performed in R r + 2), and a list read of F placed in E
       r + 1 must take D from the register. With ``from_splice_now`` forced low every testbench run passed; one random
       review run failed with it (a list read returned 1387 where 477 was written, and queue 23 later sent wrong
       handles). The case is rare, because a chunk goes into the allocation register whenever that has room.
     - medium
     - A directed case in ``test=banks`` puts the list read of a lone F on the pins while ``F.next = D`` waits in the
       splice register, 8 times per run, and fails with the bypass removed.
     - ``test=banks`` (the R2-2 row)
   * - R3-2
     - The chase term of ``list_read_done`` never decides anything: a chase access in the E cycle always gives the cell
       time a sent descriptor, so ``splice_valid`` already blocks the list read's use in that R cycle. With
       ``list_read_done = list_issued`` every run passes, so a mutant on the four ``chase_used`` flops cannot be
       caught.
     - low
     - Kept as written, since it states the port rule directly. The mutant is listed as one that no port shows.
     - none (listed weakness)
   * - R3-3
     - The design relies on a port-0 write completing while port 1 reads the same word: a read past a closed frame's
       end reads the queue's tail slot in the cycle in which the queue's next packet is written there. The read is
       discarded, and in simulation every same-word collision was of this kind (5 to 32 per run). The Liberty view
       gives no arc or rule between the ports. The kit's behavioural model performs the write, and the testbench's
       model performs it and returns an inverted word, so no run can show a failed write. A reduced SPICE deck of the
       kit's dual-port cell (write driver onto 60 fF bitlines, the other port's wordline open) wrote correctly at all
       five process corners and three voltage and temperature points; at sf, 1.6 V, 100 C the open wordline delayed the
       flip from 1.44 to 2.50 ns. The deck has no mismatch and no layout parasitics.
     - medium
     - Open. Monte Carlo of the cell on the mismatch corners, or suppressing the read past the end when its address
       equals the cycle's packet write (an 11-bit compare on the half-cycle path), are the two ways to close it. The
       release notes list it.
     - none (listed weakness); the reduced SPICE deck was run in the review's scratch area and is not in the repository
   * - R3-4
     - ``dout1`` must face the band, since it is on the chase's half-cycle path. After the swap to MX in the north row
       and R0 in the south row, ``dout1``, ``addr1[1:0]`` and ``csb1`` face the band, but ``addr1[8:7]`` lie on the
       macro's far edge in every orientation that turns ``dout1`` to the band, so each chase hop routes two address
       bits about 416 um up a side channel.
     - medium
     - The flow settings and the floor plan check now place the banks MX north and R0 south. The chase hop is timed
       in the flow runs (``runs/routing.rst``, port-1 store).
     - flow runs from global route on
   * - R3-5
     - The store's change takes the synthesized cells from 240,664 to 185,789 um2 at 3 classes, so the outline frozen
       at RTL freeze for 45% starting utilization would start at 35.6%, which the floor plan check fails.
     - medium
     - The core is sized again for the new cells: 2027.22 x 1188.64 um. The macro rows set the width, so the height
       is the least that keeps the die within 1.7:1, and the cells start at 44.3%.
     - the floor plan check (CI)
   * - R3-6
     - The pipeline model still has the bank write buffer, the port-1 prefetch and the bank avoidance. The allocation
       register, the list read and its loss to the chase, the refill order, the splice bypass and the three contexts
       are not modelled, so ``make model`` checks a pipeline that the RTL no longer has.
     - medium
     - Open; the model document says so. The RTL's allocation is covered by the PDR proof
       (``make prove-allocation``) instead.
     - none (listed weakness)
   * - R3-7
     - Stale text: the plan's enqueue "allocated the free-list head", and the plan said the head is read only in a cell
       time without a chase read, where the RTL places a list read in every cell time with an allocation due and
       discards it when the chase refills the register (one list read per allocation in the review's runs).
     - low
     - The plan's text corrected. The discarded reads cost power only; gating them with the E cycle's ``read_now`` is
       left as it is.
     - document

Review of the frame-count holds
-------------------------------

The frame counts of DR-22 were worked through the RTL cycle by cycle, against a pick in R cycle p (read in p + 2,
decision in E cycle p + 3, counts loaded at the end of p + 4), and then run in a scratch copy of the testbench with a
checker that is not committed. The checker kept a shadow of every queue word and of the age monitor's view, and checked
in every cycle that a decision finds a frame, that an aged decision takes an open frame that has aged, that the counts
equal the closed frames (up to three) and the aged open frame that have reached the monitor, and that each request
registered in an E cycle equals the queue's frames less its holds, with credit. It ran on the 12 testbench runs at 8
seeds each and on a directed run of nine phases at 60 seeds, 1,144,305 decisions in all, with no error. It failed as
it should on two broken copies of the RTL (hold 1 removed, and the aged flag loaded without ``aging``). Only 3 classes
were run, and no proof covers the counts, since they depend on the queue-state macro's contents.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - A close in each cycle around a decision of its queue
     - checked, no fault. A packet written before the decision's read is in the word. One written in the read cycle is
       forwarded into the read, and its close reaches the monitor in the decision's E cycle, before the load. One
       written in the release's R cycle is not in the word, and its close adds one after the load. Closes and releases
       never meet.
   * - An open frame that ages in each cycle around a decision
     - checked, no fault. Aged before the load, ``aging`` is clear, so the load keeps the flag after a full pick and
       clears it after an aged one. Aged in the release's own cycle, the compare wins over the load.
   * - A stamp just after an aged pick
     - checked, no fault. The new frame's first packet is written in the release's R cycle at the earliest, and its
       stamp comes after the load has cleared the flag.
   * - ``FRAME_SIZE`` lowered or raised while a frame is open, and the 31-frame limit
     - checked, no fault. The counts see only closes, which come from one registered size, and a dropped 32nd close
       makes no close event. 680,913 closes arrived with the count already at three.
   * - One queue picked in two and in three consecutive R cycles
     - checked, no fault (180,633 and 46,280 times). One queue at frame size 1 holds three frames and both holds, and is
       picked in every R cycle.
   * - Two and three queues of different classes or destinations at frame size 1, credit limits taken to 0 and back,
       core resets in mid-traffic, ``fab_ready`` low for up to 700 cycles
     - checked, no fault. 2.000 cycles per frame in every two- and three-queue case.
   * - A queue with an untaken frame left out of the requests
     - Only in the E cycle in which the close of the packet written in the R cycle before reaches the monitor. The
       request rises in the next E cycle. This is the step from h + 4 to h + 6 in the plan's latency table.
   * - The testbench's own reference
     - Two weaknesses, not faults of the design. The reference model keeps only one earlier ``CREDIT_LIMIT`` per
       destination, so a frame picked under a limit that was then written twice before the frame reached the port is
       reported as a credit violation (seen once in 200 seeds of the directed run's random phase). It also predicts
       closed-limit drops from its own pending list, so packets that arrive at the limit while a release brings the
       count below 31 are reported as wrong drops. The committed runs avoid both. Neither is fixed.

