Scheduler request loop
======================

The worst setup path of the fourteenth sign-off run runs from the scheduler's request vector back into itself, at
+0.053 ns at ss. From that run's ``runs/worst_paths.txt`` (commit 115a0bf):

.. code-block:: text

   Startpoint: u_scheduler.request[1]$_SDFF_PP0_
   Endpoint: u_scheduler.request[89]$_SDFF_PP0_
        4   20.3683    0.1061    0.7161    4.0631 v u_scheduler.request[1]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_2)
        2   13.9828    0.1398    0.1579    4.4716 ^ _32072_/Y (sky130_fd_sc_hd__nor2_8)
   ...
        1  104.3876    0.1987    0.3564   12.1255 ^ place13265/X (sky130_fd_sc_hd__buf_12)
        1  130.0185    0.2200    0.3573   12.4829 ^ place13264/X (sky130_fd_sc_hd__buf_16)
        1  235.2100    0.3314    0.3311   13.1526 ^ wire20917/X (sky130_fd_sc_hd__buf_16)
        1  124.2797    0.2065    0.7238   13.8765 ^ wire20940/X (sky130_fd_sc_hd__buf_16)
        3  214.5319    0.3270    0.3765   14.6527 ^ long_net_repeater21022/X (sky130_fd_sc_hd__buf_16)
                                           0.0527   slack (MET)

Cause
-----

Each request bit's next value depended on the pick of the same cycle. The picked queue was cleared (``~picked``), and
the credit compare counted the credit that the pick took (the ``taken ?`` term of ``credit_ok``). The path therefore ran
through the class OR, the class select, the grant and the destination decode, then about 1 mm west to the credit
counters beside the credit-limit registers, and back to the request flops, with about 25 gate levels and 3 ns of
repeaters.

Fix
---

``pick_enable`` is gated by the cell-time slot, which toggles every cycle, so a pick never follows a pick. A request
registered at a pick's edge is read only in the next cycle, which has no pick, and the request of the cycle after that
is computed with no pick on either design. The picked queue is held by the release from the cycle after the pick. We
therefore dropped both terms, so the request register now loads ``queue_ready & (outstanding < limit) & ~held``. The
credit is still taken at the pick's edge, and the pick order does not change.

The one register whose value changes is ``pick_queue`` in the cycle right after a valid pick, when ``pick_valid`` is
low. In that cycle the slot is high, so the queue-state read and the statistics read take the enqueue's and the AXI
queue, and the release's first hold takes ``rd_pick_queue``. The value then moves on through ``rd_pick_queue`` and
``mod_pick_queue`` with ``rd_pick_valid`` and ``mod_pick_valid`` low, and every other compare on these three
registers is qualified by its stage's valid. A hold queue reaches the scheduler only through its hold valid.

The one exception is a core reset that starts in the cycle after a pick. The slot is then low, and the queue state reads
the macro at that queue number. The core is initializing, though, and every stage that could use the word or the queue
number (``read_pick``, ``pick_now``, the enqueue's modify stage and the chase) stays low for the three cycles that they
live. The statistics macro is not read, because ``pick_valid`` is low.

Proofs
------

``make prove-scheduler`` runs two SymbiYosys proofs in ``tests/formal``, by k-induction on ``smtbmc yices``:

* ``scheduler_equivalence.sby`` joins the previous scheduler (``scheduler_before.v``) and the new one with shared
  inputs, assuming only that ``pick_enable`` is never high in two consecutive cycles and that the hold queues agree
  while their hold is valid. It proves that ``pick_valid``, ``sts_outstanding`` and ``sts_credit_error`` are equal,
  ``pick_queue`` is equal whenever ``pick_valid`` is high, and ``pick_queue`` differs at most in the cycle after a
  valid pick. It passes at 3, 4 and 5 classes (depth 8, under a minute each).
* ``scheduler_pick_slots.sby`` runs on the scheduler and the queue core together, with the SRAMs as black boxes and
  every other input free. It proves that ``pick_enable`` is never high in two consecutive cycles, that ``pick_valid``
  is high only with the slot low, that the cycle after a valid pick has the slot high unless a core reset began in
  between, and that the three cycles after a core reset cycle are initializing with every pick stage low. It passes
  at 3 classes (depth 6, in a few seconds).

``make prove-scheduler-selftest`` shows that both proofs can fail. Without the assumption on ``pick_enable``, the
equivalence fails at step 4 on the outstanding credit, the picked queue and the round-robin pointers. With the release's
``pick_enable`` no longer gated by the slot, the slot proof fails its induction on the first assertion. Its base case
cannot reach the end of initialization at that depth, so SymbiYosys reports the proof as undecided, and the target
counts that as a failure.

The argument for ``pick_queue`` in an invalid cycle rests on these properties and on reading the queue state and the
release. No proof compares the whole core with the old and new schedulers, because the SRAM contents would have to be
shared between the two copies.

Function sign-off (``signoff run --only lock,design,bench,coverage,mutants``) passed: 14 of 14 bench items, coverage,
and mutants with 27 of 30 caught over all modules and 20 of 20 in control logic. Two of the three survivors survived
before the change. The third is new, because the draw now lands on the new credit compare: bit 2 of destination 24's
credit limit stuck at 0 in ``outstanding < limit``. The reset limit of 8 has that bit clear, so the mutant shows only
when destination 24 runs up to a limit with bit 2 set, and no run catches it. It needs a better test.

Results
-------

Both netlists come from ``make synth`` at 3 classes, and the synthesis figures are the ones that the floorplan stage
reports at ss with ideal clocks and no buffering. The path figures are from ``report_checks`` on the two netlists with
the flow's libraries and SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 35,558
     - 34,980
   * - Synthesis worst slack (ns)
     - -1.333
     - -0.989
   * - Synthesis total negative slack (ns)
     - -82.661
     - -76.734
   * - Worst path into the request vector
     - ``slot`` through ``take`` and the grant, 19 cells
     - ``slot`` through the release's hold compare, 18 cells
   * - Request vector to request vector
     - 34 cells, +2.964 ns
     - no path
   * - Request vector to credit counters
     - 37 cells, +2.903 ns
     - 37 cells, +2.034 ns

The loop is gone, but the path from the request vector through the grant to the credit counters is still there and
still crosses to the west end, and at synthesis it lost 0.87 ns to a different mapping of the same logic. The effect on
placed and routed timing is not yet measured.
