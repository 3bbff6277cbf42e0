Placement density
=================

The detailed router stalled on the committed flow's run at 2,689 markers after its eleventh pass, nearly all of them
met1 shorts and spacing in the band. The global route of that run had ended without overflow, so we counted the
placement instead, in bins of 20 um on the global route's database (cells by origin, taps and fill left out):

.. list-table::
   :header-rows: 1

   * - Database
     - Bins at 90% or more
     - Bins at 100% or more
   * - old routed run (router ended clean after 17 passes)
     - 66
     - 13
   * - committed flow's run (router stalled)
     - 113
     - 38

The fullest bins sat on the band's south edge above the statistics macro, at x = 1,040 to 1,660 um and y = 480 to
560 um, where the release logic meets the macro's read port. The placer's log shows why. In its routability phase the
placer inflates the cells of congested bins and raises its own target density to make room for them, here from
0.61 to 0.78::

    [INFO GPL-0079] New target density: 0.78176093
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Three placements were taken through the tree to a first global route (50 congestion iterations, no repair), each from
the same floorplan. The figures are the global route's estimate at ss in ``func``.

.. list-table::
   :header-rows: 1

   * - Placement
     - Bins at 90% or more after placement
     - Wire (m)
     - Overflow
     - Nets led 150 um or more beyond their pins
     - Setup (ns)
     - Clock tree (ns)
   * - committed (routability phase, target free)
     - 48
     - 3.321
     - 0
     - 164
     - -1.437
     - 4.416 / 0.855
   * - no routability phase
     - 2
     - 3.320
     - 45
     - 235
     - -2.764
     - 4.626 / 0.714
   * - one site of padding on every cell
     - 23
     - 3.321
     - 0
     - 144
     - -2.034
     - 5.084 / 1.811
   * - routability phase, target held to 0.75
     - 9
     - 3.217
     - 0
     - 157
     - -1.733
     - 4.795 / 1.526

Without its routability phase the placer spread the cells evenly, but the route then overflowed. Padding changed little.
With the target held to 0.75 the placement kept the routability phase and lost the packed bins, and the route came out
3% shorter. Its placement ended at +0.678 ns and its tree at +0.425 ns, against +0.554 and +0.049 ns before. The flow
now holds the target to 0.75 (``placement_max_density``).

The clock tree's figures on the first global route vary from placement to placement by up to 1 ns, because a few long
clock nets are led round a macro row. On the held placement the control trunk (``clock_control_corner``) went north
over the die edge's channel and the three class gates' nets went by the south edge, each about 520 to 600 um beyond
its pins. That is not fixed by this change.

The full global route stage of the held placement ended at -0.853 ns (total -13.8 ns) with 2,274 diodes, against
-4.779 ns (total -47.6 ns) on the committed flow's run before it.
