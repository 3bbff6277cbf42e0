Assabet-VOQ interface
=====================

Assabet-VOQ takes packet descriptors from the ingress pipeline, links them into 32 x ``NUM_CLASSES`` virtual output queues, groups
them into frames and sends each frame as one burst on the fabric port. This document gives what is seen at the ports and
registers, fully enough to verify the block from outside. Everything below holds for ``NUM_CLASSES`` of 3, 4 and 5. The
block is built with 3 classes (96 queues).

Clocks and resets
-----------------

The block has one clock input. ``clk`` runs at 75 MHz (13.333 ns). The control clock ``clk_ctrl`` (37.5 MHz) is made inside
the block by a clock gate that passes every second ``clk`` edge, so both clocks come from one tree and are synchronous.

``ctrl_phase`` tells the block which ``clk`` edges are control edges. The chip's clock generator drives it high during the core
cycle that begins at each rising edge of its own 37.5 MHz clock, and low during the other cycle. The block registers it and
opens the gate for the following edge, so the rising edges of ``clk_ctrl`` fall exactly on the rising edges of the
generator's 37.5 MHz clock. The AXI4-Lite master outside is clocked by that clock, and both sides of the control port see the
same edges. ``ctrl_phase`` is never reset, so no reset can move the control phase.

Queue number is class x 32 + destination. Cycle counts below are core cycles unless said otherwise.

.. list-table:: Resets
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - core (``clk``)
     - 4 core cycles
     - queues, free list, frame timers and flags, credit counters, statistics, drop counters
   * - ``ctrl_rst_n``
     - control (``clk_ctrl``)
     - 8 core cycles (4 control cycles)
     - configuration registers, AXI4-Lite slave state

Both pins are asynchronous. Each goes to a two-stage synchronizer in its own domain, which asserts and releases the domain's
reset on a clock edge, and the domain's reset follows the synchronizer by one more register. The core enters reset at the
third ``clk`` edge after ``rst_n`` falls, and the control domain at the third ``clk_ctrl`` edge after ``ctrl_rst_n`` falls.
The port registers are cleared from the synchronizer's output, so the domain's readies and valids are low from the edge at
which it enters reset. Release takes the same three edges. The minimum low times give every register that the reset clears
at least two edges in reset. With ``test_mode`` high the synchronizers pass the pins straight through, so the tester
controls reset directly.

At power-up the configuration registers hold no defined value until the control domain has been in reset, and the core
reads them in every cycle. The timestamp prescaler, for example, reloads from ``TICK_DIV``, and one load of an undefined
value can delay the first tick by up to 65,536 cycles. So at power-up ``rst_n`` must stay low until ``ctrl_rst_n`` has
been low for its minimum time. A later reset of either domain alone needs nothing of the other.

Ports
-----

Every input is registered next to the edge where it enters, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``ctrl_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle that begins at each rising edge of the 37.5 MHz control clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``enq_desc``
     - in
     - 32
     - ``clk``
     - packet descriptor
   * - ``fab_valid``, ``fab_ready``
     - out, in
     - 1, 1
     - ``clk``
     - fabric handshake
   * - ``fab_last``
     - out
     - 1
     - ``clk``
     - last descriptor of a frame
   * - ``fab_data``
     - out
     - 32
     - ``clk``
     - descriptor, same format as ``enq_desc``
   * - ``crd_valid``
     - in
     - 1
     - ``clk``
     - returns one credit
   * - ``crd_dest``
     - in
     - 5
     - ``clk``
     - destination of the returned credit
   * - ``s_axi_*``
     - both
     -
     - ``clk_ctrl``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chains

Descriptor format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - buffer handle and length (carried, never interpreted)
   * - 24:20
     - destination
   * - 27:25
     - class
   * - 31:28
     - reserved, must be zero

``fab_data`` carries the descriptor as it was accepted. The destination and class fields are rebuilt from the queue number,
and the reserved bits are zero.

Descriptor input
----------------

A transfer happens at each rising ``clk`` edge where ``enq_valid`` and ``enq_ready`` are both high. ``enq_desc`` must be
stable while ``enq_valid`` is high and ``enq_ready`` low. Once initialized, the block raises ``enq_ready`` in every second
cycle (the enqueue slot of each cell time) and never for any other reason, so it accepts one descriptor in every cell time
of two core cycles. A source that holds ``enq_valid`` high waits at most one cycle.

Each accepted descriptor is checked in this order, and the first rule that applies decides its fate.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - class >= ``NUM_CLASSES``, or a reserved bit set
     - dropped, ``DROP_INVALID`` + 1
   * - the destination holds ``DEST_RESERVE`` or more waiting descriptors and no shared descriptor is left, or no
       descriptor is free
     - dropped, ``DROP_SHARE`` + 1
   * - the descriptor would close a 32nd closed frame on its queue
     - dropped, ``DROP_CLOSED`` + 1
   * - otherwise
     - linked into its queue's open frame

A waiting descriptor is one that has been accepted and not yet read out of its bank for sending, which happens one to three
cycles before its transfer while ``fab_ready`` is high. While ``fab_ready`` is low, up to three descriptors already read out
wait in the fabric stage. The pool has 2,048 descriptors, of which one per queue is always held as that queue's tail slot,
so 2,048 - 32 x ``NUM_CLASSES`` can wait (1,920 at 4 classes). Each destination has ``DEST_RESERVE`` descriptors of the pool
to itself, and the rest is shared. A descriptor for destination d is taken from its reserve while d has fewer than
``DEST_RESERVE`` waiting, and from the shared part otherwise. The shared part left is the free count less the unused reserve
of every destination. So a destination that gets no credit can fill its reserve and the shared part, but never another
destination's reserve, and ``enq_ready`` never drops because descriptors have run out.

Frames
------

Each queue has one open frame. A linked descriptor joins it and the open frame's fill rises by one. When fill reaches the
class's ``FRAME_SIZE``, the frame closes. The descriptor that closes it is marked as the last of its frame, and the queue's
closed-frame count rises by one. A queue holds at most 31 closed frames.

The first descriptor of an open frame starts the frame's age. The block keeps a 12-bit timestamp that advances once every
``TICK_DIV`` + 1 core cycles. A new ``TICK_DIV`` applies from the next tick. If it is lower than the cycles left to the next
tick, the period in progress restarts at once with the new value. When (timestamp - arrival) mod 4096 exceeds the class's
``AGE_LIMIT``, the open frame is aged: it stays open, so later descriptors still join it, but it may now be sent. A queue is
ready to send while it has a closed frame or an aged open frame.

Fabric port and scheduling
--------------------------

A queue may be picked while it is ready and its destination has a credit. Among those, the lowest class number wins, and
within a class the 32 destinations take turns in round robin, starting after the destination picked last in that class.
After a core reset each class starts at destination 0. One pick is made per cell time.

A picked closed frame is sent from its first descriptor to the one marked last. A picked aged open frame is sent from its
first descriptor to the newest one linked before the pick, and the queue's next descriptor starts a new open frame. The frame
leaves as one burst: ``fab_valid`` stays high from the first descriptor to the last, and ``fab_last`` marks the last. The
block holds ``fab_data`` and ``fab_last`` while ``fab_valid`` is high and ``fab_ready`` low. Frames of one queue leave in the
order they were formed, and the descriptors of a frame in the order they were accepted. Frames of different queues may follow
one another with no idle cycle.

Credit
~~~~~~

One credit is one frame buffer at a destination. A destination has credit while its ``OUTSTANDING`` count is below its
``CREDIT_LIMIT``. Each pick adds one to ``OUTSTANDING``. While ``fab_ready`` is low, picks, and the frames counted in
``OUTSTANDING`` and ``STATS``, can be up to six frames ahead of the fabric port. Each cycle with ``crd_valid`` high returns
one credit to ``crd_dest`` and subtracts one. A pick and a return on one destination in one cycle cancel. A return while
``OUTSTANDING`` is zero is ignored and counted in ``CREDIT_ERROR``. ``crd_valid`` is ignored while the core is in reset and
until ``STATUS.CORE_READY`` is set.

Release latency
~~~~~~~~~~~~~~~

A frame becomes eligible in the cycle in which its request is registered with a credit, the release is free to start it, and
``fab_ready`` is high. From then to its first descriptor on the fabric port takes at most 7 core cycles. In port terms a frame
is eligible from the latest of these cycles:

.. list-table::
   :header-rows: 1

   * - Condition
     - Eligible from
   * - frame closed by its last descriptor, accepted in cycle h
     - h + 6
   * - its destination's credit returned by ``crd_valid`` in cycle k
     - k + 3
   * - another frame sent before it, whose last descriptor is transferred in cycle L
     - L - 2
   * - an earlier frame of the same queue, whose first descriptor is transferred in cycle F
     - F
   * - ``fab_ready``
     - held high from then until the frame's first descriptor

A frame that waits behind another burst is not yet eligible. The offsets hold the internal pipeline fixed: the close takes
six cycles to reach the registered request, and a credit return three. For an aged frame the moment of aging is internal
(it depends on the timestamp tick), so the testbench measures the latency of frames closed full.

Control registers
-----------------

The AXI4-Lite slave runs on ``clk_ctrl``. It accepts one write (address and data together) and one read at a time. Byte
strobes are honoured on writes. A write is accepted at a control edge and changes its register at the next control edge,
the write's control edge.

Every ready of the slave is low while the control domain is in reset, and from the first control edge after the core
enters reset until ``STATUS.CORE_READY`` is set. The readies change only on control edges. Initialization ends 514 core
cycles after the core leaves reset, when ``enq_ready`` first rises. ``CORE_READY`` is set two core cycles earlier, so the
readies can rise one core cycle before ``enq_ready``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5651, [15:8] version 0x01, [7:0] ``NUM_CLASSES``
     -
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``CORE_READY``, [27:16] ``FREE_COUNT``, descriptors neither waiting nor held as a tail slot
       (2,048 - 32 x ``NUM_CLASSES`` when idle)
     -
   * - 0x008
     - ``TICK_DIV``
     - RW
     - [15:0] timestamp period less one, in core cycles
     - 74 (1 us)
   * - 0x00C
     - ``DEST_RESERVE``
     - RW
     - [4:0] descriptors reserved for each destination
     - 16
   * - 0x010
     - ``DROP_INVALID``
     - RO
     - [15:0] invalid descriptors dropped, wrapping
     - 0
   * - 0x014
     - ``DROP_CLOSED``
     - RO
     - [15:0] descriptors dropped at the 31-frame limit, wrapping
     - 0
   * - 0x018
     - ``DROP_SHARE``
     - RO
     - [15:0] descriptors dropped for want of a shared descriptor, wrapping
     - 0
   * - 0x01C
     - ``CREDIT_ERROR``
     - RO
     - [15:0] credit returns with nothing outstanding, wrapping
     - 0
   * - 0x100 + 4c
     - ``CLASS_CFG[c]``
     - RW
     - [11:0] ``AGE_LIMIT`` in ticks, [20:16] ``FRAME_SIZE`` (0 acts as 1)
     - 1000, 8
   * - 0x200 + 4d
     - ``CREDIT[d]``
     - RW, RO
     - [5:0] ``CREDIT_LIMIT`` (RW), [13:8] ``OUTSTANDING`` (RO)
     - 8, 0
   * - 0x800 + 4q
     - ``STATS[q]``
     - RO
     - [15:0] frames released full, [31:16] frames released aged, both wrapping
     - 0

``CLASS_CFG`` exists for c below ``NUM_CLASSES`` and ``STATS`` for q below 32 x ``NUM_CLASSES``. Unused bits read as zero.
An access to any other address, and a write to a read-only register, gets SLVERR; the read returns zero and the write has
no effect. The drop counters, ``CREDIT_ERROR``, ``OUTSTANDING`` and ``STATS`` are cleared by the core reset. The RW
registers are set to their reset values by the control reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - enqueue and release on one queue in one cell time
     - both take effect. A descriptor linked before the release reads the queue belongs to the picked aged frame, and one
       linked after starts the next frame. A descriptor that closes a frame while an earlier frame of the queue is being
       sent adds a closed frame, which is sent after it.
   * - credit return and pick on one destination in one cycle
     - they cancel, ``OUTSTANDING`` is unchanged
   * - credit return with ``OUTSTANDING`` zero
     - ignored, ``CREDIT_ERROR`` + 1, also when a pick on that destination takes a credit in the same cycle
   * - stamp of a new frame in the cycle of the release's decision for its queue
     - the new frame counts as waiting for its age limit
   * - AXI write to ``AGE_LIMIT`` while frames of the class wait
     - every waiting frame of the class is compared with the new limit from the second core cycle after the write's
       control edge. A frame already aged stays aged.
   * - AXI write to ``DEST_RESERVE`` during traffic
     - the reserve in use steps by one per cell time toward the new value, so a change of n takes effect within 2n
       core cycles. A raised reserve takes only descriptors that are free.
   * - AXI write to ``FRAME_SIZE`` during traffic
     - a descriptor transferred before the write's control edge uses the old ``FRAME_SIZE``, and one transferred at that
       edge or later uses the new one. An open frame whose fill already reaches the new size closes with its next
       descriptor. A frame is never split, and its last mark always agrees with the closed count.
   * - AXI write to ``CREDIT_LIMIT`` while frames are outstanding
     - takes effect for the next pick. Lowering it below ``OUTSTANDING`` stops picks for the destination until enough
       credits return.
   * - AXI read and write of one register in one cycle
     - the read returns the value before the write
   * - statistics read during the update of that queue's word
     - the read returns the count either just before or just after that release, never another value. The order is free.
   * - frame aging while the queue's previous frame ends
     - the frame stays ready and is sent. Setting the ready flag wins over the release clearing it.

Reset outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone, during traffic
     - From the first core edge in reset, ``enq_ready`` and ``fab_valid`` are low and a burst in progress ends without
       ``fab_last``. Every waiting descriptor is lost. After release the core initializes with ``enq_ready`` low for the
       time given under Control registers, then accepts descriptors. Every destination starts with full credit, so the
       destinations must discard the frames they hold and finish every credit return before ``rst_n`` is released. The
       control registers keep their values, and the AXI readies are low as given under Control registers. A write
       accepted before they fall completes normally, and a statistics read in progress ends as the statistics row below
       gives.
   * - ``ctrl_rst_n`` alone, during traffic
     - The configuration registers return to their reset values, and traffic goes on with those values from the next core
       cycle. A transfer in progress on the control port is lost, so the AXI master must be reset with the control domain.
       The core's queues, counters and statistics are kept.
   * - both together
     - both of the above
   * - either reset in any cycle of a statistics read
     - the read completes with SLVERR, unless its response was already valid at the edge at which the core entered reset
       (including one that became valid at that edge), when it completes with OKAY and the count fetched before the
       reset. The read is lost if the control domain was reset. The core ends its part of the read when it sees the
       request drop.
   * - first access after a reset
     - an enqueue in the first cycle that ``enq_ready`` is high, and an AXI access in the first control cycle that the
       readies are high, are accepted and handled normally.

Test mode
---------

``test_mode`` high makes the reset synchronizers transparent, and ``scan_en`` high opens every clock gate and shifts the eight
scan chains (``scan_in[i]`` to ``scan_out[i]``) on ``clk`` at up to 25 MHz. Both must be low in functional operation.
