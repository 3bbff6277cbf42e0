Routing
=======

Global route runs on the clock tree's database with layer adjustments of 0.25, 0.35, 0.05 and 0.1 on met1 to met4,
inserts antenna diodes, and repairs timing on its own wires.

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

Repair legalized into the channels
----------------------------------

On the tree with corner buffers (``clock_trunk.rst``) the stage's repair took setup from -2.328 to -0.118 ns on the
incremental route's estimate, and the stage's report after ``global_route -end_incremental`` then read::

    max displacement          196.8 u
    global_route clock tree: insertion 8.294 ns, skew 4.092 ns over 4174 sinks, macros 4.245 to 5.839 ns
    global_route: worst slack -9.259 ns, total negative slack -63.835 ns, margin 0.15 ns

A full global route of that database, in a scratch session, was no better (361 tracks of overflow, 3.64 m of wire
against 3.32 m before the repair, worst slack -18.708 ns). The worst path ended in a ``nand2_1`` driving 0.45 pF
into one load 80 um away. Legalization after the repair had moved logic from the crowded west end of the band into
the corner of the west channel below it (x = 5 to 27 um, y = 437 to 452 um), beside ``u_bank2``, where the global
route has no tracks; a ``nand2_1`` there reached its load with 3.6 mm of guides around the macro row. The channels
held 255 cells after placement and 961 after this stage.

The stage now legalizes the repair with each macro and its channel held as a hard placement blockage
(``legalize_outside_channels``). Cells that stood in a channel before the repair with the same master keep their
place; a first version held every old cell and failed the placement check, since the repair had resized some of them
over a tap, and another had held its new buffers on the channel between a macro and the band, which has no rows. The
ECO stage legalizes the same way.

With the channels held the placement was legal (239 um of largest move, now inside the band), but the stage's report
still read::

    global_route clock tree: insertion 7.191 ns, skew 2.989 ns over 4174 sinks, macros 4.254 to 5.852 ns
    global_route: worst slack -3.118 ns, total negative slack -50.606 ns, margin 0.15 ns

A full global route of the same database gave 418 tracks of overflow, 3.65 m of wire, a tree of 7.313 ns and 2.490 ns
and -2.454 ns of setup, so a fresh route does not help. Holding the clock tree's buffers and gates through the
repair's legalization, and running the incremental routes with no congestion iterations, each gave the same tree
(7.191 ns) and -10.061 ns. A run of the stage without any timing repair gave the same tree too, so the antenna repair
was the cause: it put diodes and jumpers on the long clock nets and rerouted 3,160 nets through the band's overflow,
and the clock nets among them went around the macro rows. With the clock nets made special for the antenna repair
alone, the tree kept its first route (4.416 ns, 0.855 ns), but setup read -22.547 ns: legalizing for the diodes had
moved a ``nor2_1`` 73 um into the corner of the west channel, where its net took 5.3 mm of guides.

So the antenna repair now runs with the clock nets special and every placed cell fixed, and its diodes take free
sites, in the channels too (with the channels blocked, 66 diodes of macro pins found none). It inserted 2,109 diodes
in five rounds, against 2,364. The timing repair after it legalizes with the channels blocked and the clock tree held.
The stage then read::

    global_route clock tree: insertion 4.416 ns, skew 0.855 ns over 4174 sinks, macros 3.624 to 3.892 ns
    global_route: worst slack -4.779 ns, total negative slack -47.622 ns, margin 0.15 ns, worst less margin -4.929 ns

The repair had reached 0.000 ns on the incremental route's estimate. The worst paths after
``global_route -end_incremental`` start at two age-monitor stamp registers whose nets the incremental route led 900 um
beyond their pins (0.38 pF on a ``sdfxtp_1``). The first global route already had 214 nets whose guides spread more
than 150 um beyond their pins, and this stage's last route 229: the band is full enough that the router detours
wherever it meets overflow. This database went to the detailed router, and the ECO stage repairs the paths on the
extracted wires.

Detailed route of this stage's database
---------------------------------------

The detailed router ran on 14 threads alone on the machine. Its counts after each pass, by the router's iteration number, against the fitted-RC run's
(``fitted_rc.rst``), which ran on 9 threads beside other work::

    iteration    0      1      2      3      4     5     6     7     8     9    10
    this run 61424  50302  47567  20405  10017  6864  5389  4321  3869  3496  2689
    fitted   62526  51480  48173  21618  12458  8723  7024  6295  5570  5275

The route had not finished when this record was written. The tenth pass (iteration 9) took 14 minutes and 29 minutes of CPU time on
14 threads, so only about two threads had work: the markers sit in a few crowded places, and of its 3,496 markers
2,699 were met1 shorts and spacing. Of the 10,017 markers after iteration 4, 8,242 were on met1 (5,373 shorts, 2,869 spacing).

A trial, not part of the flow, took the nets whose guides spread more than 300 um beyond their pins off the signed-off
routed block (31 nets, the worst 1,440 um beyond, among them ``net11455`` with its 651.7 fF), gave each a guide of its
pins' box, 10 um wider, on every signal layer, and routed them alone with the other nets' wires kept. The box guides
led them through full tracks: 2,264 markers after the first pass and 1,308 after the fifth, so the trial was stopped and
such a step did not join the ECO stage.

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

Detailed route after the placement change
-----------------------------------------

With the placer's target held to 0.75 (``placement_density.rst``), the global route stage ended at -0.853 ns, and the
detailed router, on 14 threads alone on the machine, ended clean after 19 passes in 46 minutes::

    iteration    0      1      2      3     4     5     6    7    8    9   10   11  12  13  14  15  16  17  18
    markers  55286  44777  44244  13530  4921  2004  1201  811  663  521  174  100  52  50  48  48   1   1   0

The last few hundred markers sat in one place, x = 450 to 650 um and y = 450 to 650 um, above the band-facing pins of
``u_bank2``. On its own extraction the routed block read::

    routed: setup -2.910 ns (total -65.610 ns), hold 0.036 ns, 435 slew, 11 capacitance and 117 antenna misses

The worst path, from ``u_scheduler.request[33]`` to ``request[87]``, has two nets of 0.605 pF and 0.685 pF.
``net13216`` runs from a ``buf_12`` at x = 415 um to three loads at x = 1,166 to 1,190 um in the same rows, but its
guides reach from x = 13.8 um to 1,504 um and up to y = 1,228 um: the global router led it round the north macro row by
the die edge's channel, about 2.6 mm, and the detailed router followed.

The ECO stage then resized 204 cells, inserted 18 buffers and cloned 6 gates. Setup repair stopped at -1.645 ns, with
1,000 warnings that it could not buffer the drivers of those detoured nets::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place13216/X

The 545 nets of the changed cells were routed among the kept wires of the rest, and the route slowed to a crawl::

    iteration    0     1     2    3    4    5    6    7    8    9   10
    markers   9625  1238  1007  449  364  335  327  309  298  289  266

It was stopped there. The ECO stage now routes the whole block again from a full global route, as the detailed route
stage does, which took 46 minutes here. The hold round at ff, which changes a few nets, keeps the route of the changed
nets alone.

Layer adjustments, again
------------------------

The detailed router had cleared the band easily while the global router still detoured, so its view of the band was the
tighter one. Three sets of adjustments were tried on the same tree, first global route only:

.. list-table::
   :header-rows: 1

   * - Adjustments, met1 to met4
     - Wire (m)
     - Nets 150 um or more beyond their pins
     - Setup (ns)
     - Total (ns)
     - Clock tree (ns)
     - Slew misses
   * - 0.25, 0.35, 0.05, 0.1
     - 3.217
     - 157
     - -1.733
     - -39.0
     - 4.795 / 1.526
     - 539
   * - 0.15, 0.25, 0, 0.05
     - 3.005
     - 66
     - -0.853
     - -5.06
     - 3.817 / 0.637
     - 277
   * - 0.10, 0.20, 0, 0
     - 2.978
     - 62
     - -0.505
     - -2.92
     - 3.849 / 0.666
     - 236
   * - 0.25, 0.35, 0, 0.05
     - 3.077
     - 100
     - -0.785
     - -6.74
     - 4.503 / 1.220
     - 347

The last row was tried after the detailed route below, to hold met1 and met2 back while giving met3 and met4 to the
long nets. It took met1's demand down to 121,554 and moved it to met3, but the clock's nets still went round the rows,
and its detailed route, started later, was stopped after its first pass (60,079 markers, against 55,286 on the first set) to give the machine to the ECO trials below, so it has not been routed. Neither of the two lower sets overflowed, and the demand on met1 stayed about the same (127,475 against 130,222), since the
wire that went was the detours'. The middle set keeps some of met1 and met2 back for the router's pin access, where the
last markers had been, and the global route stage on it ended without overflow after the repair::

    global_route clock tree: insertion 3.817 ns, skew 0.637 ns over 4174 sinks, macros 3.362 to 3.712 ns
    global_route: worst slack -0.242 ns, total negative slack -0.242 ns, margin 0.15 ns, worst less margin -0.392 ns, utilization 60.6%

It inserted 2,266 diodes and 130 jumpers. The detailed router, on 14 threads alone on the machine, did much worse on
it than on the first set, and its passes took 8 to 14 minutes against 4 to 7::

    iteration      0      1      2
    this set   71838  63423  62013
    first set  55286  44777  44244

Its fourth pass stood at 34,887 markers at 90%, against 13,530 at the end of the first set's, and the run was stopped
there. Without the detours the global route put more wire in the band itself, and the detailed router had less room
in its crowded places. The flow went back to 0.25, 0.35, 0.05 and 0.1, and the ECO stage, which routes the whole block
again, now uses the same adjustments. The detours and the clock tree's figures on the global route's estimate stay open.

ECO with the whole block routed again
-------------------------------------

The ECO stage ran on the placement-change run's routed block with the whole-block route. The repair was the same as
before (setup to -1.645 ns on its estimate), and the route of every net from the full global route's guides ended
clean after 14 passes in 47 minutes on 14 threads::

    iteration    0      1      2      3     4     5     6    7    8    9   10  11  12  13
    markers  54076  43139  41380  14111  4874  2244  1159  776  474  345  116  18  18   0

The antenna round after it then found 116 nets over the ratio on the new wires and inserted 552 diodes, and its global
route left 1,309 nets without wires. Routed among the kept wires of the rest, they stalled as the repaired nets had::

    iteration    0     1     2     3     4    5    6    7    8    9
    markers  14630  7238  6603  2629  1572  971  696  607  487  438

The run was stopped there, so the ECO stage has still not finished a run, and the sign-off run (``signoff.rst``) is on
the routed block with the renaming alone. The stage now repairs antennas on the global route's wires after taking
every wire off and before the whole-block route, and has no antenna round on the detailed wires.

A second ECO run, with the antennas repaired on the global route's wires (274 violations, 402 diodes and 4 jumpers),
routed the whole block clean after 17 passes in 45 minutes on 14 threads::

    iteration    0      1      2      3     4     5     6    7    8    9   10  11  12  13  14  15  16
    markers  54530  43861  42514  14663  5337  2519  1452  827  533  378  131  63  10   8   8   8   0

The round's own report on its estimate for the changed nets read::

    after the ECO: setup -0.917 ns (total -3.035 ns), hold -0.039 ns, 87 slew, 43 capacitance and 241 antenna misses

so the detailed wires broke the antenna rules on more nets than the global route's had. The hold round at ff then found
-0.245 ns on the crossings from ``clk_ctrl`` to ``clk`` and inserted 29 hold buffers, but the route of its 74 nets among
the kept wires stalled at 10 to 14 markers for over 20 passes and was stopped. The final views of the fifth
sign-off run (``signoff.rst``) were therefore written from the first round's database, with the stage's renaming, in a
scratch session that ``make final`` does not repeat. That run came out worse than the routed block without the ECO. The hold round needs the same whole-block route, or a route that may
move the kept wires near its new cells.


ECO that keeps the global route's guides
----------------------------------------

The full global route in the ECO had given every net new guides and led the scheduler's nets round the rows by other
ways. The database keeps each net's guides from the global route stage, so two trial ECO runs on the same routed block
(made by scratch sessions, in the order of the committed stage at the time: timing round on both corners, hold round at
ff, antenna repair, route) kept them: the incremental global route gave guides only to the nets of new and resized
cells, every wire was taken off, antennas were repaired on the guides (276 violations on the guides, 389 diodes and 28 jumpers, 44 s),
and the detailed router routed the whole block from the guides. The timing round read the same as before (setup
-1.645 ns on its estimate, ``makeBufferedNet failed`` on the detoured net's driver ``place13216``), and the hold round
at ff took the crossings from -0.181 ns to 0.051 ns with 26 buffers.

The first trial routed every net from its kept guides. It ended clean after 20 passes in 66 minutes on 8 threads, with
another run on the machine::

    iteration    0      1      2      3     4     5     6     7     8    9   10   11   12  13  14  15  16   17  18  19
    markers  63394  53472  51547  18440  7836  4194  2403  1802  1159  920  318  171  101  87  85  54  54  160  34   0

The second gave the band's nets that the global route had led out of the band (pins all between the macro rows,
guides more than 100 um beyond the pins' box and out of the band), and clock nets led that far, their pins' box as
guides: 7 signal nets (``net13436``, ``net15549``, ``net12928`` and others, each 430 to 650 um beyond its pins) and 4
clock nets (``clock_control_corner``, the gate of class 1, ``clock_west``, ``clock_corner``). It ended clean after 17
passes in 81 minutes on 7 threads beside the first::

    iteration    0      1      2      3     4     5     6     7     8     9   10   11  12  13  14  15  16
    markers  63528  54663  52875  19685  8304  4592  3020  2339  1632  1256  384  156  41  24  24  24   0

Sign-off runs on both (``signoff.rst``, sixth and seventh runs, not recorded) showed what each change gave. Keeping the
guides took the setup miss from -2.910 ns to -1.869 ns; the straight guides took it to -0.601 ns on 14 endpoints, and
the tree from 4.291 ns and 1.381 ns to 3.556 ns and 0.737 ns on ``check-clock``. The first trial also showed two faults
of the stage:

- The route gave the clock nets new wires, after the repair had read their latencies from the extraction. The gate of
  class 1 drives its branch through a net led round the south row, and its new wire made a scan path within
  ``clk_ctrl`` (``g_class[0].age_limit[8]`` to ``g_class[1].age_limit[8]``) miss hold by 0.123 ns at ff and 0.177 ns at
  tt. The stage now keeps the clock nets' wires and takes their guides off, so that the router leaves them, and they sit
  the antenna repair out as special nets. The clock nets are straightened before the detailed route stage instead
  (``detail_route.tcl``), so that the ECO's extraction holds their straight wires.
- The repair reads the nets that it makes as bare pins, since the extraction does not hold them (EST-0027). On the
  routed wires, ``wire20904``, a clkbuf_1 that the design repair had put in, drove a net of 680 um at 4.1 ns of slew,
  and ``_57535_`` (o21ai_4), which the timing repair had given 740 um of load, 2.4 ns. The placement's estimate cannot
  stand under the extraction for the new nets alone (``estimate_parasitics -placement`` ahead of ``read_spef`` stops the
  repair with EST-0104), so the timing round ends with a second design repair on the placement's estimate of every net.

The hold round now runs first, on the routed block's extraction, and the timing round second, so that the nets which
the larger round makes are the ones that the second design repair sees.

Straight guides ahead of the detailed route, and the committed ECO
------------------------------------------------------------------

The detailed route stage now gives the same nets straight guides before it routes (``straighten_band_nets`` in
``flow/common.tcl``, 100 um). On the placement-change run's global route database it took 16 nets: 12 signal nets,
``net13216`` of the old worst path among them, and the control trunk, ``clock_west``, ``clock_corner`` and the gates of
classes 0, 1 and 2. The detailed route ended clean after 17 passes in 77 minutes on 7 threads, with other runs on the
machine::

    iteration    0      1      2      3     4     5     6     7    8    9   10   11  12  13  14  15  16
    markers  57340  46370  45324  16126  5972  2945  1920  1374  829  726  294  159  82  18  18  18   0

Its extraction read -0.823 ns of setup before the ECO (-2.910 ns on the run without them), with 358 slew misses.

The committed ECO stage then ran on it: the hold round at ff first (-0.094 ns on the crossings, 18 hold buffers, 0.075
ns after), the timing round on both corners (design repair, setup from -0.820 ns to -0.103 ns on 4 endpoints at the
SRAMs' address pins, hold within each clock, and the second design repair on the placement's estimate, +0.227 ns on
that estimate), antenna repair on the guides with the clock nets left out (260 violations, 398 diodes, 1 jumper), and
the route of every signal net from its guides with the 842 clock nets' wires kept. No net needed straight guides in the
ECO, since the route stage had given them. The same stage on the block without straight guides (scratch run directory,
committed scripts) routed clean in 80 minutes, and its sign-off run read -0.951 ns of setup on 9 endpoints, hold met,
75 antenna nets and 285 slew misses, the worst on the control trunk's branches (1.98 ns), whose wire it kept round the
north row; ``check-clock`` read 4.335 ns and 1.430 ns.

Third ECO round on the second round's extraction
------------------------------------------------

The second round repairs on the extraction of the routed block and then routes the whole block again, so its repair
reads wires that its own route replaces. A third round (``flow/eco_final.tcl``) reads the extraction of the second
round's database (``make`` extracts it in a session of its own; that extraction was byte for byte the one that sign-off
made of the recorded database, apart from the date in the header) and repairs the misses that sign-off saw there:

- ``split_clock_trunks``: a clock net whose loads see more than 0.70 ns at ss gets a repeater of its driver's master,
  halfway between the driver and the farthest load, driving the loads that miss. On the recorded database this took
  the control trunk (``clock_control_corner_net``, 1.76 mm along the band): a clkbuf_16 at (898.1, 628.2) now drives
  branches 1 to 3.
- ``upsize_clock_leaves``: the leaf driver of register clock pins over 0.235 ns at ss (about 150 ps at tt on these nets)
  takes the next clock buffer: ``clkbuf_2_1__f_clock_tap_10`` from clkbuf_8 to clkbuf_16, for the 20 pins at 158 ps.
- design repair (71 slew and 3 capacitance misses: 22 cells resized, 10 buffers), setup repair, hold within each clock
  (nothing to repair), and the second design repair on the placement's estimate (7 cells resized, 4 buffers). With a
  setup margin of 0.05 ns the setup repair went from -1.100 ns to +0.035 ns (37 cells resized, one cloned), and the
  estimate read +0.055 ns; with 0.3 ns, to +0.189 ns (115 cells resized, four cloned), and the estimate read +0.304 ns.
  Hold read +0.106 ns and 6 slew misses remained on the estimate in both.

At a setup margin of 0.05 ns the round changes the pins of 203 nets. Trials of its route, all from that repaired
database (scratch run directories, the figures from their logs):

- Kept wires without guides. Every net that keeps its wire loses its guides, as the clock nets do in the second round:
  3,226 markers after the first pass, 156 after fourteen, still falling by one or two a pass, stopped. A net without
  guides cannot be torn up, so the router could not move a kept wire that a new or moved cell now met.
- The same, with the nets named in the markers torn up after each set of passes and given back their guides: 189
  markers on 114 nets after ten passes, then 248 on 129 (the changed nets kept their guides and were routed again as
  well), stopped; with every other wired net's guides taken off again before each set of four passes, 173, 259 and 391
  nets, stopped.
- A probe on the second round's database settled what the router does with a net that has both a wire and guides:
  with the wires of 21 signal nets taken off and every guide kept, the first pass routed only those nets (34 markers, 7
  after the second pass). The router left the wired nets as they were in its first pass; how far it tears them up in
later passes was not measured.
- Kept wires with their guides: 2,707 markers after the first pass, 32 on 16 nets after ten. Those 16 nets, torn up
  and routed again, came back to the same 32 markers twice (611 and 623 after the first pass of each attempt), and forty
  more passes left them there. They stand at four spots in the band's densest logic, round the write buffer's
  o21ai/a21oi rows near (577, 689), (644, 671), (629, 670) and (514, 591) um.
- Tearing up every net whose guides reach within 2 um of a marker: 279 nets, then 141 markers on 59 nets after ten
  passes; 688 nets, then 141 markers that forty passes did not move. Within 5 um: 378 nets, 307 markers after ten passes,
  stopped. With another order of the nets (``-or_seed`` 2, ``-or_k`` 10) for the 16 nets: 87 markers after seven
passes, stopped.
- Antennas on the detailed wires (a probe with every cell held): ``repair_antennas`` found 90 violations, put in 455
  diodes and took the wires of those 90 nets off, and three passes took the route from 2,268 markers to 270, with one
  antenna violation left. In the run with 32 markers left, the antenna round's route began at 9,883 and was stopped.

None of these routes ended clean in the time that a run has, so the round routes the whole block again from its guides,
as the second round does, with the clock nets' wires kept (``eco_final_route`` is ``block``; ``changed`` selects the
route of the changed nets, with ``eco_route_attempts`` sets of ``eco_route_passes`` passes and the tear-up above).

Two runs of the round with the whole-block route, both from the same database with the committed scripts (scratch run
directories; ``eco_final_setup_margin`` 0.05 in the first, 0.3 in the second), routed clean:

- setup margin 0.05 ns, 7 threads beside the other run: clean after 27 passes, 85 minutes for the round. Its antenna
  repair on the guides found 6 violations and put in 6 diodes.

  ::

      iteration     0     1     2     3    4    5    6    7    8   9  10  11 12 13 14 15
      markers   58477 47370 40717 16712 7776 4171 2582 1630 1098 850 274 106 76 51 49 49

      iteration 16 17 18 19 20 21 22 23 24 25 26
      markers    7  7  7  1  1  1  1  1  1  1  0

- setup margin 0.3 ns, 8 threads beside the other run: clean after 31 passes, 80 minutes for the round; 8 antenna
  violations on the guides, 9 diodes.

  ::

      iteration     0     1     2     3    4    5    6    7   8   9  10  11 12 13 14 15
      markers   59445 47204 41163 16528 6768 3522 1854 1272 855 527 213 120 84 58 57 54

      iteration 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30
      markers   49 49 12 11 11  4  4  1  1  1  1  1  1  1  0

Their sign-off runs (``signoff.rst``, ninth and tenth runs) read -0.632 ns on 7 endpoints and -0.426 ns on 2 endpoints
of setup; the second is the committed setting and the recorded run. On both, the whole-block route again took back part
of what the repair had read (+0.189 ns on the extraction before the route, -0.426 ns after it), on the scheduler's paths
that cross the band through long-wire buffers. The clock-pin slew and the control trunk's slew were mended; the
trunk's repeater brought the control registers forward, and ``check-clock``'s skew went from 0.726 ns to 0.789 ns.

Fourth ECO round: detoured chains, SRAM outputs and the clock window
--------------------------------------------------------------------
The tenth run's worst setup path (``worst_paths.txt`` of that record) runs from ``place13411`` at (1062, 683) um to
``_48737_`` at (200, 672) um, both in the band, through four long-wire buffers: ``wire20617`` at (1468, 487),
``wire20951`` at (1322, 495), ``wire20965`` at (1041, 517) and ``wire20616`` at (547, 5), on the die's south edge. The
chain's last two nets span pin boxes of 1,012 and 1,020 um where the two ends stand 870 um apart, and the chain took
3.0 ns of the path. Reading the stage databases in turn, ``wire20616`` and ``wire20617`` first appear in the global route stage
(``5_1_grt.odb``): that stage's design repair put long-wire buffers along the way that the global route had led the net,
round the south macro row, and every later route kept the chain, since its buffers now stand there. The slew miss at
``wire20730/A`` (1.279 ns) is a buffer of the same stage at (516, 5).

A script over the third round's database (``detoured_chains`` in ``flow/common.tcl``) follows each chain of repair
buffers (``wire``, ``place``, ``rebuffer``, ``split``, ``max_cap``, ``load_slew``) from a driver to its end loads, and
lists the chains whose driver and end loads all stand in the band while some of its buffers stand outside it: 39
chains with 135 buffers whose nets' pin boxes add up to more than 300 um beyond the box of their ends, 9 of them (42
buffers) by more than 2,000 um, up to 2,880 um.

The capacitance miss at bank 3's ``dout0[23]`` (109.6 fF) is a net from the SRAM pin at (1208, 456) to one buffer at
(1160, 494): its detailed wire runs east on met1 to x = 1414 and back, about 600 um for a pin box of 86 um. The design
repair does not buffer a macro's output, so the round puts a ``buf_4`` 3 um outside the macro beside each SRAM output
whose net is loaded over a set capacitance.

The clock tree check on the tenth run read 2.775 to 3.564 ns at ss over 4,174 pins. The 151 pins under 3.0 ns are the
credit counters' gated leaves and the control registers of one tap, all of ``clk_ctrl``; the 57 pins over 3.5 ns hang
under the ``clk`` taps 1 to 3, which drive 16 leaf buffers of ``clkbuf_16`` each at 0.36 ns of slew, and under the
age stamps' clock gates of queues 83, 81 and 90, whose ``sdlclkp_4`` drives 0.093 pF at 0.44 ns of slew (0.62 ns of
delay). The round splits each such tap (a copy of it on the same input takes the half of its leaves that holds the
latest one), puts a ``clkbuf_16`` behind each late gate, and puts a ``clkbuf_1`` ahead of each early leaf driver, in up
to three passes, until the earliest pin reads 2.96 ns. The split taps' and the gates' new nets have no extraction in
the round, and the gates keep their old extracted net, so the round's own figures after these steps (2.964 to 3.758
ns) are not a measure of the result; the extraction after the route is.

Runs of the round, each from the third round's database with its extraction (scratch run directories; the markers are
the router's count after each pass):

- All 39 chains out, 54 SRAM outputs over 18 fF buffered, slew and capacitance repaired with margins of 20%, antennas
  on the guides at a ratio margin of 30% in up to five rounds, no clock balance; 8 threads. Before the route, on the
  placement estimate: setup +0.053 ns, 6 slew and no capacitance misses, 67 antenna violations on the guides, which
  took 31 jumpers and 225 diodes. The repair on the extraction stopped at +0.056 ns (``RSZ-0062``) on the SRAM address
  and write-enable paths of bank 0 (one of its address chains was among those taken out). The route's total wire was 2.439 m after eight passes, against 2.507 m
  in the third round, but its markers fell far more slowly, mostly met1 shorts:

  ::

      iteration     0     1     2     3     4     5     6    7    8    9   10   11   12   13   14   15   16   17
      markers   74506 65319 58471 32706 20705 14335 10786 8916 6686 5207 3085 2237 1649 1490 1321 1230 1101 1614

      iteration  18  19  20  21  22  23  24  25
      markers   809 554 513 452 353 337 313 363

  It was stopped after 26 passes (about three and a half hours).
- The same with the clock balance, 7 threads beside it: stopped in the repair, since the gates' new buffers left the
  gates on their old extraction (the clock pins read up to 3.758 ns).
- The same with the clock balance, and antennas at 10% in three rounds (21 diodes): 73,237, 64,581, 57,246, 30,651 and
  19,854 markers after its first five passes, the first run's course; stopped. So the diodes were not what slowed the
  route; the chains' nets, now in the band, and the margins' 318 buffers and 490 resized cells there, are left as the
  likely cause (not measured apart).
- Only the 9 chains over 2,000 um out (42 buffers), the 7 SRAM outputs over 25 fF buffered, the third round's repair
  (no margins; antennas at 10% in three rounds, 3 diodes) and the clock balance (3 taps split, 7 gates buffered, 52
  delay buffers ahead of early leaves in two passes); 7 threads. Before the route, on the placement estimate: setup
  +0.325 ns, 6 slew and no capacitance misses; 247 nets had lost their wires. The repair on the extraction left 81
  slew misses: the design repair buffers by each net's Steiner tree, which it reads as within the limit, and it
  resized 10 cells.

  Its route followed the third round's course more closely, then stopped with a C++ exception in the router, after
  twenty passes with 79 markers left in the pass under way; the log's last lines:

  ::

      iteration     0     1     2     3    4    5    6    7    8    9  10  11  12  13  14  15 16  17  18 19
      markers   60344 48774 42270 18188 7589 4370 2639 1753 1408 1288 539 354 238 166 142 108 98 139 111 83

          Completing 90% with 79 violations.
          elapsed time = 00:00:01, memory = 3980.86 (MB).
      Error: eco_last.tcl, 49 vector<bool>::_M_fill_insert

  The round saves nothing before its route, so nothing of it was kept, and no sign-off run was made on it. Whether the
  exception comes back at this thread count, or at another, was not tried.

So the fourth round is not part of ``make final``: ``make eco-last`` runs it on the final database's own extraction
and writes ``6_4_eco.odb``, and the recorded database stays the third round's. What the trials showed, for the next
run: the detoured chains and the looping SRAM net are real and each has a direct fix in the round; taking every chain
out and repairing with slew margins slowed the route beyond the time of a run; and the design repair does not buffer a
net whose Steiner tree it reads as within the limit, so the slew misses that the route's longer wires make (81 on the
extraction) need buffers placed from the extraction, as ``split_clock_trunks`` does for clock nets.

Fourth ECO round: long nets, antenna pins and the router's exception
--------------------------------------------------------------------

The tenth run's 105 slew misses at ss lie on 45 nets (``max_slew.rpt`` of that record, read against the final
database). 33 of them are routed 650 to 2,270 um, 1.5 to 2.8 times their pins' box, and are driven by the global route
stage's and the placement's long-wire buffers (``buf_6`` to ``buf_16``, ``clkbuf_16``): the global route led them round a
macro row, through the die-edge strips or the macro gaps, and the design repair buffers a net by its Steiner tree, which
for these nets is within the limit. The other 12 are short nets behind them or small gates. ``split_long_nets`` (in
``flow/common.tcl``) takes each signal net whose loads read over 0.70 ns at ss on the extraction and whose guided way to
the farthest of them is over 600 um, finds the way along its guides (the shortest chain of touching guide boxes from
the driver to that load, by the distance between their centres; on the four nets compared, ``net18250``, ``net12956``,
``net13256`` and ``net20665``, it came within 6% of the routed length),
and puts a ``buf_12`` at its halfway point, driving those loads.

A trial of it on the tenth run's database and extraction, with the SRAM output buffers and no other repair (scratch run
directory, 4 threads): 63 nets split, 140 nets routed among the kept wires of the rest, clean after nine passes; on the
result's own extraction at ss the slew misses fell from 105 to 34, most of them under 0.05 ns over the limit, and the
capacitance misses from 2 to 0, while setup read -0.486 ns, since the round had not taken out the detoured chains. The
same trial with the antenna round on the detailed wires (diodes beside 92 nets' gates, 460 diodes) went from 9,532
markers to 841 in eight passes and was stopped.

The antenna misses had stood at about 80 nets through every round. Each round's antenna repair runs on the global
router's routes, and in an ECO round the global router holds routes only for the nets that the round's incremental
global route changed (``GRT-0012`` found 4 violations among them in the run that stopped with the exception), so the
repair never judged the
rest, whose routes follow the guides that left them over the ratio. A repair on the detailed wires, in a session that
had not itself routed, stopped with a segmentation fault in ``grt::GlobalRouter::mergeSegments`` (twice, with and
without an incremental global route before it). ``antenna_gate_pins`` now reads the gate pins over the ratio on the
third round's wires before the round takes any off, and ``add_antenna_diodes`` puts a diode beside each (85 pins; clock
nets left out, since they keep their wires), which the round's legalization places and its incremental global route
reaches with new guides.

The router's exception came back: the round of commit 3751dc8, with its route set to stop after 20 passes and save its
wires, stopped in its 16th pass with the same ``vector<bool>::_M_fill_insert`` exception, after 72 markers in the 15th, where
the earlier run had stopped in its 21st. Both were the router's first pass of the kind that it starts from the guides
of the nets at its markers (``Start 15th guides tiles iteration``); the third round's route, which passed through such
passes, had none of the round's new clock nets. The routed clock nets keep their wires and have no guides, so that the
router leaves them as they are, and a pass that builds its tiles from the guides of a net with none is the likely
cause; this was not confirmed in the router's source. The route is now a stage of its own (``flow/eco_last_route.tcl``
on ``6_4_eco.odb``): it stops after 13 passes, gives each routed clock net its pins' box as guides, and goes on.

The route stage's first run, on the round with the long nets split (62 repeaters; before the route, on the placement
estimate, setup +0.326 ns, no slew and no capacitance misses), came to 168 markers after 13 passes (7 threads); its
second route, with 800 clock nets guided, went through 13 passes, all of the kind that the exception had not come in, and ended with 228 markers,
since the router keeps the count of passes of its last call unless it is given again (``-droute_end_iter``), and the
stage stopped without saving:

::

    first route, pass     0     1     2     3    4    5    6    7    8    9  10  11  12
    markers           60873 48409 42250 18174 8261 4466 2963 2074 1578 1088 548 257 168

    second route, pass    0   1   2   3   4   5   6   7   8   9  10  11  12
    markers             336 336 336 271 257 251 251 242 240 240 240 240 228

The second route now runs to pass 64, and a stage that ends with markers saves its database as
``unfinished_route.odb``.

The committed round adds the antenna diodes to it (85 diodes beside the gate pins, 7 SRAM output buffers, 62 long nets
split, 3 taps split, 7 gates buffered, 52 delay buffers; before the route, on the placement estimate: setup +0.326 ns,
hold +0.106 ns, no slew and no capacitance misses, and 1 net over the antenna ratio among the nets that keep their
wires; the repair on the global router's routes then found 7 violations among the changed nets and put 16 diodes). Its
route stage ran from the saved ``6_4_eco.odb`` at 14 threads; its passes were exactly those of a start of the same
stage at 7 threads, which was stopped by hand in its second route's third pass, once the second route's count of
passes was found:

::

    first route, pass     0     1     2     3    4    5    6    7    8    9  10  11  12
    markers           61178 50519 44326 18806 8188 4963 3414 2616 2223 1742 910 436 284

    second route, pass    0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    markers             568 568 568 511 486 462 450 448 437 427 395 349 333 333 333 330 330

    ... passes 17 to 64 between 371 and 295; the last 13 all at 297 or 295

The second route ended at pass 64 with 295 markers (221 shorts, 74 spacing; 174 of the shorts on met1), and the stage
stopped with ``FLW-0002`` after saving ``unfinished_route.odb``; no sign-off run was made on the round. All 78 passes
of the two routes were of the optimization kind, so the exception's cause was not put to the test either. The
markers sit in the band's densest logic, at x = 500 to 900 um and y = 500 to 800 um (215 of the 295), and
one net has 54 of them: ``_29669_``, a net whose detoured chain the round took out. It had no guides at the route
and took its pins' box (1,074 by 653 um, from the die's south edge to the band) on every layer, as did the nets of two
more of the nine chains (``_09486_``, ``cfg_dest_reserve[3]``); the chains are taken out before the incremental global
route starts, and that route gives guides only to nets changed while it runs, so a merged net that the repair does not
touch again keeps none. The round stays a trial outside ``make final`` (``make eco-last`` makes ``6_4_eco.odb`` and
then ``6_4_route.odb``), and the recorded database stays the third round's.

What these runs leave for the next one: the merged nets of the chains taken out need guides from the incremental global
route, since a pin-box guide across the macro row put 54 markers on one net in the densest logic. Taking each merged
net's driver off its net and putting it back once the incremental route had started did not do it (a test session on
the tenth run's database: all 9 merged nets still without guides after the incremental route, and the change was not
kept); and stopping the route and going on from its wires cost convergence here, as
the second route numbers its passes from 0 again and had 568 markers after its first pass against 284 before it. A
single route with the routed clock nets given guides from its start, which lets the router move them, is the other
way round the exception and was not tried. The long-net repeaters and the SRAM output buffers took the slew and
capacitance misses of the tenth run's database from 105 and 2 to 34 and 0 on their own (trial above); the diodes are
meant for the antenna nets that no round's repair had judged, and their effect was not measured, since no route with
them finished.
