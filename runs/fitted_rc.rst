Fitted RC and clock leaf buffers
================================

This run rebuilt the block from the floorplan of the signed-off run with technology set-up 1.1, whose layer capacitance
is fitted to that run's extraction, and with the clock tree's leaf buffers. Synthesis and the floorplan were not run
again, since neither uses the layer RC. The run reached the detailed router, which had not finished when this record
was written, so nothing in it is signed off.

Why the run was made
--------------------

The signed-off run missed three targets that its own layout set:

- ``check-rc`` read the global route's capacitance 6.8% to 25.9% below the extraction per layer, and the stages' slack
  was optimistic by the same measure (-1.932 ns at sign-off against +0.107 ns at global route's repair).
- Sign-off read 414 ps of clock-pin slew at tt on 703 pins, all behind clock gates and gate twins.
- The ECO stage's detailed route restarted the whole block.

Capacitance fit
---------------

The correlation script's fit, run again with the fitted values on the signed-off run's own global route and extraction,
gave every layer within 1.3% at ss and left 71.5% of nets over 100 um within 15% at ss and 73.8% at ff, against 90%.
The long nets whose estimate lies mostly on met1 read 14% low on their median and only half of them are within 15%;
those on met3 and met4 are within 15% for 91%. So the per-layer fit closes the average but not the spread of single
nets, which comes from where the detailed router puts a net against its guide, and a per-layer factor cannot follow it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Note
   * - global placement
     - -1.093
     - -32.8
     - 55.5%
     - the fitted wires are about a third heavier than before
   * - detailed placement
     - +0.554
     - 0
     - 57.4%
     - 
   * - clock tree
     - -0.111
     - -0.179
     - 59.6%
     - tree 3.448 ns insertion, 0.549 ns skew on the placement estimate
   * - global route
     - -1.145
     - -5.27
     - 61.7%
     - tree 5.351 ns, 1.817 ns on the global route's estimate; about 90 tracks of overflow left after the repair

At global route the block had 56,973 instances, taps and 2,279 antenna diodes included. The worst path runs from the
queue state's ``rd_word`` to the release's ``stat_data``, through an incrementer of about 40 NOR and inverter levels,
and its capture clock arrives 0.616 ns before its launch clock.

The clock tree met both of its targets on the placement estimate, but global route put 0.4 ns on every register and
up to 1.3 ns on the class-gate registers, whose gate now drives leaf buffers spread over 800 um. The targets are judged
on the extracted layout, which this run has not reached.

Clock-pin slew at tt, on the global route's estimate with the fitted RC, read at every register clock pin by the same
short OpenROAD session on both runs' global route databases (a diagnostic, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 150 ps
     - Worst (ps)
   * - signed-off run (sign-off on the extraction read 703 and 414)
     - 757 of 4,174
     - 368
   * - this run
     - 21 of 4,174
     - 151

The 21 pins left lie below the tree builder's clusters in the core (the worst is ``u_scheduler.pointer_mask[79]``), not
behind gates, so smaller clusters are the next step there.

Detailed route
--------------

Global route's repair now leaves its overflow beside the west edge's pins (see the routing record). The detailed router
ran at 9 threads beside other work, and its passes took 13 to 21 minutes each, with only about three threads busy on
average. Its counts::

    [INFO DRT-0199]   Number of violations = 62526.
    [INFO DRT-0199]   Number of violations = 51480.
    [INFO DRT-0199]   Number of violations = 48173.
    [INFO DRT-0199]   Number of violations = 21618.
    [INFO DRT-0199]   Number of violations = 12458.
    [INFO DRT-0199]   Number of violations = 8723.
    [INFO DRT-0199]   Number of violations = 7024.
    [INFO DRT-0199]   Number of violations = 6295.
    [INFO DRT-0199]   Number of violations = 5570.
    [INFO DRT-0199]   Number of violations = 5275.

The run stopped with its session during the eleventh pass, and no database of it was saved.

The signed-off run had 7,685 after its fifth pass and 0 after its seventeenth. Of the 7,024 markers after the seventh
pass, 3,835 were met1 shorts and 1,440 met1 spacing. Where they lie was not read, since the router writes its report only at the end.
