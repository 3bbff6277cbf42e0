Clock trunk and the global route's detours
==========================================

The fitted-RC run's tree met both of its targets on the placement estimate (3.448 ns insertion, 0.549 ns skew at ss)
and missed them by far on the global route's estimate (5.351 ns, 1.817 ns). This record finds where the global route
added the delay and gives the trials that followed, all from that run's placed database. Each trial ran the clock tree
stage and then one global route without repair (a scratch session with the stage's layer adjustments, not part of the
flow), and read the tree at ss on that route's estimate. Nothing in this record is signed off.

Diagnosis
---------

Clock nets were read on the clock tree stage's database (placement estimate) and on the global route stage's, each
with its driver's slew at ss. Three nets changed; every other clock net moved by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Slew at placement (ns)
     - Slew at global route (ns)
   * - ``clock_control_root``, the control domain's trunk
     - 4 branch buffers
     - 0.875 (0.583 pF)
     - 1.452 (0.980 pF)
   * - ``clock_u_axi_ctrl_g_class_2_u_class_gate_u_icg``
     - 7 leaf buffers
     - 0.358
     - 1.446
   * - ``clock_root``, the clock domain's trunk
     - 2 half buffers
     - 0.594 (0.392 pF)
     - 0.975 (0.650 pF)

The global route's own lengths::

    [INFO GRT-0237] Net clock_root global route wire length: 2691.00um
    [INFO GRT-0237] Net clock_control_root global route wire length: 4381.50um
            Layer met3 : 1980.30um
            Layer met4 : 1904.40um

Both trunks are single nets from the root buffers at the southwest pin to buffers in the middle of the band. Their
guides leave the west channel at once and run east in the channel between the south macro row and the die edge
(y = 5 to 39 um), then north through the gaps between the macros (x = 752 and 1483 um). The class gate's net goes up
the west edge past ``u_bank0`` and back down the gap at x = 1462 um. Every one of these is a detour around a macro row,
where the band between the rows was full on met3.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree, placement (ns)
     - Tree, global route (ns)
     - Setup at global route (ns)
     - Decision
   * - fitted-RC run (one net from each root buffer to its spine)
     - 3.448, 0.549
     - 5.351, 1.817
     - -1.145 after repair
     - replaced
   * - A: corner buffer at the top of the west channel on both trunks, the control spine with halves
     - 4.154, 0.991
     - 5.623, 2.048
     - -1.366
     - control registers 0.54 ns late: one level too many
   * - A, with met1 and met3 at 0.6 in the die-edge channels of the macro rows
     - 
     - 4.797, 1.214
     -
     - the detours moved elsewhere
   * - B: corner buffers, the control spine without halves
     - 3.714, 0.589
     - 4.416, 0.855
     - -1.437
     - **taken**
   * - B, with the die-edge channels at 0.6
     -
     - 4.416, 0.973
     - -1.510
     - worse
   * - B, with ``-critical_nets_percentage 5``
     -
     - 4.329, 0.847
     - -1.409
     - no real change
   * - C: no halves on either spine, the control gate driving its corner buffer
     - 4.130, 1.171
     - 4.658, 1.498
     - -1.439
     - worse
   * - D: halves on both spines, the control gate driving its corner buffer
     - 4.406, 1.244
     - 5.512, 1.641
     - -1.528
     - worse

In trial B each trunk now routes as a two-pin net up the west channel (``clock_root`` and ``clock_control_root``,
690 um each, as drawn). The spine nets in the band still detour: ``clock_control_corner``, which runs straight along
the middle of the band to four branch buffers over 1,755 um, took 4,064 um of guides through the south die-edge channel
and a gap, and its slew rose from 0.667 to 1.262 ns. So the band's congestion, not the trunk's shape, now sets the
tree's delay at global route: the whole tree reads about 0.5 ns later there than on the placement estimate (median
register 3.81 ns).

A trial that routed the clock nets alone first, with the others marked special, and then the rest incrementally,
stopped at once::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin

since the nets held back are unknown to the incremental router. Neither the die-edge channels nor the critical-net
setting can keep a clock net from a detour, and the global router has no setting that routes clock nets first.

What stands
-----------

The flow's tree is trial B (``flow/cts.tcl``). Its targets are judged on the extracted layout by ``check-clock``; on
the global route's estimate it misses insertion by about 0.9 ns and skew by about 0.25 ns, and the band's congestion
is the cause left.

In the whole global route stage the antenna repair then rerouted the clock nets that it gave diodes or jumpers, and
the tree read 7.191 ns and 2.988 ns at the stage's end. The clock nets now sit the antenna repair out, and the stage
ends with the tree of its first route, 4.416 ns and 0.855 ns (the routing record gives the runs).

Trunk wire rule
---------------

A wider wire with wider spacing reserves more of a global route cell for each trunk net, so the router sees its way
along the band as full sooner for other nets and leaves the trunk straight. We gave every clock net whose pins span
300 um or more (width plus height) twice the width and spacing of met3 and met4, 0.6 um each (``create_ndr``,
``assign_ndr``; 29 nets: the root, corners, halves, branches, taps and the class gates' nets). The trial read the
placement-change run's clock tree database (``4_cts.odb`` of that run) through the stage's first global route, with
the stage's layer adjustments, in a scratch session at 3 threads, and timed the tree at ss on that route's estimate
without derates.

.. list-table::
   :header-rows: 1

   * - First global route
     - Insertion (ns)
     - Skew (ns)
     - Clock nets led over 150 um beyond their pins
     - All nets so led
     - Wire (m)
     - Setup (ns)
   * - no rule
     - 4.566
     - 1.454
     - 6 (both corners, the west half, the three class gates)
     - 157
     - 3.217
     - -1.733
   * - rule on nets spanning 300 um
     - 3.833
     - 0.657
     - 2 (both corners, 163 and 165 um)
     - 177
     - 3.251
     - -1.866

The latest clock pins are now the class-gated configuration registers of the control domain (3.833 ns), and 1,249
pins read over 3.5 ns on this estimate. The clock tree stage assigns the rule (``flow/cts.tcl``, trunk wires). Whether
the detailed route keeps the gain is judged on the new flow's first runs (``routing.rst``).

The rule taken out again
------------------------

The rule did not survive the routed database. The antenna repair on the detailed wires stopped with a heap underflow
(GRT-0183) while the rule was on, so the detailed route stage took it off the nets once their wires were laid. The ECO's
route of its changed nets then stopped on markers that it could not clear, every one of them on a net that had carried
the rule, and its second attempt ended in the router's own exception (port-1 store, first run, ``routing.rst``):

.. code-block:: text

   route attempt 2 (10 passes) left 29 markers on 6 nets; 252 nets near them lose their wires and are routed again
   violation type: Metal Spacing   srcs: net:clock_east_net   bbox = (1322.43, 632.38) - (1322.80, 632.59) on Layer met3
   markers by net: clock_east_net 12, clock_branch_1_net 7, clock_control_corner_net 7, three others 1 each
   Error: eco.tcl, 37 vector<bool>::_M_fill_insert

What the rule was for is now done otherwise. Its gain on the global route's estimate came from the global router
leading the trunk nets less far round the band's crowded spots, and a trunk net that the global route still leads more
than 100 um beyond its pins takes its pins' box on the clock layers as guides. The wider wire itself is worth little: a
1,000 um trunk net at the clock layers' 0.116 ohm/um and about 0.25 pF has an Elmore delay of about 15 ps, and half of
that with the double width. The clock tree stage therefore no longer assigns the rule.
