Assabet-VOQ block plan
======================

Assabet-VOQ is the virtual output queue manager of the fabric ingress chip of a rugged backplane switch. Packet descriptors
arrive on the west edge and are linked into one of 32 x ``NUM_CLASSES`` queues, one per fabric destination and traffic class.
Each queue groups its packets into frames. A frame closes when it is full, or when its first packet has waited longer than
its class's age limit. A scheduler then sends closed frames on the fabric port at the east edge, one contiguous burst each,
as far as each destination's credit allows. Software sets the age limits, frame sizes and credit limits over AXI4-Lite.

The block is built in sky130hd for a 75 MHz core clock at the slow corner (ss, 1.60 V, 100 C). It has about 35,000
instances and six OpenRAM macros, and is placed and routed as one flat level, because the pointer chase between the
descriptor banks is its tightest path and a partition boundary would cut straight through it. The ports, registers and
reset outcomes are given in the interface document. This document gives the structure, the sizes and the budgets.

Requirements
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Throughput
     - one descriptor accepted and one released in every cell time of two core cycles, at sustained load
   * - Release latency
     - at most 7 core cycles from a frame becoming eligible to its first descriptor out
   * - Queues
     - 32 destinations x ``NUM_CLASSES`` classes (4 planned, 3 to 5 accepted)
   * - Descriptors
     - 2,048, linked, in four 512 x 32 banks
   * - Core clock
     - 75 MHz, setup uncertainty 0.4 ns, hold uncertainty 50 ps
   * - Control clock
     - 37.5 MHz, divided from the core clock and synchronous with it
   * - Scan shift
     - 25 MHz, full scan, 8 chains
   * - Clock tree
     - insertion delay at most 3.5 ns, skew at most 0.6 ns, at the slow corner
   * - Static IR drop
     - at most 2% per rail, with each SRAM at 4 mW
   * - Starting utilization
     - 45%, in a rectangle of about 1.6:1, wide side horizontal
   * - Net capacitance
     - estimated at global route within 5% of extracted on average per layer, and within 15% for 90% of nets over 100 um

Sizes
-----

The parameter ``NUM_CLASSES`` sets the number of queues, ``NUM_QUEUES`` = 32 x ``NUM_CLASSES``. A queue number is
class x 32 + destination and is carried as 8 bits everywhere, which covers 5 classes (160 queues). The RTL works at 3, 4
and 5 classes, and the first full-size syntheses decided the value. The block is built with 3 classes, which comes
nearest the planned 35,000 instances.

.. list-table:: Synthesized cells (flow synthesis, sky130hd, slow-corner mapping)
   :header-rows: 1

   * - ``NUM_CLASSES``
     - First synthesis
     - Synthesis of the RTL as committed with the class choice
   * - 3
     - 33,077
     - 35,610
   * - 4
     - 36,466
     - 38,802
   * - 5
     - 39,475
     - 42,557

The first syntheses ran on the RTL while its last units were being finished. The second column is the same RTL at each
value. Taps, clock buffers and repair buffers come on top at placement. Since the descriptor store lost its write buffer
and the release its fourth context (burst study), the block synthesizes to 26,082 cells at 3 classes, 29,463 at 4 and
32,920 at 5. The context kept for a waiting pick (DR-21) brings 3 classes to 26,147 cells, and the frame counts of
DR-22 to 27,181. The class choice and the outline have not been revisited for that.

.. list-table:: Memory words
   :header-rows: 1

   * - Macro
     - Word
     - Fields
   * - ``u_qstate`` (256 x 32)
     - one per queue
     - head (11), tail (11), open-frame fill (5), closed-frame count (5)
   * - ``u_stats`` (256 x 32)
     - one per queue
     - frames released full (16), frames released by age (16)
   * - ``u_bank0`` to ``u_bank3`` (512 x 32 each)
     - one per descriptor
     - end of frame (1), next pointer (11), handle and length (20)

A descriptor pointer is 11 bits. Bits 1:0 select the bank and bits 10:2 the word, so consecutive descriptors of the free
list at start-up fall in different banks. Each queue owns one unwritten descriptor at its tail. An enqueue writes the packet
into that slot with its next pointer set to a newly allocated descriptor, which becomes the new tail. At 4 classes 128 tail
slots are taken at initialization and 1,920 packets can wait at once (1,952 at 3 classes, 1,888 at 5).

The frame timers stay in flops, because every queue is compared in every cycle: a 12-bit arrival timestamp, the flag
``aging``, and the frames to send (a closed-frame count up to three and an aged-frame flag) per queue, 16 bits x 128 =
2,048 bits at 4 classes and 1,536 at the 3 built. The requirements give two flags per queue (1,792 bits at 4 classes).
The release needs a queue's second and third frames at the pick, before its word is read, so two more bits per queue
stay in flops (DR-22). The timestamp counter advances once every
``TICK_DIV`` + 1 core cycles. The reset value of 74 gives 1 us ticks, so the 12-bit timestamp covers ages up to 4.095 ms.

The closed-frame count has 5 bits, so a queue holds at most 31 closed frames. A descriptor that would close a 32nd frame is
dropped and counted. The open-frame fill also has 5 bits, so ``FRAME_SIZE`` goes up to 31.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``voq_clock_reset``
     - ``ctrl_phase`` register, control clock gate, two reset synchronizers
   * - ``voq_axi_ctrl``
     - AXI4-Lite slave, configuration and status registers, statistics reads
   * - ``voq_age_monitor``
     - timestamps, flags, timestamp counter and prescaler, one compare per queue
   * - ``voq_scheduler``
     - credit counters, request register, class priority and one 32-way round robin per class
   * - ``voq_core``
     - the queue core below
   * - ``voq_enqueue``
     - input register and checks, reservation counters, queue-state update in the enqueue slot, descriptor write
   * - ``voq_queue_state``
     - access pipeline of the queue-state macro, forwarding between enqueue and release operations
   * - ``voq_desc_store``
     - four banks, port 1 shared by the chase and the free-list read, port 0 writes, bank-select muxes
   * - ``voq_free_list``
     - allocation register, free list head, tail and length, splice register, initialization
   * - ``voq_release``
     - pick ahead, pointer chase, burst output with skid buffer, statistics update
   * - wrappers
     - ``voq_sram_256x32``, ``voq_sram_512x32``, ``voq_clock_gate``, ``voq_reset_sync``

Cell time and memories
----------------------

A cell time is two core cycles. Its first cycle is the enqueue slot (E) and its second the release slot (R). A one-bit
phase register, cleared by the core reset and never stalled, keeps the slots. Each queue-state operation reads its word on
port 1 in one cycle, modifies it in the next, and writes it on port 0 in the cycle after. Enqueue operations read in E
cycles and release operations in R cycles, so the two ports never meet.

.. list-table::
   :header-rows: 1

   * - Port
     - E cycles
     - R cycles
   * - ``u_qstate`` port 1
     - enqueue read
     - pick read
   * - ``u_qstate`` port 0
     - enqueue write
     - release context write-back
   * - ``u_stats`` port 1
     - AXI statistics read
     - pick statistics read
   * - ``u_stats`` port 0
     -
     - statistics write
   * - bank port 1
     - chase read
     - chase read, else the free-list read of the head
   * - bank port 0, pins
     - splice write
     - enqueue write
   * - bank port 0, performed
     - enqueue write of the previous R cycle
     - splice write of the previous cell time

The macros register the address on the rising edge and give data after the falling edge, and a port-1 read of a word
that port 0 writes in the same cycle is undefined. So every queue-state read is compared with the writes that it could
miss, and takes the newer word on a match: in this order, the word being modified in its own cycle, the release's
context of that queue, the word being written in its own cycle, and only then the macro's output. The descriptor banks
need no such compare, as the next sections show.

Enqueue
~~~~~~~

``enq_ready`` is high in every E cycle once the core is initialized, and never drops for any other reason. A descriptor
taken in cycle h is checked in h + 1, its queue word is read in h + 2, and in h + 3 the block decides its fate in the
order given in the interface document, takes the descriptor in the allocation register, and writes the packet into the queue's unwritten
tail slot with the new descriptor as its next pointer. The end-of-frame bit and the closed count come from one compare
against one registered copy of the frame size, so they always agree (DR-4). The first packet of an open frame stamps its
timestamp, and a closing packet adds to the queue's closed count in the age monitor.

Each destination counts its waiting descriptors. The unused reserve of all destinations is kept as one running total,
updated with the counts on the same edge as the free-list splice, so that an accepted packet within its reserve always
finds a free descriptor (review case R2-3).

Descriptor store and free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 1 of every bank serves the chase, and port 0 only writes, so one bank can send a whole burst while the packets
behind it are written into the same bank (DR-15). The enqueue drives its packet write onto port 0 in the R cycle of its
modify stage, and the splice write goes from one register onto port 0 in the next E cycle. Each bank can therefore take
one packet write and one splice write in every cell time, and no write ever waits.

An allocation always takes the allocation register, which stands in front of the free list (head, tail and length). At
the end of each R cycle with room, the register takes the first descriptor that the chase read in that cell time. The
cell time's other descriptor goes onto the list's tail with one splice write. The head is read on port 1 in the R
cycle (pins in the E cycle) of every cell time with an allocation due or an empty register, and the read is used only
when the chase has not refilled the register: the head then moves into it, and its next field becomes the new head. So
most list reads are thrown away (one read per allocation in the review's runs), which costs power but no timing. The chase wins port 1 over this read, but a chase access in an R cycle always belongs to a cell time with a
read, so the register is refilled either way and is valid at every allocation while the free count is above zero (a
PDR proof, ``tests/formal/free_list_allocation.sby``). A list of one needs no read. When the head's next field is still
waiting in the splice register, the read takes it from there and the macro is not read (R2-2). The free count is the
list length plus the register's valid bit, and it changes only at the end of R cycles, on the same edge as the waiting
counts.

The chase never reads a word that port 0 writes in the same cycle, except a read past a frame's end, which is discarded.
A packet written in R cycle r is performed in r + 1 and read by the chase in r + 2 at the earliest, and a splice write
only touches the free list's tail, which the chase never reads (DR-6).

Release
~~~~~~~

The scheduler picks in R cycles. A pick is read in the next R cycle, and in the E cycle after that the release decides
the frame. With a closed count above zero it sends a full frame, up to the end-of-frame bit. With a count of zero it sends
the aged open frame, ``fill`` descriptors up to the tail, and the next packet opens a new frame. The release keeps a
context per queue in flight (three at most, DR-14) with the queue word and the chase position, and writes the word back
once, after the queue's last frame in the release has been read and while no pick of the queue waits for its decision.
A head written at every frame end would corrupt an aged frame picked behind a frame of the same queue, which one of the
Murphi models showed.

The chase reads one descriptor per cycle. The next pointer goes from the port-1 output through the bank select to the
next bank's port-1 address pins within the half cycle. Frames of the same queue follow each other with no gap, and a
frame of another queue starts one cycle after the previous frame's last read. The release holds one pick ahead
of the chase, so frames leave back to back (DR-8).

The age monitor keeps each queue's frames to send as its closed-frame count up to three and a flag for an aged open
frame. A closing packet adds one to the count and clears the flag, because the open frame has just closed. The age
compare sets the flag, and the release decision loads both from the queue word that it has just changed (its closed
count, and an open frame that is left and not aging). Closes arrive in E cycles and releases in R cycles, so they never
meet, and the compare wins over a release in the same cycle. A close counts from the end of the E cycle after its
packet's write, so its frame is first requested in the next cell time, as the latency table below gives. These counts
take in a decision at the end of the R cycle after it, so in the E cycle that registers the requests for the next pick
they still include two picks whose frames are taken: the pick of the last R cycle (hold 0) and the one being decided
(hold 1). A queue requests while its count exceeds its holds, that is, with one frame and no hold, two frames and one
hold, or three frames and two holds. A picked queue therefore stays in the requests while it has a frame that no pick
has taken, closed or aged open, and a pick is never made for a frame that does not exist. One queue at frame size 1 is
picked in every R cycle once three of its frames wait (review case R2-4), and queues of different classes picked in turn
keep one frame per cell time.

The fabric stage has the port registers and two skid registers. ``fab_ready`` only loads the port registers, and the
chase stops when the stage would overfill, so ``fab_valid`` stays high through each frame.

.. list-table:: Latency from a closing packet (measured in the testbench)
   :header-rows: 1

   * - Cycle
     - Event
   * - h
     - closing packet taken on ``enq_*``
   * - h + 4
     - close reaches the age monitor
   * - h + 6
     - request registered with a credit (eligible)
   * - h + 7
     - pick in an R cycle
   * - h + 12
     - first descriptor on ``fab_*``

The worst case from eligibility is 6 cycles (5 from an R cycle), within the limit of 7.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``, southwest corner
     - 13.333 ns
     - core domain
   * - ``clk_ctrl``
     - output of the control clock gate
     - 26.666 ns
     - every second edge of ``clk``, generated clock with edges 1, 2 and 5 of ``clk``
   * - ``clk`` in shift mode
     - port ``clk``
     - 40 ns
     - the control gate is held open, so every flop shifts on ``clk``

The control clock comes from a ``sky130_fd_sc_hd__sdlclkp`` gate behind ``voq_clock_gate``. Its enable is ``ctrl_phase``,
registered on ``clk`` next to the southwest corner. The chip's clock generator drives ``ctrl_phase`` high in the core cycle
that begins at each rising edge of its 37.5 MHz clock. The register captures it at the next core edge, the gate's latch
opens in the low half of the following cycle, and the gate passes the edge after that, which is the generator's next rising
edge. So the control registers and the AXI master outside share their edges. Because the gate sits in the core clock tree,
paths between the two domains are ordinary synchronous paths, with one core cycle from a core edge to the next control edge,
and need no synchronizers.

Registering ``ctrl_phase`` costs one core cycle, and the generator's timing of the signal pays for it. Had the generator
raised ``ctrl_phase`` in the cycle before its edge, the gate would pass the core edge opposite to the generator's edge, the
control registers would be clocked half a control period away from the AXI master, and the AXI paths would get 13.3 ns
where the 40% budgets assume 26.7 ns. Static timing cannot see this, because the SDC defines one common phase. The testbench
therefore clocks its AXI master from its own 37.5 MHz clock and checks that the block's responses change only on that
clock's edges.

Each reset pin feeds only the first stage of a two-flop synchronizer in its own domain, which asserts and releases the
domain's reset on a clock edge. No register changes between edges because of a reset, and every path between the domains
stays timed while only one is in reset. In ``test_mode`` the synchronizers pass the pins, so the tester controls reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - ``constraints/func.sdc``
     - 0
     - 0
     - ``clk`` 13.333 ns, ``clk_ctrl`` 26.666 ns
   * - ``shift``
     - ``constraints/shift.sdc``
     - 1
     - 1
     - ``clk`` 40 ns

Scan uses 8 chains, stitched by placement after global placement and balanced within one flop. No chain ends on a
synchronizer's first stage.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget outside the block
     - Time left inside
   * - Descriptor input
     - ``enq_*``
     - west
     - ``clk``
     - 5.3 ns in, 5.3 ns out
     - 13.333 - 5.3 - 0.4 = 7.6 ns
   * - Fabric port
     - ``fab_*``
     - east
     - ``clk``
     - 6.7 ns out, 6.7 ns in
     - 6.2 ns
   * - Credit return
     - ``crd_*``
     - east
     - ``clk``
     - 7.3 ns in
     - 5.6 ns
   * - Control
     - ``s_axi_*``
     - west
     - ``clk_ctrl``
     - 40% of 26.666 ns both ways
     - 15.6 ns
   * - Clock and resets
     - ``clk``, ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``
     - southwest
     - ``clk``
     - 40% of 13.333 ns for ``ctrl_phase``, resets asynchronous
     - 7.6 ns
   * - Test
     - ``scan_*``, ``test_mode``
     - south, west end
     - ``clk``
     - 40% of 40 ns in shift
     -

The specification names no budget for the two ready signals, so each takes its own interface's figure. Every port is
registered next to its edge, so each of these paths is one register and a few buffers. Inputs are driven by
``sky130_fd_sc_hd__buf_2``, the clock by ``sky130_fd_sc_hd__clkbuf_8``, and each output carries 20 fF.

Timing budget
-------------

At the slow corner a full adder or a 4:1 mux takes about 1.2 ns. The SRAMs give read data about 0.5 ns after the falling
edge in their typical view, so data used in the cycle of the read has about half a period.

.. list-table::
   :header-rows: 1

   * - Path
     - Time available
     - Planned use
   * - Bank output to next bank address (chase)
     - 6.67 ns less SRAM output at 1.8 x typical, setup, uncertainty and skew, about 4.5 ns
     - 3.5 ns
   * - Queue-state output to register
     - about 4.5 ns
     - 2.5 ns
   * - Timestamp compare into the aged-frame flag
     - 12.3 ns
     - 4 ns
   * - Request vector to pick register
     - 12.3 ns
     - 7 ns
   * - Input ports to first register
     - 7.6 ns
     - 1.5 ns
   * - First register to fabric outputs
     - 6.2 ns
     - 2 ns
   * - Credit return to first register
     - 5.6 ns
     - 1 ns

The SRAMs have only a typical Liberty view. Their figures are estimates, signed off with a 10% derate on the macro
instances. The kit's older macro from the same compiler reads 0.45 ns at 25 C and 5.9 ns at 100 C, and neither figure can be
trusted, so the half-cycle paths are designed with the SRAM output at 1.8 times its typical figure. The macros' 0.04 ns slew
limit on their input pins cannot be met by any cell, so the flow works with a run-time copy of the view without it, the SDC
sets the limit that the cells can meet, and the pins are listed as a macro pin exception with that reason.

Floorplan
---------

The six macros take 1.52 mm2, against about 0.27 mm2 of standard cells at 3 classes with scan, so the macros decide the
outline. We count utilization as standard-cell area, taps included, over the core outside the macros and their 30 um
channels, because counting the macros would put the logic at about 15% density (DR-10). The flow sizes the core from the
synthesized cell area at the 45% target and an aspect ratio of 1.6, and widens it where a macro row with its channels
needs more room. At 3 classes the row of two banks and the queue-state macro sets the width. The scan flops are swapped
in before the outline is sized, because they are larger.

.. list-table:: Outline at 3 classes (floorplan of the routed run)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2037.3 x 1262.1 um (1.61:1, wide side horizontal)
   * - Core
     - 2027.2 x 1251.2 um, 5 um inside the die
   * - Logic band
     - y = 486 to 776 um, the full width
   * - Utilization at the start of placement
     - 45.4% (269,271 um2 of cells and taps over 0.626 mm2)

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - north, west
     - R0
     - 35.1, 805.6
   * - ``u_bank1``
     - north, centre
     - R0
     - 778.3, 805.6
   * - ``u_qstate``
     - north, east
     - MX
     - 1522.1, 824.6
   * - ``u_bank2``
     - south, west
     - MX
     - 35.1, 39.7
   * - ``u_bank3``
     - south, centre
     - MX
     - 778.3, 39.7
   * - ``u_stats``
     - south, east
     - R0
     - 1522.1, 38.0

The four banks form a block at the west and centre, so the chase logic sits between them. The queue-state and statistics
macros are near the release and the east edge. The OpenRAM macros block met1 to met4 and have pins on all four sides, so
each keeps a channel of at least 30 um on every side, the die edge included, and 60 um between neighbours. The channels
lose their rows next to the band and carry soft blockages elsewhere, so they take only taps and the buffers of the macro
pins next to them. A macro's met4 pins meet the routing grid only when its top edge sits 0.8 um above a multiple of 6.9 um,
and the flow snaps each row to that grid.

A read port whose data is used faces the band, and a port that only writes may face the die edge. Every macro is MX in
the north row and R0 in the south row, so port 1 faces the band: the chase's port on the banks and the read port of
``u_qstate`` and ``u_stats`` (DR-11). Port 0 of a bank only writes and faces the die edge. Two address bits of port 1
(``addr1[8:7]``) lie on the macro's far edge in any orientation that turns port 1 to the band, so each chase hop routes
them up a side channel (R3-4). Orientations stay R0, MX, MY or R180, because a turned macro puts its met4 pins
across the layer's direction.

The descriptor input and AXI4-Lite pins lie on the west edge within the band's height, the fabric and credit pins on the
east edge, and ``clk``, the resets, ``ctrl_phase`` and the test pins at the west end of the south edge, with ``clk`` at
the southwest corner. Signals route on met1 to met4. The grid has met1 rails, met4 straps over the logic and met5 straps
over the whole die, which meet the macros' met4 supply pins. The met5 straps end at the west and east edges, where the
chip's ring feeds them, and those ends are the IR-drop sources.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner. A ``clkbuf_16`` at the pin drives the trunk up the west channel to a corner
buffer at the top of the channel, on the middle of the band, which drives it east along the band to the centre of the
core. The corner buffer keeps each trunk net within the west channel or the band: drawn as one net from the pin to the
centre, the trunk was led by the global router through the channel along the die edge and a gap between the macros, at
1.6 times its length. At the centre the spine splits into a west and an east half, each half feeds a
branch buffer in each of its quarters, and each branch feeds four taps in an H, so that the 16 taps see the same wire
and load. The tree builder makes only the local trees below the taps. Each SRAM clock pin has a buffer at the band's
edge and one beside the pin, fed from a macro tap of its own on the nearest branch, and a pin on the die-edge side is
reached through the channel beside its macro. Clock nets route on met3 and met4 only.

The 96 age-monitor gates hang on a twin of their tap, placed among them and fed one level higher than the tap, from the
input of its branch buffer, because the gates and their leaf buffers add two levels below it. The control domain spans the
band, from the AXI port registers at the west edge to the configuration registers in the east. Its gate sits at the clock
pin beside the root buffer and drives a second trunk, with its own corner buffer, and a spine of the same shape without
the halves, since the gate takes their place and the two domains then have the same depth, and every control register and gate hangs on the nearest tap of that spine. Every clock gate is a
``sdlclkp_4``, since the smallest one takes 1.2 ns at ss to drive 13 registers. Sign-off holds every register clock pin
to 150 ps of slew at the typical corner, so a gate, or a twin, whose loads spread over more than about 60 um drives them
through ``clkbuf_8`` leaf buffers, one for each group of up to 12 loads on a 60 um grid. After the build the flow measures
each group of registers and balances it with ``clkbuf_4`` delay buffers of about 0.24 ns, and a control-domain gate whose
registers run late moves up a level of its spine's tree. The clock tree record gives the figures.

The insertion delay must stay within 3.5 ns and the skew within 0.6 ns at the slow corner, measured over every register
and macro clock pin of ``clk`` and ``clk_ctrl``.

Power
~~~~~

With each SRAM counted at 4 mW and the logic estimated at 30 mW, the block draws about 54 mW, or 30 mA at 1.8 V. The
static drop must stay within 2% of each rail, 36 mV. The met5 straps are fed only at their ends, so the worst point is
the middle of the die, about 1 mm from either edge.

Verification
------------

The interface document and a transaction-level reference model (``tb/voq_ref_model.sv``) come before the RTL. The
self-checking testbench (``tb/assabet_voq_tb.sv``) was written from them, not from the RTL. Its runs are listed in the
design review table beside the findings they cover. Two checks cover no finding. In ``test=arbitration``, class 0 last
picks some destination d before a core reset in mid-traffic, and after the reset a frame at or below d must leave ahead
of one above d when both get their credit in the same cycle, since the round robin starts at destination 0 again. In
``test=registers``, a write of byte 0 alone must leave bit 8 and the other bytes of ``TICK_DIV`` as they were.
``make mutant-cases`` keeps an RTL fault for each as a patch in ``tests/cases`` and shows that its run fails on the
patched RTL and passes on the RTL as it is. The sustained workload prints ``FIGURE cycles_per_enqueue`` and
``FIGURE cycles_per_release`` over a steady-state window, and every run prints the largest release latency that it saw. Two
Murphi models, described in the model document, checked the queue protocol and the queue-state pipeline before the pipeline's
RTL was written.

RTL freeze
----------

The RTL is frozen at commit d3a0dd3, the last commit that changed ``rtl/``. The routed run, the four-state reset
simulation and the mutant draw called for no further RTL change. The one finding against the RTL's behaviour, undefined
configuration at power-up while the core leaves reset first, is answered by a power-up order in the interface document.
From here on an RTL change needs a reason from a report, a review finding or a failing test. Two changes have had one
since: the scheduler's request register (DR-13), and the descriptor store's port use with three release contexts (DR-14,
DR-15, from the failing ``test=same_bank``).
