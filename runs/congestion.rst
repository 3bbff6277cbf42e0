Global route congestion
=======================

The first runs through the clock tree overflowed at global route, and the cause was the placer, not the band's size.

First route
-----------

The run from the 45% floorplan, placed with a target density of 0.50 and routed with layer adjustments of 0.25, 0.35,
0.05 and 0.1 on met1 to met4, ended its 50 congestion iterations with overflow on every layer::

    met1            235035        174069           74.06%             4 /  1 / 3206
    met2            166056        132378           79.72%             1 /  4 / 4147
    met3            185051        116786           63.11%             5 /  1 / 1450
    met4            111889         51842           46.33%             1 /  3 / 527
    Total           698031        475075           68.06%            11 /  9 / 9330
    [INFO GRT-0018] Total wirelength: 4430020 um

Two thirds of the overflow (6,231) lay over the four banks, where met1 to met4 have no capacity. The nets there had
every pin in the band, so they were band nets that the router had pushed over the macros. The rest sat in the band
between x = 200 and 600 um, beside the write buffer of the descriptor store. Its twelve 32-bit entries feed four bank
write multiplexers and the chase and prefetch compares, and the placer had packed that logic as densely as the rest.

Diagnosis
---------

The placement log had no timing-driven or routability lines. With ``-skip_io``, ``global_placement`` ran neither phase,
so the ``-timing_driven -routability_driven`` flags did nothing, and the whole step took 25 s. Lower utilization alone
did not cure the hotspot. With the same placement command, floorplans at 37%, 40% and 42% still overflowed in the same
place at placement (2,005, 27,223 and 2,527, with 30 iterations and no tree).

Fix
---

The pins are placed in the floorplan, so global placement no longer needs ``-skip_io``. Without it the placer ran two
timing-driven and seven routability iterations, inflated the congested cells, and stopped at a weighted congestion of
1.25 to 1.27. The utilization stays at the planned 45%.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS after placement (ns)
     - Buffers from repair_design
     - Utilization after placement
     - Overflow at placement
     - Wire length (m)
   * - with ``-skip_io``
     - +0.439
     - 3,307
     - 56.2%
     - 9,543
     - 3.55
   * - without
     - +0.771
     - 693
     - 53.9%
     - 0
     - 3.12

The overflow and wire length at placement come from a global route of the placed database with the same layer
adjustments, before the clock tree. Placement now takes about 7 minutes in place of 25 s.
