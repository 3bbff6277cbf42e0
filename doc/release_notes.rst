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
   * - technology set-up, version 1.0: cell list, site and tracks, fitted layer RC, run-time SRAM views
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

The figures below are those of the fourteenth sign-off run (``runs/signoff.rst``), made at commit d28453b and recorded
at commit 115a0bf, whose verdict was SIGNOFF PASS with 29 checks passed in both modes at every corner. Figures that rest
on the SRAMs use their typical view derated by 10% and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Fourteenth sign-off run
   * - core clock, setup and hold
     - 75 MHz at ss, 1.60 V, 100 C; hold at every corner
     - setup +0.053 ns at ss, hold +0.050 ns at ff, both modes, every corner
   * - cycles per enqueue and per release, sustained
     - at most 2.0 each
     - 2.000 and 1.997
   * - release latency from eligibility
     - at most 7 cycles
     - 6
   * - clock insertion delay and skew at ss
     - at most 3.5 ns and 0.6 ns
     - 3.481 ns and 0.540 ns (``check-clock``)
   * - static IR drop, SRAMs at 4 mW
     - at most 2% per rail
     - 0.115% on ``VPWR``, 0.122% on ``VGND`` at 73.3 mW
   * - starting utilization and outline
     - 45%, about 1.6:1
     - 45.4%, 2037.3 x 1262.1 um (1.61:1)
   * - net capacitance at global route against extraction
     - within 5% per layer; within 15% for 90% of nets over 100 um
     - every layer within 2.9%; 71.8% (ss) and 74.8% (ff) within 15%, missed
   * - DRC, LVS, antennas, slew, capacitance
     - clean
     - clean
   * - stage margins
     - each stage less its margin no more optimistic than sign-off
     - met, the clock tree stage closest by 0.028 ns (``check-margins``)

The project's own checks on that database: ``scan-shift``, ``xcheck``, ``check-clock`` and ``check-margins`` passed, and
``check-rc`` failed.

Pending
-------

``signoff/pending`` holds one row, the project's own ``check_rc``. The rows of ``test=same_bank`` (design review DR-15)
are gone: the RTL with the port-1 descriptor store passes the run, coverage and mutants. Its gate-level runs passed
(24 of 24) in a scratch sign-off run of a layout that did not sign off (``runs/signoff.rst``, scratch sign-off of the
west-end run); no recorded run covers them yet.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause
   * - ``check_rc``
     - every layer within 2.9% of extraction at ss and ff; 71.8% of the 6,061 nets over 100 um within 15% at ss and
       74.8% at ff, against 90% (fourteenth run)
     - The global route reads nets under 10 um of routed wire at 1.89 times their extraction and nets over 100 um at
       0.93 to 1.00 times, with a tenth of the long nets under 0.79 and a tenth over 1.09. A per-layer fit balances the
       two and leaves the long nets about 6% low, and one more factor on every layer brings at most 77.3% of them within
       15%. No per-layer fit passes both parts of the target on this block (``runs/rc_correlation.txt``). Of two more
       attempts, smaller global-route cells reached 68.5% and 70.9% against a control of 63.5% and 66.0%, and a fit
       on the long nets alone 86.1% and 87.9% with met1 15% over (``runs/rc_attempts.rst``).

Known weaknesses
----------------

- The thinnest margins of the recorded run (the fourteenth, on the earlier RTL) were setup at +0.053 ns, hold at
  +0.050 ns, the clock insertion delay at 3.481 ns against 3.5 ns, the worst slew at 0.7316 ns against 0.75 ns and the
  worst SRAM output load at 26.82 fF against 27.56 fF. The current RTL and flow have no sign-off figures yet.
- SRAM timing rests on the macros' typical view, derated by 10%. The half-cycle descriptor chase now reads on port 1,
  and two of its address bits lie on the macro's far edge, so each chase hop routes them up a side channel (R3-4).
- The design relies on a bank's port-0 write completing while port 1 reads the same word: a read past a closed frame's
  end reads the queue's tail slot in the cycle in which the next packet is written there. The read is discarded. The
  macro's Liberty view has no rule between the ports, and a reduced SPICE deck of the kit's cell, without mismatch or
  layout parasitics, wrote correctly at every corner tried (R3-3). Monte Carlo was not run.
- Two mutants survive, and a third change cannot be caught. The survivors change the reset of ``stat_ack``, which no
  port shows while ``ctrl_phase`` runs, as the interface requires, and set the release's ``rd_pick_valid`` during
  reset, whose readers are ignored while the core initializes. The chase term of ``list_read_done`` never decides
  anything, since ``splice_valid`` already blocks those cycles (R3-2).
- The pipeline model (``make model``) still describes the bank write buffer, the port-1 prefetch and the bank
  avoidance, so it no longer checks the pipeline that the RTL has (R3-6). The allocation register is covered by a PDR
  proof instead (``make prove-allocation``).
- The context proof's second claim was restated for the two-queue rate fix (DR-21): ``pick_enable`` never admits a pick
  while all three contexts are in use by queues other than that of the pick in its read stage. The main claim, a free
  context at every decision that needs one, is unchanged.
- Most free-list reads are thrown away, one per allocation in the review's runs, which costs power but no timing (R3-7).
- The locked size bar of 70,050 cells (1.5 times the planned 46,700) is twice the specification's 35,000 instances.
- The timing models carry no on-chip-variation derate, their setup and hold values do not depend on slew, and the
  AXI4-Lite ports have arcs to ``clk`` that the chip must give two cycles.
- The abstract obstructs nothing on met5 between the supply straps, where the block was signed off with nothing above it.

Not run
-------

- The release run itself: ``make signoff`` from a clean checkout of the release commit, ``signoff run --release``, and
  ``make handoff`` and ``make handoff-readback`` on its database.
- No sign-off run covers the current RTL (port-1 descriptor store, three contexts, DR-21) and flow (one detailed route,
  one ECO stage, the outline sized again to 2027.22 x 1188.64 um). A scratch run with the west-end blockage reached a
  whole ``signoff`` run, which failed setup (-0.119 ns) and slew (78 pins) and passed the other 26 checks
  (``runs/signoff.rst``); a fresh-clone run without the blockage was stopped in its detailed route.
- ``check-rc`` was last run on the global and detailed route databases of the recorded run.
- Power and IR drop were analysed at tt on the testbench's sustained workload only, with activity from a simulation
  without cell delays.
- The read-back of the hand-off views reads the abstract, the timing models and the netlists' ports. It does not read the
  GDS, the SPEF, the SDC views or the netlists' cells, and no chip-level timing, LVS or DRC with the block in place was
  run. The views were built from the fourteenth run's database, whose outline and RTL are not the current ones.
