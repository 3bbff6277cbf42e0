Burst study: one bank under a whole burst
=========================================

A frame must leave as one burst, the block must take one descriptor and send one in every cell time, and a frame must
start within 7 cycles of becoming eligible. The chase and every descriptor write used to share port 0 of a bank, so when
a queue's frames and the packets behind them all lay in one bank, the writes waited in the bank write buffer and the
chase stopped for them (DR-15). A larger buffer (the candidate fix) cannot help, because one bank's port 0 is asked for
more accesses than it has cycles. The RTL therefore reads the chase on port 1, keeps port 0 for writes alone, and takes
each allocation from a descriptor that the chase has just read. This removes the write buffer and the wait it caused,
and the descriptor store and free list shrink instead of growing. The cost is a swap of the banks' orientation so that
port 1 faces the band, which the floorplan has not yet taken, and a longer wire to some of the port-1 address pins on
the chase path.

Bank ports before the change
----------------------------

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` with a read-write port 0 and a read-only port 1. The typical
Liberty view gives both ports the same delay and setup tables (clock to data from 0.383 ns, address setup 0.103 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - Former use
     - Load at sustained traffic
   * - bank port 0
     - every chase read, the read past each closed frame's end, every enqueue write, every splice write, initialization
     - up to one read per cycle and two writes per cell time, all in one bank in the worst case
   * - bank port 1
     - only the free-list prefetch: the read of the new head's next field, placed on the pins in the R cycle of an
       allocation and performed in the E cycle after it
     - at most one read per cell time, in one bank, so 1 of the 8 bank-port-1 slots of a cell time

So port 1 of the four banks was idle at least seven eighths of the time. The queue-state and statistics macros are not
part of the problem and keep their port use.

Why no buffer size is enough
----------------------------

Take a frame of n descriptors whose descriptors, the tail slots written behind it and the free list's tail are all in
one bank, with one packet arriving per cell time. Over the n cell times (2n cycles) that one frame takes at the
sustained rate, port 0 of that bank must serve:

.. list-table::
   :header-rows: 1

   * - Access
     - Per frame of n
   * - chase reads
     - n
   * - read past the end (closed frame, next frame of another queue)
     - 1
   * - enqueue writes
     - n
   * - splice write (first chunk of the frame)
     - 1
   * - total against 2n cycles
     - 2n + 2

On the former port use the bank is short by two accesses per frame. At n = 31 a frame then takes 64 cycles instead of 62 (2.06 cycles per
release against 2.0). At n = 1 the four accesses take two cell times, so one-descriptor frames leave at half the rate
while packets keep arriving. A buffer only moves the shortfall in time, and the start check that keeps the buffer
bounded turns it into the gaps of DR-15 and DR-17. This is the review's remark that no buffer size lets one bank send
one descriptor per cell time while it takes one. Even where the average fits (one queue's frames back to back, with no
read past the end and no splice write), every write that arrives during a burst waits until the burst ends, which is the
DR-15 case.

Can a one-bank free list arise
------------------------------

Yes, from legal traffic, and ``test=same_bank`` builds it. After reset the tail slot of queue q is descriptor q,
so the first packet of every queue whose destination is a multiple of four lands in bank 0. With ``DEST_RESERVE`` at 0
and every ``CREDIT_LIMIT`` at 0 (both legal values), the run fills the pool from the other destinations and then raises
the limits of destinations 0, 4, ..., 28. Only those one-descriptor frames leave, so the free list holds 8 x
``NUM_CLASSES`` descriptors, all in bank 0 (the run checks ``FREE_COUNT`` for this).

The former bank avoidance could not undo this. An allocation took the head, or the second entry when only the second avoids the
bank of the queue's tail slot. It therefore only swapped the first two entries of the list and never changed which banks
the list holds. With every entry in bank 0 both candidates are in bank 0, the head is taken, and every queue's
descriptors from then on are chained through bank 0. The state also keeps itself going. While the other destinations
stay without credit, every descriptor that comes back was allocated from the one-bank list, so the list stays in bank 0
for as long as traffic to the released destinations goes on, at the full rate.

A one-bank free list is not even needed for the conflict. One-descriptor frames of different queues that each sit in
bank 0, sent back to back, take one chase read per cell time in bank 0, and each needs a splice write to the free list's
tail, which is the previous frame's descriptor and so in bank 0 too. That fills bank 0's port 0 before any enqueue write
arrives, although each queue's own descriptors alternate banks. No allocation rule can keep every bank busy evenly,
because the traffic decides which descriptors leave. Keeping a reserve of free descriptors in every bank would also
change how many descriptors can wait, which the interface document states.

What the eligibility definition allows
--------------------------------------

The interface document makes a frame eligible when its request is registered with a credit, the release is free to start
it and ``fab_ready`` is high, and it gives each condition in port terms: h + 6 after the closing packet, k + 3 after a
credit return, L - 2 before the last transfer of the frame sent ahead of it, F for a frame behind an earlier frame of
the same queue, and ``fab_ready`` held high. Waiting behind another burst is the only wait it excludes. A wait for the
write buffer to drain has no row, and it could not get one in port terms, because it depends on which bank each
descriptor landed in, which no port shows. Stretching "free to start it" to cover it would leave the latency target
unverifiable from outside. It would not help the rate either, since the shortfall above is in accesses, not in latency.
The chosen design needs no change to the definition, because it removes the wait.

Options
-------

Areas are from quick syntheses of the descriptor store alone with the flow's mapping script at the slow corner, without
scan (see "What was run"). The chosen option's figure is that of the RTL's store.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Option
     - Port use
     - One bank, one packet per cell time
     - Area of the store
   * - A. Candidate fix: 24-entry buffer, chase through each frame
     - chase and writes on port 0, prefetch on port 1
     - port 0 needs 2n + 2 per 2n cycles; a write is lost (DR-16); 36-cycle gap (DR-17)
     - 87,535 um2, 1,199 flops (+27,273 um2, +601 flops, +880 cells)
   * - B. Allocation that keeps a reserve in every bank
     - as before
     - fails the back-to-back case above; changes the waiting capacity in the interface
     - the former store plus about 100 flops for four lists (estimate, not synthesized)
   * - C. Wider eligibility
     - as before
     - rate unchanged, so the throughput target still fails
     - no change
   * - D. Chase on port 1, prefetch stays on port 1 after the chase
     - chase and prefetch on port 1, writes on port 0
     - port 1 needs n + 1 + n per 2n cycles; at n = 1 a read, a read past the end and a prefetch in each cell time
     - about as the chosen option
   * - E. Chase on port 1, prefetch moved to port 0
     - chase on port 1, writes and prefetch on port 0
     - port 0 needs 2n + 1 per 2n cycles; at n = 1 an enqueue write, a splice write and a prefetch per cell time
     - about as the chosen option
   * - F. Chosen: chase and list reads on port 1, writes alone on port 0, allocation from the chase
     - see below
     - port 1 needs n + 1 plus list reads only where the chase leaves room; port 0 needs at most two writes per cell time
     - RTL 3,607 um2, 29 flops, and the free list 4,000 um2, 82 flops (before: 60,262 um2, 598 flops, and 3,289 um2,
       58 flops)

Options D and E show that moving the chase alone is not enough. The free list's read of the head's next field needs a
third access per cell time in the worst bank, on whichever port it is put. Option F removes that read in steady traffic,
because a descriptor that the chase has just read is free and its address is already in a register.

Chosen architecture
-------------------

Port use
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - E cycles
     - R cycles
   * - bank port 1
     - chase read
     - chase read, else the free-list read of the head
   * - bank port 0 (pins)
     - splice write, from the splice register
     - enqueue write, straight from the enqueue's modify stage
   * - bank port 0 (performed)
     - enqueue write of the previous R cycle
     - splice write of the previous cell time

Port 1 works as port 0 did before. The chase's next pointer goes from the bank output through the bank select to the
address pins within the half cycle and takes the bank whenever it needs it. The free list's read of its head is placed
on the pins of the head's bank in an E cycle and performed in the R cycle after it. It counts as performed only if the
chase did not take that bank (the registered ``chase_used`` decides).

Port 0 only writes. The enqueue's packet write is decided in the R cycle of its modify stage from registers (the tail
slot, the allocation register, the frame fill and the reservation flags) and drives the bank's pins in that cycle, so it
is performed in the E cycle after it. The splice write of a cell time's returned descriptor is held in one register
(valid, address, next pointer), drives the pins in the next E cycle and is performed in the R cycle after that. Each
bank can thus take one enqueue write and one splice write in every cell time, whatever their banks, and no write ever
waits. Initialization writes port 0 as before. ``dout0`` is left open.

Allocation
~~~~~~~~~~

The free list keeps an allocation register (``alloc_ptr`` and ``alloc_full``, in place of the former ``head``), the list
head (in place of ``head_next``), the tail and the length. An allocation in an R cycle always takes the allocation
register. Everything in the free list changes only at the end of R cycles. If the register has room there (it was empty
or has just been allocated), it takes, in this order:

#. the first descriptor that the chase read in the cell time. The cell time's other descriptor, if any, goes onto the
   list's tail.
#. the list head, if the head was read in this R cycle. Its next field becomes the new head.
#. the list head without a read, if the list holds one descriptor.

Without room, both descriptors of the cell time go onto the list. A chunk that joins a non-empty list is spliced with
one write of the old tail's next field. The RTL makes that write even when the chunk already follows the tail in chase
order, because the E-cycle slot of port 0 is free for it in every cell time, so the release no longer tracks whether a
chunk is linked. A chunk that joins an empty list becomes the list, with no write.

The list read is placed on the pins in an E cycle when the list holds two or more descriptors and the register may have
room at the end of the next R cycle, which is when it is empty or the enqueue's modify stage is loaded for that R cycle
(``alloc_next``). The free count is the list length plus the register's valid bit. Both change only at the end of R
cycles, on the same edge as the waiting counts, as the reservation needs. At the end of initialization the register
holds the first free descriptor and the list starts at the second. The bank avoidance (``take_second``,
``alloc_avoid_bank``) is gone.

The register never runs empty while the free count is above zero. A chase access in an R cycle is either a read of a
descriptor or a read past a frame's end, and the latter always follows a read in the E cycle. So at the end of every R
cycle with room, either the chase read something in that cell time, or the head's bank was free for the list read. A
PDR proof on the queue core (``tests/formal/free_list_allocation.sby``) shows that every allocation finds the register
valid, with the enqueue's outputs, the picks, ``fab_ready`` and the SRAM data free in every cycle, given only what the
enqueue guarantees: an allocation comes in an R cycle of the initialized core, after ``alloc_next`` and while the free
count is above zero.

The first drawing of this design let a list read happen in any cycle in which the head's bank was free, at most every
other cycle, and filled the register from the chase only at the end of R cycles. That fails (DR-20). With an allocation
in every cell time and the chase stopped for the output stage, the list reads settle into completing at the end of E
cycles. When the stopped frame resumes with its start on the head's bank in the R cycle right after such an
allocation, the chase takes the bank from the next list read, and its own read refills the register only at the end of
the following R cycle, after the next allocation has found it empty. Keeping list reads to R cycles ties every refill to
the same edge as the allocations.

Hazards
~~~~~~~

The chase never needs forwarding. A packet write is performed in the E cycle after its modify stage, and the earliest
chase read of that descriptor is the cycle after that. The case is an aged one-descriptor frame whose pick read, in the
same R cycle, takes the word being modified, is decided in the next E cycle and is read in the R cycle after it. A
splice write only changes the free list's tail, which the chase never reads. Once that descriptor is allocated, the
first packet written into it comes at least three cycles after the splice write. So the chase's forwarding mux is gone,
and one mux level has left the half-cycle path.

A free-list read compares the head with the splice register when it goes on the pins in the E cycle. The register holds
its write from the end of its R cycle until the end of the R cycle in which it is performed, so a match means that the
head's next field is still being written. The read then takes the next pointer from the register, and the macro is not
read (R2-2).

One same-word read and write remains: a read past a frame's end can read the queue's tail slot in the cycle in which
that queue's next packet is written there. The read is discarded. The former design relied on a port-0 write completing
while port 1 read the same word (the prefetch, R2-2). The kit's behavioral model performs the write and prints a
warning, and the testbench's model performs it and returns the inverted word.

Floorplan
~~~~~~~~~

The read port whose data is used must face the band, so the banks must take the orientations that ``u_qstate`` and
``u_stats`` have: MX in the north row and R0 in the south row. ``dout1`` (32 pins on the macro's top edge) then faces
the band, and port 0, which now only writes, faces the die edge. ``dout0`` is left open, so the output buffers of DR-11
in the die-edge channel go. The floorplan still places the banks as before (R0 north, MX south), so this swap is still to
be made in the flow and in the floorplan check.

.. list-table:: Bank pins in use
   :header-rows: 1

   * - Pins
     - Use
   * - ``clk0``, ``clk1``
     - core clock
   * - ``csb0``, ``addr0[8:0]``, ``din0[31:0]``
     - packet, splice and initialization writes
   * - ``web0``, ``wmask0[3:0]``
     - tied low and high, every access on port 0 writes a whole word
   * - ``dout0[31:0]``
     - open
   * - ``csb1``, ``addr1[8:0]``, ``dout1[31:0]``
     - chase reads and free-list reads

The address pins of port 1 are not where those of port 0 are. From the macro LEF, with the band-side edge as zero:

.. list-table::
   :header-rows: 1

   * - Pins
     - Port 0 (before)
     - Port 1 (now)
   * - data out
     - band edge
     - band edge
   * - address bits 0 and 1
     - band edge
     - band edge
   * - address bits 2 to 6
     - side edge, 141 to 169 um up
     - side edge, 320 to 349 um up
   * - address bits 7 and 8
     - side edge, 180 to 185 um up
     - far edge, 416 um up and 67 um in from the side
   * - chip select
     - side edge, 40 um up
     - side edge, 20 um up

So seven of the nine address pins on the chase's half-cycle path move about 180 to 300 um farther from the band. We
estimate 0.1 to 0.3 ns more on the worst hop at the slow corner, against the 0.2 to 0.3 ns that the forwarding mux took.
Choosing MX or R180 (R0 or MY in the south row) bank by bank puts these pins on whichever side of each bank faces the
chase logic.

Cases worked
------------

The first two cases are what ``test=same_bank`` runs on the RTL. The others were followed by hand.

Two same-bank frames back to back (``test=same_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue 0 sends two frames of 11 from bank 0 while a third arrives, one packet per cell time, into bank-0 tail slots. The
middle of the burst, with d1, d2, ... the descriptors in chase order:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank 0 port 1
     - Bank 0 port 0
     - Allocation register
   * - 100 E
     - chase reads d5
     - packet k written (modified in 99)
     - d3, put in at the end of 99
   * - 101 R
     - chase reads d6
     - splice d2.next = d4 (chunk of 98 and 99)
     - d3 allocated to packet k + 1; d5 put in; d6 is the chunk, and d4.next = d6 is loaded
   * - 102 E
     - chase reads d7
     - packet k + 1 written
     - d5
   * - 103 R
     - chase reads d8
     - splice d4.next = d6
     - d5 allocated; d7 put in; d8 is the chunk

Each port does one access per cycle. The 22 reads take 22 consecutive cycles, because the second frame is of the same
queue and follows straight on. ``fab_valid`` stays high through both frames, and the run sends all three frames in one
burst each. With the write buffer the buffer reached nine entries at the second frame's ninth descriptor and the burst
stopped for three cycles.

One-descriptor frames from one bank, sustained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queues A, B, C, ... each have a one-descriptor frame (a, b, c) in bank 0, and a packet arrives in every cell time. The
free list is in bank 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank 0 port 1
     - Bank 0 port 0
     - Allocation register
   * - 200 E
     - chase reads a
     - packet written (modified in 199)
     - z, the previous frame's descriptor
   * - 201 R
     - read past a's end (discarded)
     - idle
     - z allocated; a put in; no chunk, so no splice
   * - 202 E
     - chase reads b
     - packet written (modified in 201)
     - a
   * - 203 R
     - read past b's end
     - idle
     - a allocated; b put in

One frame leaves per cell time, port 1 is busy every cycle, port 0 half the time, and the list is never read. The former
port use asked bank 0's port 0 for four accesses per frame (read, read past the end, packet write, splice write) and
sent one frame per two cell times. ``test=same_bank`` sends the one-descriptor frames of the bank-0 queues this way
before its two long frames, and it measures 800 frames of queues 36 and 44 in turn at 2.000 cycles per frame. It first
measured 2.063. The lost slots came from the release's context write-back (DR-21), not from the banks.

A splice behind a one-descriptor frame (DR-16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue 36 sends the one-descriptor frame P, then queue 0 sends F (31 descriptors), all in bank 0, with the free list's
tail in bank 0 and a packet into bank 0 in every cell time. P is read in E cycle s - 1 and its read past the end takes
bank 0's port 1 in R cycle s. P goes into the allocation register at the end of s if the allocation in s emptied it, and
otherwise it becomes a chunk whose splice write is performed in R cycle s + 2. F is read from s + 1 to s + 31. Its cell
times each give one descriptor to the register and one to the list, so one splice write is performed in each R cycle,
and one packet write in each E cycle. There is no entry to overflow, and nothing is lost.

A frame of another queue behind a same-bank burst (DR-17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue 12's frame G is picked during F's burst. F's last read is in cycle x, its read past the end in x + 1, and G's
first read in x + 2, whatever bank it is in, since nothing waits for port 0. F's last descriptor is transferred in x + 1
= L, so G is eligible from L - 2, and its first descriptor is transferred in x + 3 = L + 2. That is 4 cycles, against 39
with the candidate fix.

A list read blocked by a read past the end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list head H is in bank 0, and the chase ends a frame there. A packet is allocated in every R cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank 0 port 1
     - Allocation register
   * - 300 E
     - chase reads the frame's last descriptor f; H on the pins for the list read
     - x
   * - 301 R
     - read past f's end; the list read of H loses the bank
     - x allocated; f put in at the end of 301
   * - 302 E
     - idle (the next frame is not picked yet); H on the pins again
     - f
   * - 303 R
     - list read of H
     - f allocated; H put in, and H's next field becomes the head

A list read loses its bank only to a chase access. In an R cycle that access is either a read of a descriptor, which
refills the register itself, or a read past an end, which always follows such a read in the E cycle.

A packet read right after its write (DR-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packet P is linked into the tail slot T of a queue whose open frame has aged, in R cycle r. The write drives T's bank
pins in r and is performed in E r + 1. The pick read of the queue in r takes the modified word, so the frame includes P.
The decision is in E r + 1, the start address goes on the pins in r + 1, and T is read in R r + 2, from the macro. With
the write buffer the same read was served from the buffer whenever the write was still waiting.

The last free descriptor and a splice (R2-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list holds only F, and a chunk D joins it in R cycle r, so F.next = D is loaded into the splice register, drives the
pins in E r + 1 and is performed in R r + 2. A list read of F goes on the pins in E r + 1, matches the splice register,
and takes D from it in r + 2, where the macro is not read. The register cannot take F without a read in the same cycle
r, because a cell time with a chunk always fills a register that has room from the chunk itself, so the splice write and
the move of the list's last entry never meet.

Area
----

.. list-table:: Descriptor store, quick synthesis with the flow's mapping script, no scan
   :header-rows: 1

   * - Version
     - Cells
     - Flops
     - Area (um2)
   * - with the write buffer
     - 10,225
     - 598
     - 60,262
   * - candidate fix
     - 11,105
     - 1,199
     - 87,535
   * - sketch of the chosen store
     - 1,381
     - 119
     - 8,372
   * - RTL
     - 751
     - 29
     - 3,607

The candidate's difference (+880 cells, +27,273 um2) agrees with the figure in the design review (+899, +27,400), and
the 598 flops of the store with the write buffer match the flow netlist, so the method is close to the flow. The free
list grows from 3,289 um2 and 58 flops to 4,000 um2 and 82 flops (the allocation register, the splice register and the
refill), so the two units together shrink by about 56,000 um2, against the 52,000 um2 that the sketch gave. In gates
the change replaces, per bank, a 12-way candidate search and a 41-bit 12:1 mux with a 2:1 mux, and, on the chase and
prefetch reads, 12 address compares and their muxes with none on the chase and one on the list read.

The flow's synthesis of the whole block (``make synth``, which counts the six macros among the cells) shrinks as
follows. The rows at 4 and 5 classes are the same RTL with ``NUM_CLASSES`` changed.

.. list-table:: Flow synthesis, slow-corner mapping, no scan
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - with the write buffer, 3 classes (commit 2a23fd4)
     - 34,980
     - 4,162
     - 240,664
   * - port-1 store and three contexts, 3 classes
     - 26,082
     - 3,574
     - 185,789
   * - the same with the context kept for a waiting pick (DR-21), 3 classes
     - 26,147
     - 3,574
     - 186,023
   * - the same at 4 classes
     - 29,463
     - 4,121
     - 211,683
   * - the same at 5 classes
     - 32,920
     - 4,671
     - 237,792

This has a side effect on the outline, which is frozen. At the start of placement the routed run had 269,271 um2 of
cells and taps at 45.4%. Scaled by the synthesized area, the new RTL at 3 classes would start at about 35% in the same
outline, an estimate that no floorplan run has checked. Keeping 45% would take part of the band's height away, which
still meets the die-area goal. The class count is the other lever: 5 classes come nearest the specification's 35,000
instances and still stay below the former standard-cell area. The choice belongs to the architects, and logic must not
be added to reach a size.

RTL changes
-----------

* ``voq_desc_store``: the write buffer, its occupancy count and ``buffer_count``, and the chase and prefetch compares
  are gone. Port 1 of each bank takes the chase address (continue or start) or the free-list read address, with
  ``chase_used`` deciding whether the list read was performed. Chase data comes from ``dout1`` with no forwarding. Port
  0 takes the enqueue write in R cycles, the splice register in E cycles, and initialization.
* ``voq_free_list``: the allocation register, the list head, tail and length, and the splice register. Refill at the
  end of R cycles from the chase's first read of the cell time, from the list read, or from a list of one, and the free
  count as list length plus the register's valid bit. ``take_second`` and ``alloc_avoid_bank`` are gone.
* ``voq_release``: ``go`` and the frame start no longer look at a buffer, and ``splice_linked`` is gone. The release
  and the queue state have three contexts (DR-14), and ``pick_enable`` has no free-context term. A context stays busy
  while a pick of its queue waits for its decision (DR-21).
* ``voq_enqueue``: ``desc_wr_*`` drive the pins in the R cycle and are valid only for an accepted packet,
  ``alloc_avoid_bank`` is gone, and ``alloc_next`` tells the free list that the modify stage is loaded.
* ``voq_core``: wiring. ``voq_sram_512x32`` is unchanged.

Outside the RTL, ``flow/settings.tcl`` and ``scripts/check_floorplan.tcl`` place the banks MX in the north row and R0 in
the south row; the SRAM row snap uses the macros' outline, which the turn leaves as it was. The pipeline model still
describes the write buffer.

Tests and proofs
----------------

* ``test=same_bank``: the two 11-descriptor frames leave in one burst each, and the third behind them too. The
  testbench does not yet run the 31-descriptor frame behind a one-descriptor frame of another queue (DR-16), the frame
  of another queue waiting behind a same-bank burst (DR-17), or a sustained phase with a one-bank free list.
* ``test=banks``: aged one-descriptor frames at full rate and the free list emptied and refilled, for DR-6 and R2-2.
* ``tests/formal/free_list_allocation.sby``: the allocation register is valid at every allocation (above), with a
  self-test that fails once an allocation may come unannounced. It has no make target yet.
* ``make prove-contexts`` and ``make prove-scheduler`` include the store and pass on the RTL.

What stays uncertain
--------------------

* Whether a port-0 write completes when port 1 reads the same word in the same cycle. The design needs it only for a
  discarded read past a frame's end. The kit's behavioral model performs the write, but the macro has no
  characterization of it.
* The chase hop with the port-1 address pins, estimated at 0.1 to 0.3 ns more at the slow corner, less the forwarding
  mux. The SRAM figures are typical only, as for every half-cycle path here. The list read's next pointer also goes from
  ``dout1`` into a register within the half cycle, like the former prefetch.
* The enqueue write now drives the far port-0 pins straight from the modify stage. The path has a full cycle and we
  expect about 4 to 6 ns, but it is not measured.
* No flow stage beyond synthesis has been run on the new RTL, and the effect on utilization and on the class choice is
  still to be decided.

What was run
------------

For the choice of design, in a scratch directory and without changing the repository:

* Quick syntheses of ``voq_desc_store`` with the write buffer and on the candidate branch, of ``voq_free_list`` with the
  prefetch (3,289 um2, 58 flops) and of an unsimulated sketch, with yosys, the slow-corner Liberty, the flow's list of
  cells not to use and its ABC script, without scan.
* A random port model in Python (20 seeds of 20,000 cycles for each of four traffic mixes, at ``fab_ready`` of 100, 75
  and 50%, with one or all four banks). No allocation found the register empty once it was filled at initialization. The
  port limits hold by construction in that model, so it checks only the allocation.
* An exhaustive search over an abstraction of the allocation (cell phase, register fill, list-read wait, last access a
  read, returned reads pending). It found no miss, but its chase could not stop and resume in either phase, so it
  missed DR-20.
* Pin positions from the macro LEF and port timing from its typical Liberty view, and the kit's behavioral model for the
  same-word read and write.

On the RTL:

* The whole testbench, coverage and mutants through ``signoff`` (``--only lock,design,bench,coverage,mutants``):
  the 12 runs pass (``test=same_bank``: 3 of 3 frames in one burst, latency 4), with 2.000 cycles per enqueue, 1.997
  per release, 2.000 for one busy queue and a release latency of 6 cycles at most. Coverage reaches 100% of lines
  (653) and 99.5% of branches (370 of 372). The mutants are caught 28 of 30 and 20 of 20, and the two survivors (the
  reset of ``stat_ack`` and the reset value of the release's ``rd_pick_valid``) show at no port.
* ``make prove-contexts``, ``make prove-scheduler`` and their self-tests, and the allocation proof and its self-test
  (above): all as expected.
* Quick syntheses of the RTL's ``voq_desc_store`` and ``voq_free_list`` by the method above.
* ``make synth`` at 3 classes, and the same synthesis at 4 and 5 classes and on commit 2a23fd4, in scratch build
  folders: the table under "Area".

Gate-level runs, and every flow stage after synthesis, have not been run on this RTL.
