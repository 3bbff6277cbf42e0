Routing
=======

Global route runs on the clock tree's database with layer adjustments of 0.25, 0.35, 0.05 and 0.1 on met1 to met4,
inserts antenna diodes, repairs timing on its own wires, and checks the antennas again.

Antenna diodes and timing
-------------------------

The first global route repaired timing and then antennas. Timing repair ended at +0.037 ns, but the stage's report
read::

    global_route: worst slack -2.097 ns, total negative slack -7.672 ns, margin 0.15 ns

The worst paths ended in nets that antenna repair had rerouted. ``net12037`` runs 430 um from a ``buf_2`` to one flop
and took seven diodes beside the flop, and its wire capacitance came to 0.642 pF. ``net9787`` took eleven diodes and
0.581 pF. Diodes now go in first, timing repair sees them, and a second round of two iterations checks the nets that the
repair split or moved. The same tree then gave -0.558 ns in place of -2.097 ns, in a run that also held the clock nets to met3 and met4.

Layer adjustments
-----------------

The detailed router's first two iterations on the first routed attempt left tens of thousands of markers, nearly all on
met1::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0   7454      0   1227    969      5
    Short                0  32758      5   2950   1055     25
    [INFO DRT-0199]   Number of violations = 46523.

With 0.5 on met1 and 0.1 on met3 the global route overflowed instead::

    met1            156839        113371           72.28%             3 /  1 / 1149
    met2            166056        122335           73.67%             1 /  2 / 1488
    met3            183105        119363           65.19%             3 /  1 / 905
    met4            111889         49256           44.02%             1 /  1 / 399

So the adjustments stay at 0.25, 0.35, 0.05 and 0.1, and the detailed router is left to clear met1. The routed run
used these figures at global route::

    met1            235026        128839           54.82%             0 /  0 /  0
    met2            166056         90226           54.33%             0 /  0 /  0
    met3            185051         95716           51.72%             0 /  0 /  0
    met4            111889         32734           29.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3216248 um
    global_route: worst slack -0.401 ns, total negative slack -0.514 ns, margin 0.15 ns

Clock nets are held to met3 and met4 by ``set_routing_layers -clock``. The guides of the long clock nets still use
met1 and met2 near their pins.

Overflow after the repair
-------------------------

With the fitted layer RC the placement came out with more repair buffers, and the first global route needed 25 extra
iterations to end without overflow::

    met1            234607        134697           57.41%             0 /  0 /  0
    met2            166056         93592           56.36%             0 /  0 /  0
    met3            185051         98030           52.97%             0 /  0 /  0
    met4            111889         35100           31.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3333300 um

The timing repair then stopped twice on the incremental routes, first inside ``repair_design`` and then at
``global_route -end_incremental``::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental route's report put about 90 tracks of overflow in 83 gcells beside the west edge's pins, at x = 27 to
41 um. ``-allow_congestion`` on both incremental calls lets the repair finish, and the route says so::

    global route after the repair overflows: [WARNING GRT-0115] Global routing finished with congestion.

A second antenna repair after the timing repair then rerouted the overflow's nets for over 15 minutes on one thread
without an end, and was stopped. It is gone from the stage, and the ECO stage repairs the antennas left on the detailed
wires. ``set_allow_congestion`` alone had not helped, since each ``global_route`` call sets it again from its own flags.

ECO routes
----------

The ECO stage's detailed route on the signed-off block started over: it read every net's guides and track-assigned
them all, and reached 29,441 markers at 30% of its first pass::

    [INFO DRT-0157] Number of guides:     346692
    [INFO DRT-0184] Done with 170519 vertical wires in 6 frboxes and 110752 horizontal wires in 4 frboxes.

The database keeps the guides of every net after routing, and the router treats a net with guides as one to route,
even where its wires stand. A trial on the routed block destroyed the wires of 31 nets and cleared the guides of every
other net, and the route kept the rest::

    [INFO DRT-0157] Number of guides:     302
    [INFO DRT-0184] Done with 141 vertical wires in 6 frboxes and 97 horizontal wires in 4 frboxes.
    [INFO DRT-0199]   Number of violations = 0.

It took 232 s on 6 threads, most of it in pin access. The ECO stage now clears the guides of every net that keeps its
wire. With the whole repair, 2,000 to 3,800 nets lost their wires. On the guides of the incremental global route their route still had 3,806
markers after ten passes, probably because that route counts only the nets that it reroutes and so led them through
tracks that the kept wires fill. On the guides of a full global route it had 1,144 after ten passes and then stalled near 1,120, mostly met1 shorts
against the wires of untouched nets. Rerouting every net that a marker named as well took 772 nets and ended with more
markers (1,412 against 1,167), so the stage keeps the single route. Before that, destroying the wires ahead of
``global_route -end_incremental`` had left their tracks counted, and the false congestion sent 7,052 untouched nets to
be rerouted. The repair itself took setup from -1.928 to +0.049 ns, but on estimated parasitics for the changed nets,
which the tool flagged as missing (EST-0027), so that figure is probably optimistic. The ECO stage's route has not yet
been finished, and its hold round at ff has never run.
