Continuous integration time
===========================

``.ci/run`` runs ``make ci``: the testbench, coverage and mutants through ``signoff``, synthesis, floorplan and global
placement with their checks and self-tests, and ``signoff --early`` on the placed database, every stage at 8 threads.

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - Result
     - Conditions
   * - f88728c
     - 7 min 54 s
     - passed (rc 0), with the design repair's lifted case analysis
     - fresh clone, empty ``HOME``, at lowered priority beside a 6-thread sign-off run
   * - 454816d
     - 9 min 28 s
     - passed (rc 0), with the west-end blockage in global placement
     - fresh clone, empty ``HOME``, at lowered priority beside a 6-thread ECO and sign-off run and an 8-thread flow run
   * - 852bf32
     - 10 min 33 s
     - passed (rc 0); bench 15 of 15, coverage and mutants passed (223 s for the mutants), floor plan check passed at
       1.70:1
     - fresh clone, empty ``HOME``, while the tail of two detailed routes ran on the same machine
   * - e9d8390
     - 10 min 14 s
     - passed (rc 0)
     - fresh clone, empty ``HOME``, at lowered priority beside an 8-thread flow run and a detailed route
   * - 3517ba0
     - 15 min 16 s
     - passed (rc 0); the function run ends SIGNOFF PARTIAL with bench, coverage and mutants open on their pending rows
     - fresh clone, empty ``HOME``, while an 8-thread detailed route ran on the same machine
   * - 7186deb
     - 11 min 34 s
     - passed
     - fresh clone, empty ``HOME``, machine otherwise idle
   * - 6a3b568
     - 10 min 20 s
     - passed (the log ends without an error; the exit status was not captured)
     - fresh clone, empty ``HOME``, while a clean checkout streamed its GDS
   * - 0fb46c6
     - 12 min 53 s
     - passed (rc 0), with ``mutant-cases`` and the antenna view self-test
     - fresh clone, empty ``HOME``, beside an 8-thread ``make signoff``
   * - ea07dd2
     - 14 min 41 s
     - passed (rc 0)
     - fresh clone, empty ``HOME``, beside an 8-thread clean-checkout ECO and detailed route

In the run at 3517ba0 the function run's bench, coverage and mutants took 42 s, 44 s and 79 s by their own report;
the other steps were not timed one by one.
