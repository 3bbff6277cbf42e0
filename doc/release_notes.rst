Release notes, version 1.0 (draft)
==================================

The release run for version 1.0 has not been made yet, so this draft gives the figures of the last recorded run and will
be updated with the release run's own.

Version 1.0 is the first release of Assabet-VOQ, the frame-based virtual output queue manager of the fabric ingress chip,
and of the flow that builds it: one flat sky130hd block at 75 MHz with six OpenRAM macros, built with Yosys and OpenROAD
by the project's own Tcl flow. The block is built with 3 classes (96 queues).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module a file, and the wrappers of the SRAMs, clock gates and reset synchronizers
     - ``rtl/``
   * - reference model, self-checking testbench and the SRAM models
     - ``tb/``
   * - constraints of the functional and the scan shift mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and the hand-off views
     - ``flow/``, ``Makefile``
   * - technology set-up, version 1.2: cell list, site and tracks, fitted layer RC, run-time SRAM views and cell LEF
     - ``flow/tech/generate.tcl``, described in the technology document
   * - stage margins
     - ``flow/settings.tcl``, derived in the technology document
   * - sign-off configuration, limits and pending list
     - ``signoff/``
   * - own checks and the read-back of the hand-off views
     - ``scripts/``, ``flow/checks.mk``
   * - documents: plan, interface, design review, models, integration notes, technology set-up
     - ``doc/``
   * - run table, run records and the correlation report
     - ``runs/``

``make handoff`` builds the views for chip integration from a signed-off database: GDS, abstract LEF, timing models at ss
and ff, the netlist and its copy with supply pins, the SPEF of every sign-off corner, and the constraints of both modes
at ss and ff. ``make handoff-readback`` reads them back. The integration notes describe each view.

Figures of the last recorded run
--------------------------------

The recorded run is the nineteenth (``runs/signoff.rst``): ``make signoff`` of commit 7df41ef, with technology set-up
1.2. The ``signoff`` command gave SIGNOFF PASS (29 checks passed); the project's own checks passed but ``check-rc``, whose long-net part stands in ``signoff/pending``, so the block is not signed off under
the specification's rule. The hand-off views were built from this run's database and read back. Figures that rest on
the SRAMs use their typical view derated by 10% and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Nineteenth run (7df41ef)
   * - core clock, setup and hold
     - 75 MHz at ss, 1.60 V, 100 C; hold at every corner
     - setup +0.233 ns at ss, hold +0.061 ns at ff and +0.131 ns at tt, both modes, every corner
   * - cycles per enqueue and per release, sustained
     - at most 2.0 each
     - 2.000 and 2.000; 2.000 cycles per frame at frame size 1 for one queue, two queues of one class and two queues
       of different classes in turn
   * - release latency from eligibility
     - at most 7 cycles
     - 6
   * - clock insertion delay and skew at ss
     - at most 3.5 ns and 0.6 ns
     - 3.389 ns and 0.524 ns (``check-clock``); clock pin slew 135.0 ps at tt
   * - static IR drop, SRAMs at 4 mW
     - at most 2% per rail
     - 0.116% on ``VPWR``, 0.124% on ``VGND`` at 70.1 mW
   * - starting utilization and outline
     - 45%, about 1.6:1
     - 46.2%, 2037.34 x 1199.52 um (1.70:1)
   * - net capacitance at global route against extraction
     - within 5% per layer; within 15% for 90% of nets over 100 um
     - every layer within 0.7%, met; 70.4% (ss) and 71.5% (ff) within 15%, missed
   * - DRC, LVS, antennas, slew, capacitance
     - clean
     - clean; worst slew 0.625 ns, worst capacitance 21.27 fF against 27.56 fF
   * - stage margins
     - each stage less its margin no more optimistic than sign-off
     - met, the global route stage closest by 0.230 ns (``check-margins``)

The project's own checks on that database: ``scan-shift``, ``xcheck``, ``check-clock``, ``check-margins`` and
``check-antenna-views`` passed, and ``check-rc`` failed on its long-net part.

Pending
-------

``signoff/pending`` holds one row, the project's own ``check_rc``.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause
   * - ``check_rc``
     - every layer within 0.7% of its extraction; 70.4% of the 4,646 nets over 100 um within 15% at ss and 71.5% at ff,
       against 90% (the route of the nineteenth run)
     - The global route reads nets under 10 um of routed wire at 1.82 times their extraction and nets over 100 um at
       0.92 to 0.94 times. The per-layer fit brings each layer's average to one, which its many short nets dominate, so
       it lowers the long nets (median 0.931, those mostly on met1 0.85); one factor on every layer would bring at most
       76.2% of them within 15%. No per-layer fit passes both parts of the target on this block
       (``runs/rc_correlation.txt``). Of two more attempts on the fourteenth run, smaller global-route cells reached
       68.5% and 70.9% against a control of 63.5% and 66.0%, and a fit on the long nets alone 86.1% and 87.9% with
       met1 15% over (``runs/rc_attempts.rst``).

Known weaknesses
----------------

- The thinnest margins of the nineteenth run: hold at +0.061 ns at ff (a shift path), the clock pin slew at 135.0 ps
  against 150 ps at tt and the clock skew at 0.524 ns against 0.6 ns.
- The antenna check sees each SRAM only through its LEF copy, 0.06 um2 of gate on each input and no metal inside, so
  the part of a net inside a macro is not judged. On the nineteenth run every net stays under the side area rule with
  every limit lowered by 10%.
- The ECO's route can stop on a router fault (DRT-0206, a net that the route left in pieces), after which the router's
  copy of the design no longer matches the database. The flow routes the named nets again, finishes the route in a new
  session and routes again there the clock nets that the ECO moved onto met1 (``flow/eco_finish.tcl``). The cause
  inside the router was not traced.
- SRAM timing rests on the macros' typical view, derated by 10%. The half-cycle descriptor chase reads on port 1, and
  two of its address bits lie on the macro's far edge, so each chase hop routes them up a side channel (R3-4). Port 0
  faces away from the band, and each of its inputs driven by logic passes two fixed buffers on the way (218 inputs).
- The design relies on a bank's port-0 write completing while port 1 reads the same word: a read past a closed frame's
  end reads the queue's tail slot in the cycle in which the next packet is written there. The read is discarded. The
  macro's Liberty view has no rule between the ports, and a reduced SPICE deck of the kit's cell, without mismatch or
  layout parasitics, wrote correctly at every corner tried (R3-3). Monte Carlo was not run.
- The age monitor keeps two bits per queue beyond the requirements' two flags (a closed-frame count up to three and an
  aged-frame flag in place of ``ready``), 2,048 bits at 4 classes against 1,792 (DR-22).
- One mutant of the current draw survives (29 of 30 caught in the nineteenth run), and a change outside the draw cannot
  be caught. The survivor changes the reset of ``stat_ack``, which no port shows while ``ctrl_phase`` runs, as the
  interface requires. An earlier draw also left one that sets the release's ``rd_pick_valid`` during reset, whose
  readers are ignored while the core initializes. The chase term of ``list_read_done`` never decides
  anything, since ``splice_valid`` already blocks those cycles (R3-2).
- The pipeline model (``make model``) still describes the bank write buffer, the port-1 prefetch and the bank
  avoidance (R3-6), and neither Murphi model reaches two holds on one queue, so the three-frame count is covered by
  the testbench alone. The allocation register is covered by a PDR proof (``make prove-allocation``).
- The testbench's reference model keeps one earlier ``CREDIT_LIMIT`` per destination and predicts closed-limit drops
  from its own pending list, so some traffic that the committed runs avoid would be reported as a fault of the design.
- The context proof's second claim holds for the contexts of other queues (DR-21): ``pick_enable`` never admits a pick
  while all three contexts are in use by queues other than that of the pick in its read stage.
- Most free-list reads are thrown away, one per allocation in the review's runs, which costs power but no timing (R3-7).
- The locked size bar of 70,050 cells (1.5 times the planned 46,700) is twice the specification's 35,000 instances.
- The timing models carry no on-chip-variation derate, their setup and hold values do not depend on slew, and the
  AXI4-Lite ports have arcs to ``clk`` that the chip must give two cycles.
- The abstract obstructs nothing on met5 between the supply straps, where the block was signed off with nothing above it.

Not run
-------

- The release run itself: ``make signoff`` from a clean checkout of the release commit and ``signoff run --release``.
- Power and IR drop were analysed at tt on the testbench's sustained workload only, with activity from a simulation
  without cell delays.
- The read-back of the hand-off views reads the abstract, the timing models and the netlists' ports. It does not read the
  GDS, the SPEF, the SDC views or the netlists' cells, and no chip-level timing, LVS or DRC with the block in place was
  run.
