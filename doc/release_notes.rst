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

``signoff/pending`` held one row at the fourteenth run, the project's own ``check_rc``. Since then the testbench has
gained ``test=same_bank`` (design review DR-15), which failed on the RTL of that run. The descriptor store now reads the
chase on each bank's port 1, and the RTL passes the run, coverage and mutants. Its gate-level row stays in the list
until a netlist of the new RTL is simulated.

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Cause
   * - ``check_rc``
     - every layer within 2.9% of extraction at ss and ff; 71.8% of the 6,061 nets over 100 um within 15% at ss and
       74.8% at ff, against 90%
     - The global route reads nets under 10 um of routed wire at 1.89 times their extraction and nets over 100 um at
       0.93 to 1.00 times, with a tenth of the long nets under 0.79 and a tenth over 1.09. A per-layer fit balances the
       two and leaves the long nets about 6% low, and one more factor on every layer brings at most 77.3% of them within
       15%. No per-layer fit passes both parts of the target on this block (``runs/rc_correlation.txt``). Of two more
       attempts, smaller global-route cells reached 68.5% and 70.9% against a control of 63.5% and 66.0%, and a fit
       on the long nets alone 86.1% and 87.9% with met1 15% over (``runs/rc_attempts.rst``).
   * - ``assabet_voq:gatesim:*/test=same_bank,seed=12``
     - not measured on the new RTL
     - The run failed on the netlists of the RTL with the write buffer (``fab_valid`` low for three cycles inside a
       burst). It passes on the RTL since the descriptor store change, and no netlist of that RTL has been simulated.

Known weaknesses
----------------

- The thinnest margins of the recorded run are setup at +0.053 ns, hold at +0.050 ns, the clock insertion delay at
  3.481 ns against 3.5 ns, the worst slew at 0.7316 ns against 0.75 ns and the worst SRAM output load at 26.82 fF against
  27.56 fF.
- SRAM timing rests on the macros' typical view, derated by 10%. The half-cycle descriptor chase read +0.077 ns at ss.
  Were the SRAM read data as late at ss as the plan's allowance of 1.8 times typical, it would miss by about 0.3 ns.
- The chase now reads on the banks' port 1, which faces the die edge in the recorded floorplan. The banks must turn
  (MX north, R0 south) before the next layout, and the chase hop with the port-1 address pins is not yet measured
  (burst study).
- Two mutants survive. One changes the reset of ``stat_ack``, which no port shows while ``ctrl_phase`` runs, as the
  interface requires. The other sets the release's ``rd_pick_valid`` during reset, and its readers (the holds and
  ``pick_enable``) are ignored while the core initializes.
- The locked size bar of 70,050 cells (1.5 times the planned 46,700) is twice the specification's 35,000 instances.
- The seventh ECO round put three ``clkdlybuf4s15_1`` delay cells on credit clock nets, which the set-up's clock cell
  list does not allow. The list is not read by any flow script.
- The recorded database was not made by one ``make`` run: its later ECO rounds ran in scratch run directories and their
  databases were copied into ``build/flow`` (README).
- The timing models carry no on-chip-variation derate, their setup and hold values do not depend on slew, and the
  AXI4-Lite ports have arcs to ``clk`` that the chip must give two cycles. The read-back reads the inputs' setup up to
  about 0.9 ns more optimistic than the timing of the layout.
- The abstract obstructs nothing on met5 between the supply straps, where the block was signed off with nothing above it.

Not run
-------

- The release run itself: ``make signoff`` from a clean checkout of the release commit, ``signoff run --release``, and
  ``make handoff`` and ``make handoff-readback`` on its database.
- Since the fourteenth run, the scheduler's RTL changed (commit 2a89182), the flow was cut to one detailed route and one
  ECO stage (commit 5eb65fb), and the set-up's number became 1.0 with unchanged content. No sign-off run covers that
  state yet. The first run of the new flow from synthesis stopped in its antenna repair after the detailed route
  (``runs/routing.rst``, new flow).
- ``check-rc`` was last run on the global and detailed route databases of the recorded run, which the ECO rounds do not
  change.
- Power and IR drop were analysed at tt on the testbench's sustained workload only, with activity from a simulation
  without cell delays.
- The read-back of the hand-off views reads the abstract, the timing models and the netlists' ports. It does not read the
  GDS, the SPEF, the SDC views or the netlists' cells, and no chip-level timing, LVS or DRC with the block in place was
  run.
