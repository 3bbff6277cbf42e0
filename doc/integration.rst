Integration notes
=================

Assabet-VOQ is a hard block of 2037.34 x 1199.52 um in sky130hd, with six OpenRAM macros inside. It takes packet
descriptors on its west edge and the AXI4-Lite control port beside them, sends frames and takes credit returns on its east
edge, and has its clock, resets, control phase and test pins at the west end of its south edge. Signals inside route on
met1 to met4. Its supply straps run east to west on met5 over the whole block and are fed by the chip's ring at both
ends. This document is for the engineer who places the block in the chip. The ports and registers themselves are
specified in the interface document.

The die size, pin positions and supply straps below are those of the current floorplan. The timing, IR drop and view
figures come from the nineteenth sign-off run (``runs/signoff.rst``, nineteenth run), ``make signoff`` of commit
7df41ef with technology set-up 1.2, unless another run is named. The ``signoff`` command gave SIGNOFF PASS on it; the project's ``check-rc``
missed its long-net part, so the block is not signed off under the specification's rule (README). The views were built
from that run's database by ``make handoff`` at acf1a43, whose flow differs from 7df41ef in a comment only. Figures that rest on the SRAMs use their typical view
and are estimates.

Views
-----

``make handoff`` writes the views from the final database (``RUN``, ``build/flow``) and the sign-off run's extraction
(``SIGNOFF_OUT``) into ``VIEWS`` (``build/views`` by default). It first checks that the database and the GDS are the
files that the sign-off run judged, by their SHA-256 sums in its report. ``manifest.txt`` in the folder lists each view
with the command that made it. For the recorded run, ``SIGNOFF_OUT`` is the default, ``build/signoff/assabet_voq``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Notes
   * - ``assabet_voq.gds``
     - layout
     - streamed from the final DEF with the kit's ``sky130A.map`` layer map, cells and SRAMs merged
   * - ``assabet_voq.lef``
     - abstract
     - signal pins with antenna areas, met5 supply pins, obstructions on li1 to met4
   * - ``assabet_voq_ss.lib``, ``assabet_voq_ff.lib``
     - timing models
     - functional mode, one OpenROAD session per corner, with the sign-off extraction
   * - ``assabet_voq.v``
     - netlist
     - taps and fillers left out
   * - ``assabet_voq_power.v``
     - netlist with supply pins
     - the same cells with ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` connected, for the chip's LVS
   * - ``assabet_voq_ss_100C_1v60.spef``, ``assabet_voq_tt_025C_1v80.spef``, ``assabet_voq_ff_n40C_1v95.spef``
     - parasitics
     - the sign-off run's own extraction at each of its corners
   * - ``assabet_voq_func_ss.sdc``, ``assabet_voq_func_ff.sdc``, ``assabet_voq_shift_ss.sdc``, ``assabet_voq_shift_ff.sdc``
     - constraints
     - the committed SDC of each mode as read on the final layout, with the clock arrivals resolved

The committed SDC counts every port budget from the mean clock arrival at the block's registers. It does this with a
reference pin, a register clock pin that the sign-off command's SDC procedures pick near the mean, and those procedures
are not part of the project. The SDC views name no such pin. Each port delay there has that register's clock arrival at
the corner added (inputs) or taken off (outputs), early for ``-min`` and late for ``-max``, and the file's header gives
the figures. For ``clk_ctrl`` the arrival counts from the output of the control clock gate, where the SDC defines that
clock. The views need neither those procedures nor any file outside the project. On the recorded database and the
sign-off extraction, each port's worst setup and hold slack with each of the four views equalled its slack with the
committed SDC to within 0.1 ps, the rounding of the views' four decimals. That comparison was made once, on the views of
the fourteenth sign-off run when they were written; it was not repeated on the views handed off, and no make target
repeats it.

.. list-table:: Clock arrivals folded into the SDC views of the nineteenth run (early and late, ns)
   :header-rows: 1

   * - View
     - ``clk``
     - ``clk_ctrl``, after the gate
   * - ``func``, ss
     - 3.0935, 3.4191
     - 2.5198, 2.7851
   * - ``func``, ff
     - 1.1367, 1.2563
     - 0.9009, 0.9957
   * - ``shift``, ss
     - 3.0710, 3.3943
     -
   * - ``shift``, ff
     - 1.1240, 1.2424
     -

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are met3 rectangles of 0.80 x 0.30 um, and those
on the south edge are met2 rectangles of 0.14 x 0.48 um. Positions are from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - west
     - met3
     - ``enq_valid``, ``enq_ready``, ``enq_desc[31:0]``, and every ``s_axi_*`` port (140 pins)
     - y = 513.06 to 712.98
   * - east
     - met3
     - ``fab_valid``, ``fab_ready``, ``fab_last``, ``fab_data[31:0]``, ``crd_valid``, ``crd_dest[4:0]`` (41 pins)
     - y = 572.90 to 627.30
   * - south, west end
     - met2
     - ``clk`` at x = 6.21, the southwest corner
     - 
   * - south, west end
     - met2
     - ``scan_in[7:0]`` (x = 9.89 to 16.33), ``ctrl_phase`` (23.69), ``test_mode`` (24.61), ``scan_out[7:0]`` (25.53 to
       31.97), ``scan_en`` (32.89), ``rst_n`` (33.81), ``ctrl_rst_n`` (34.73)
     - x = 9.89 to 34.73

The west and east pins lie within the height of the logic band between the two macro rows. The clock pin is 6.2 um from
the southwest corner, where the plan puts the chip's clock generator, and the block's clock trunk starts at a buffer
beside it.

Each signal pin in the abstract carries the gate and diffusion areas of the cells on its net inside the block, taken from
the technology set-up's copy of the cell LEF, in which a diode has diffusion and no gate. In the nineteenth run's
abstract most inputs have 0.126 um2 of gate (one ``buf_2``) and ``clk`` has the most, 1.259 um2. No input net has a
diode inside the block. Every output has the 0.446 um2 of diffusion of its output buffer, and the unread inputs have
none.
The abstract that OpenROAD writes has none, so the chip's antenna check would otherwise not see the gates behind the
pins. The chip's router repairs the antennas of its own wires to the pins.

Clocks and control phase
------------------------

The block has one clock pin. ``clk`` runs at 75 MHz (13.333 ns) in functional operation and at up to 25 MHz (40 ns) in
scan shift. The control clock (37.5 MHz) is made inside by a clock gate that passes every second ``clk`` edge. The chip's
clock generator chooses which edges with ``ctrl_phase``: it drives ``ctrl_phase`` high in the core cycle that begins at
each rising edge of its own 37.5 MHz clock, and low in the other cycle. The block registers ``ctrl_phase`` on ``clk``,
and its gate passes the edge after the one that registered the high level. So the block's control registers rise on the
same edges as the generator's 37.5 MHz clock, which also clocks the AXI master outside.

.. list-table:: ``ctrl_phase`` against the generator's edges
   :header-rows: 1

   * - ``clk`` rising edge
     - Generator's 37.5 MHz clock
     - ``ctrl_phase`` driven by the generator
     - Inside the block
   * - E0
     - rises
     - high after E0, within its budget
     -
   * - E1
     - falls
     - low after E1
     - the phase register takes the high level, the gate opens in the low half of the cycle
   * - E2
     - rises
     - high after E2
     - ``clk_ctrl`` rises, with the generator's edge; the phase register takes the low level
   * - E3
     - falls
     - low after E3
     - the gate holds ``clk_ctrl`` low

``ctrl_phase`` is an ordinary ``clk`` input with 40% of the ``clk`` period outside the block: it must settle within
5.333 ns after the ``clk`` edge at the block's registers, and it may change right after that edge. No reset clears the
phase register, so no reset can move the control phase, and both clocks must run whenever either domain is in reset.
Were ``ctrl_phase`` high in the other cycle, the control registers would rise half a control period away from the AXI
master, and static timing of the block alone cannot see that.

The block's insertion delay, from the ``clk`` pin to its registers and SRAM clock pins, is 3.389 ns at the latest and its
skew 0.524 ns at ss (``check-clock``), and 1.278 ns and 0.269 ns at ff. The timing models give it as their clock tree
paths: 2.793 to 3.317 ns at ss and 0.983 to 1.251 ns at ff. The chip's tree must balance its registers at the block's
ports to the block's registers, since every budget below counts from them.

Port budgets
------------

Each interface has a budget outside the block, counted from the mean clock arrival at the block's registers, and the
block uses the rest. Every port is registered next to its edge. The budgets assume the drivers and loads that the
constraints set: every input is driven by ``sky130_fd_sc_hd__buf_2``, ``clk`` by ``sky130_fd_sc_hd__clkbuf_8``, and
every output carries 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block, in
     - Outside the block, out
   * - Descriptor input
     - ``enq_*``
     - ``clk``
     - 5.3 ns
     - 5.3 ns (``enq_ready``)
   * - Fabric port
     - ``fab_*``
     - ``clk``
     - 6.7 ns (``fab_ready``)
     - 6.7 ns
   * - Credit return
     - ``crd_*``
     - ``clk``
     - 7.3 ns
     -
   * - Control
     - ``s_axi_*``
     - ``clk_ctrl`` (26.666 ns)
     - 10.666 ns
     - 10.666 ns
   * - Control phase
     - ``ctrl_phase``
     - ``clk``
     - 5.333 ns
     -
   * - Scan, functional mode
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 5.333 ns
     - 5.333 ns
   * - Scan, shift mode
     - every port
     - ``clk`` (40 ns)
     - 16 ns
     - 16 ns
   * - Resets
     - ``rst_n``, ``ctrl_rst_n``
     - asynchronous
     - at most 3 ns from the pin to the first synchronizer stage, inside the block
     -

Every minimum delay outside the block is 0. An input may change right after the clock edge at the block's registers,
and a chip register that captures an output may need no hold time beyond that edge.

With the timing models in the chip, the AXI4-Lite ports have arcs to the ``clk`` pin, because a model cannot carry a
clock made inside the block. The chip gives their paths the two ``clk`` cycles of a control cycle (``set_multicycle_path
-setup 2`` and ``-hold 1``), which holds because the generator aligns ``ctrl_phase`` with its own 37.5 MHz edges.

Read-back of the models
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads the views back in a fresh OpenROAD session at each corner, as the chip would see them. It
loads the technology LEF, the kit's cell LEF and the block's abstract, then the kit's Liberty and the block's timing model
at that corner. It checks that the abstract, the model, the netlist and the netlist with supply pins have the same ports
with the same directions, and that the supply pins are ``VPWR`` and ``VGND`` on met5 only. It then places the block in a
generated chip netlist with a port for each of its pins, and times every port against the budgets that it reads from the
committed functional SDC, with the SDC's drivers, loads, uncertainty and derates, an ideal ``clk`` and the multicycle
paths above. It does not read the GDS, the SPEF, the SDC views or the cells of the netlists.
``make handoff-readback-selftest`` lengthens the clock-to-output of ``fab_valid`` by 6 ns in a copy of the ss model, and
the read-back must fail on it.

.. list-table:: Read-back on the views of the nineteenth sign-off run: worst slack per interface (ns)
   :header-rows: 1

   * - Interface
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - Descriptor input (``enq_desc``, ``enq_valid``, ``enq_ready``)
     - 5.704
     - 1.386
     - 7.151
     - 0.500
   * - Fabric port
     - 3.250 (``fab_ready``)
     - 0.907
     - 5.383
     - 0.285
   * - Credit return
     - 3.526 (``crd_dest[3]``)
     - 1.917
     - 5.026
     - 0.643
   * - Control (AXI4-Lite)
     - 11.608 (``s_axi_awvalid``)
     - 1.171 (``s_axi_bvalid``)
     - 14.286 (``s_axi_awvalid``)
     - 0.370 (``s_axi_bvalid``)
   * - Control phase
     - 5.799
     - 1.909
     - 7.095
     - 0.650
   * - Scan
     - 3.321 (``scan_out[7]``)
     - 1.122
     - 6.139
     - 0.392

Every port passes at both corners. The write data bits above bit 20, ``s_axi_wstrb[3]``, bit 0 of both AXI responses and
``scan_en`` and ``test_mode`` have no arc, since nothing reads the first, the second is always low and the SDC holds the
last two constant, and the resets are left out because they have no budget.

The models carry no on-chip-variation derate in their arcs, and their setup and hold values do not depend on slew. The
read-back applies the SDC's 5% derates to the clock-to-output arcs only. So it reads the inputs' setup up to about 0.9 ns more
optimistic than the layout does, and the outputs' setup within 0.01 ns of it.

.. list-table:: Read-back against the layout, ss, functional mode, on the fourteenth run's views (ns)
   :header-rows: 1

   * - Port
     - Layout setup
     - Read-back setup
     - Layout hold
     - Read-back hold
   * - ``enq_valid``
     - 5.649
     - 6.456
     - 0.793
     - 1.297
   * - ``crd_valid``
     - 2.189
     - 3.066
     - 1.869
     - 2.452
   * - ``fab_valid``
     - 4.719
     - 4.711
     - 1.296
     - 1.519
   * - ``enq_ready``
     - 6.007
     - 5.999
     - 1.227
     - 1.449

The layout columns were read in OpenROAD with the committed SDC on that run's final database and its sign-off
extraction, as sign-off reads them, one port at a time; this comparison was not repeated on the views handed off.
The chip should apply its own derates to the models as well.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both are active low and asynchronous, and each
reaches only the first stage of a two-flop synchronizer in its own domain, which asserts and releases the domain's reset
on a clock edge. ``clk`` and ``ctrl_phase`` must run during every reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - The domain enters and leaves reset
   * - ``rst_n``
     - 4 core cycles
     - at the third ``clk`` edge after the pin falls or rises
   * - ``ctrl_rst_n``
     - 8 core cycles (4 control cycles)
     - at the third ``clk_ctrl`` edge after the pin falls or rises

At power-up the configuration registers hold no defined value until the control domain has been reset, and the core reads
them in every cycle. So ``rst_n`` must stay low until ``ctrl_rst_n`` has been low for its minimum time. The chip's reset
controller pulls both low, holds ``ctrl_rst_n`` low for at least 8 core cycles with the clocks running, and releases
``rst_n`` no earlier than that. Later, either reset may be used alone.

.. list-table:: What each reset does at the ports
   :header-rows: 1

   * - Case
     - At the ports
   * - ``rst_n`` alone
     - From the first core edge in reset, ``enq_ready`` and ``fab_valid`` are low and a burst in progress ends without
       ``fab_last``. Every waiting descriptor is lost, and ``crd_valid`` is ignored. After release the core initializes
       with ``enq_ready`` low. Every destination starts again with full credit, so the destinations must discard the
       frames that they hold and finish their credit returns before ``rst_n`` is released. The control registers keep
       their values. The interface document gives the length of the initialization and what the AXI port answers
       meanwhile.
   * - ``ctrl_rst_n`` alone
     - The configuration registers return to their reset values and traffic goes on with them from the next core cycle.
       A transfer in progress on the AXI port is lost, so the AXI master must be reset with the control domain. Queues,
       counters and statistics are kept.
   * - both
     - both of the above
   * - ``test_mode`` high
     - the synchronizers pass the pins straight through, so the tester controls reset directly

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, at the core supply. Inside, met1 rails feed the cells, met4 straps
run over the logic, and met5 straps run over the whole die and meet the SRAMs' met4 supply rings. The met5 straps are the
abstract's supply pins, and the chip's ring must feed every strap at both of its ends, on the west and the east edge.

.. list-table:: met5 supply straps
   :header-rows: 1

   * - Net
     - Straps
     - Width, pitch (um)
     - Centres (um)
     - Extent
   * - ``VPWR``
     - 43
     - 3.2, 27.2
     - y = 32.64 + 27.2 k, k = 0 to 42 (32.64 to 1175.04)
     - x = 0 to 2037.34
   * - ``VGND``
     - 44
     - 3.2, 27.2
     - y = 19.04 + 27.2 k, k = 0 to 43 (19.04 to 1188.64)
     - x = 0 to 2037.34

The sign-off run's static IR drop analysis fed each net at both ends of its straps (86 points for ``VPWR``, 88 for ``VGND``) (``[power]`` in the sign-off
configuration), at the power of the testbench's sustained workload at tt (70.1 mW, or about 39 mA at 1.8 V). It counted
each SRAM at 4 mW on top of its typical view's own power, as the specification asks, which put 46.5 mW in the six macros.

.. list-table:: Static IR drop, nineteenth sign-off run
   :header-rows: 1

   * - Net
     - Worst drop
     - Where (um)
     - Limit
   * - ``VPWR``
     - 0.116%, 2.1 mV
     - ``u_bank1`` (1119.87, 951.73)
     - 2%
   * - ``VGND``
     - 0.124%, 2.23 mV
     - ``u_bank1`` (1119.87, 951.73)
     - 2%

The drop from the chip's pads to the strap ends adds to these figures, and the specification's 2% covers both levels
together, so the chip's share is the 2% less what the block takes.

Blockages
---------

The abstract obstructs li1 to met4 over the whole die, so no chip wire may cross the block below met5. On met5 it has
only the supply straps as pins, with gaps of about 10.4 um between neighbouring straps. It obstructs nothing else on met5,
but the block was signed off with nothing above it, so chip signals there would need their coupling to the straps and
the block's met4 checked by the chip. Chip wires reach the pins from outside the die, on met3 at the west and east edges
and on met2 at the south edge.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high in test: the reset synchronizers pass the pins through
   * - ``scan_en``
     - high in shift: every clock gate opens and every flop shifts on ``clk``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain i runs from ``scan_in[i]`` to ``scan_out[i]``

The block has 8 chains of 470 to 471 flops, stitched by placement. Shift runs at up to 25 MHz with ``test_mode`` and
``scan_en`` high and 40% of the 40 ns period outside the block on every port. ``scan-shift`` passed a pattern through every
chain of the recorded run's final netlist in exactly its length. Both test inputs must be low in functional operation,
where the functional SDC holds them at 0.

SRAM timing
-----------

The SRAMs sit inside the block, and no port reaches one without a register between, so the port timing above does not
depend on them. Their timing inside rests on the macros' only view, typical at 1.8 V and 25 C, which sign-off derates by
10% on the macro instances. Every figure that involves them is an estimate.

.. list-table:: Typical view of the macros
   :header-rows: 1

   * - Figure
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (banks)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (queue state, statistics)
   * - read data after the falling clock edge, 1.7 to 27.6 fF
     - 0.383 to 0.529 ns
     - 0.339 to 0.484 ns
   * - setup and hold of address, data, mask and selects
     - 0.103 ns, -0.056 ns
     - 0.103 ns, -0.056 ns
   * - minimum period, minimum pulse width
     - 1.956 ns, 0.978 ns
     - 1.791 ns, 0.896 ns

The descriptor chase from one bank's read data to the next bank's address has half a cycle. At ss in functional mode, a
session with the flow's constraints on the eighteenth run's database and sign-off's ss extraction read +0.762 ns on it
from bank 2 to its own address and +0.469 ns from bank 2 to bank 0, with the typical view derated by 10%. That session
was not repeated on the nineteenth run's database, whose worst setup path (+0.233 ns at sign-off) starts at bank 2's
read data and ends at a release output register. The plan
designs these paths for read data at 1.8 times the typical figure. Were the read data at ss that late, about 0.4 ns
later than sign-off took it at the banks' load, the chase from bank 2 to bank 0 would keep less than 0.1 ns. This is
the block's main timing risk that no view shows.
