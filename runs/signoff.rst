Sign-off
========

The whole ``signoff run signoff/assabet_voq.toml`` ran twice on the routed block: once on the detailed route as it came
out, and once after the ECO stage's renaming of nets and instances, without its timing repair (see below). Both modes (``func``, ``shift``) and all three corners were run. The
ECO's own extraction at ss, with the kit's max rules, gave exactly the figures that sign-off gave on the first run::

    before the ECO: setup -1.803 ns, hold 0.087 ns, 1970 slew, 17 capacitance and 84 antenna misses

First run, detailed route as routed
-----------------------------------

The detailed router cleared all markers in 17 iterations (81 minutes on 12 threads), and the run passed DRC, LVS,
routing, placement, the grid and the macros::

    PASS  lvs          11 of 11 items passed, 467 s
    PASS  drc          3 of 3 items passed, 741 s
    SIGNOFF FAIL assabet_voq (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, antenna,
    power, ir, parasitics, slack, clocks, electrical

Eight of the failures had one cause. The clock tree names each of its buffers' nets after the buffer, and the port
buffers carry the port's bit in their names, so the written netlist did not read back::

    ERROR: Cannot add cell `\clock_branch_0' because a signal with the same name was already created

and the extraction lost 66 nets, the clock taps among them, so the clock and timing figures of this run are
incomplete. The ECO stage now renames such nets and instances before it writes the final views.

The other failures were real:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - -1.803 ns at ss in ``func``, 381 endpoints
     - the chase from ``read_next`` through the bank select to the release's ``out_data``, after routing
   * - electrical
     - 1,970 slew and 17 capacitance misses at ss
     - nets rerouted by the global route's antenna repair, and bank 2's ``dout0[31]`` at 49.6 fF against 27.56 fF
   * - antenna
     - 84 nets
     - global route's repair does not see the detailed wires
   * - clocks
     - 266.7 ps clock slew at tt, 640 of 4,162 pins over 150 ps
     - the age-monitor gates drive registers up to 220 um away with no buffer

Hold was met everywhere, with 0.073 ns at ff in ``shift``.

ECO stage
---------

``flow/eco.tcl`` reads the extraction of ``flow/extract.tcl`` and, on misses, repairs slew, capacitance, setup and hold
with only new and resized cells free to move, reroutes, and adds diodes where the detailed wires break antenna rules.
On this block its repair found 561 slew and 23 capacitance misses, resized 390 cells and inserted 16 buffers, and took
setup at ss from -1.803 ns to +0.049 ns on its estimate for the new nets::

    [INFO RSZ-0039] Resized 390 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 580 nets.
    final |  0 | 272 |  2 |  7 | 33 | +0.1% |  0.049 | -151.0 |  0.0 |  1 | u_core.u_desc_store.u_bank1.u_sram/addr0[1]

Its detailed route, however, started over the whole block rather than the touched nets::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 29441 violations.

A full detailed route takes 81 minutes here, which this session could not spend, so the route was stopped. The second
sign-off run is on the routed database with only the ECO stage's renaming applied, made by the same commands as that
part of ``flow/eco.tcl``. The timing repair of the ECO is therefore not in the signed-off database, and ``make final``
runs the whole stage.

Second run, after the renaming
------------------------------

With the names mended, the netlist read back, and equivalence, the gate-level bench, power and IR drop passed::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  gatesim      22 of 22 items passed, 218 s
    PASS  power        3 of 3 items passed, 261 s
    PASS  ir           2 of 2 items passed, 345 s
    PASS  lvs          11 of 11 items passed, 565 s
    PASS  drc          3 of 3 items passed, 928 s
    SIGNOFF FAIL assabet_voq (not signed off): 23 passed; failed: structure, crossings, antenna, slack, clocks, electrical

With every clock net now extracted, setup at ss read -1.932 ns and the clock slew at tt 414 ps. Hold failed on one
path from ``clk_ctrl`` to ``clk`` (-0.082 ns at ff), which the flow leaves to sign-off because its two-corner sessions
misjudge the control clock's latency. ``runs/worst_paths.txt`` has both worst paths.

Structure and crossings failed on the configuration, not the design. The AXI responses' bit 0 is constant, and write
data bits 31 to 21 and the strobe of byte 3 are never read, which ``[[allow]]`` entries now state. In ``shift`` the SDC
times both resets as synchronous inputs, so the crossing entry for that mode matched nothing and is gone. A run of
``--only structure,crossings`` then passed both.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup at ss, ``func`` (ns)
     - -1.803
     - -1.932
   * - worst hold (ns)
     - +0.073
     - -0.082
   * - clock skew over all corners (ns)
     - 0.824 (clock taps unextracted)
     - 0.983
   * - clock slew at tt (ps)
     - 266.7
     - 414.3
   * - power (mW)
     - not run
     - 72.1
   * - IR drop
     - not run
     - 0.12% (2.2 mV)
   * - DRC, LVS
     - clean
     - clean

The project's own checks on the final database and netlists: ``scan-shift`` passed (8 chains of 520 to 521 flops shift
2,054 bits unchanged), ``xcheck`` passed (4 runs, no unknown control output), ``check-clock`` failed at ss (insertion
3.796 ns, skew 0.983 ns), ``check-rc`` failed (estimate 6.8% to 25.9% low per layer at ss, 18.9% of long nets within 15%),
and ``check-margins`` failed (global route less its margin is 1.381 ns more optimistic than the signed-off slack).

Third run
---------

The whole run was repeated on the same database with the configuration as committed, the ``[[allow]]`` entries and the
pending rows. Its figures were recorded at commit ad21bc3::

    SIGNOFF OPEN assabet_voq (not signed off): 25 passed; open: antenna, slack, clocks, electrical

Fourth run, the committed flow's route, the recorded one
--------------------------------------------------------

The fourth run is on the first block routed by the committed flow: placement with the routability target held to 0.75
(``placement_density.rst``), the tree with corner buffers (``clock_trunk.rst``), the global route stage with its
antenna repair, and a clean detailed route (``routing.rst``). Its ECO stage did not finish (``routing.rst``), so, as in
the runs above, the database is the routed block with the ECO stage's renaming alone. The placement, tree and global
route ran on 2 and 4 threads and the detailed route on 14. The run was made in a second checkout of commit 53fe52a
outside the project's directory, where the command found no lock to compare and reported its lock check as not
applicable; the fifth run below, in the project's own checkout with the same limits file, passed it. Its figures are in
``runs/signoff.csv``::

    PASS  lvs          11 of 11 items passed, 596 s
    PASS  drc          3 of 3 items passed, 950 s
    SIGNOFF OPEN assabet_voq (not signed off): 24 passed; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (ad21bc3)
     - Fourth run
   * - setup at ss, ``func`` (ns)
     - -1.932, 413 endpoints
     - -2.910, 111 endpoints
   * - hold, tt and ff (ns)
     - -0.019 and -0.082
     - -0.188 and -0.181
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.796 and 0.983
     - 4.388 and 1.456
   * - clock slew at tt
     - 414 ps, 703 pins over 150 ps
     - 153 ps, 20 pins over
   * - slew and capacitance misses at ss
     - 1,975 and 17
     - 435 and 11
   * - antenna nets
     - 84
     - 117
   * - power, IR drop
     - 72.1 mW, 0.12%
     - 73.1 mW, 0.12% (2.2 mV)
   * - DRC, LVS
     - clean
     - clean

The clock leaf buffers did what they were for, and the slew misses fell to a fifth, but the setup and the tree are worse.
Both have the global route's detours as their cause. The worst path, from ``u_scheduler.request[33]`` to
``request[87]``, runs through ``net13216``, which the global route led round the north macro row (``routing.rst``), and
the latest clock pins are those of the class gates' registers, whose nets went round by the die edge on the global
route (4.795 ns and 1.526 ns on its estimate). Hold misses on the crossings from ``clk_ctrl`` to ``clk``
(``u_axi_ctrl.dest_reserve[1]`` to ``u_core.u_enqueue.reserve_target[1]``), which only the ECO's hold round at ff
repairs. Bank 2's ``dout0[26]`` drives 292 fF against 27.56 fF at ss. ``runs/worst_paths.txt`` has the worst setup and
hold paths.

The project's own checks on this database: ``scan-shift`` passed (8 chains of 520 to 521 flops, 2,054 bits),
``xcheck`` passed (4 runs), ``check-clock`` failed at ss (4.388 ns, 1.456 ns), ``check-rc`` failed on the long nets
(every layer's estimate within 1.8% of extraction at both corners, 72.9% of nets over 100 um within 15% at ss and 75.8%
at ff, against 90%), and ``check-margins`` failed (the placement less its margin is 2.788 ns more optimistic than the
signed-off -2.910 ns).

Fifth run, after the ECO's first round (not recorded)
------------------------------------------------------

The whole run was made again on the second ECO run's first round (``routing.rst``), whose hold round had stalled. Its
figures were not kept in ``runs/signoff.csv``, because the fourth run stays the better record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 432 s
    PASS  drc          3 of 3 items passed, 704 s
    SIGNOFF OPEN assabet_voq (not signed off): 25 passed; open: antenna, slack, clocks, electrical
    OPEN  slack        29 of 36 items passed
        fail setup/func/ss_100C_1v60: -5.3653 ns (at least 0), u_scheduler.request[33]$_SDFF_PP0_/Q to u_scheduler.request[11]$_SDFF_PP0_/D; 38 of 9413 endpoints miss
        fail hold/func/ff_n40C_1v95: -0.24472 ns (at least 0), u_axi_ctrl.dest_reserve[1]$_SDFF_PP0_/Q to u_core.u_enqueue.reserve_target[1]$_DFF_P_/D; 33 of 9407 endpoints miss
    OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 436 pins over; worst clone20916/A 7.521 ns (at most 0.75)
    OPEN  antenna      0 of 1 items passed
        fail nets: 241 nets break an antenna rule

The ECO's repair had cut the endpoints that miss setup from 111 to 38, but the route of the whole block that followed it
led the scheduler's request nets round a macro row again, by other ways, and the worst of them came out at -5.365 ns.
``check-clock`` read 4.752 ns and 1.479 ns, ``scan-shift`` and ``xcheck`` passed. So rerouting the whole block after a
repair is only as good as the global route's detours allow, and the detours are the next thing to take on.


Sixth and seventh runs, trial ECOs that keep the guides (not recorded)
----------------------------------------------------------------------

The whole run was made on the final databases of the two trial ECO runs of ``routing.rst`` (section "ECO that keeps
the global route's guides"), each in a second checkout of commit a39f432 outside the project's directory, where the
lock check was not applicable. Neither was recorded: both were made by scratch sessions, and the record is kept for a
run of the committed stage. The record check failed on each, as it does on any run whose figures differ from
``runs/signoff.csv``, and the seventh run's pending hold row failed because nothing missed under it::

    sixth:   SIGNOFF FAIL assabet_voq (not signed off): 24 passed; failed: record; open: antenna, slack, clocks, electrical
    seventh: SIGNOFF FAIL assabet_voq (not signed off): 24 passed; failed: slack, record; open: antenna, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (recorded)
     - Sixth run, guides kept
     - Seventh run, and straight guides
   * - setup at ss, ``func`` (ns)
     - -2.910, 111 endpoints
     - -1.869, 30 endpoints
     - -0.601, 14 endpoints
   * - hold, worst corner (ns)
     - -0.188 at tt
     - -0.177 at tt
     - met (0.071 at ff)
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 4.388 and 1.456
     - 4.291 and 1.381
     - 3.556 and 0.737
   * - clock slew at tt
     - 153 ps, 20 pins over
     - 154 ps, 20 pins over
     - 156 ps, 20 pins over
   * - slew and capacitance misses at ss
     - 435 and 11
     - 248 and 6
     - 244 and 6
   * - antenna nets
     - 117
     - 96
     - 104
   * - DRC, LVS
     - clean
     - clean
     - clean

The sixth run's setup path still ran through ``net13436``, which the global route had led to the north die edge
(590 fF, 2.1 ns), and its hold miss was the scan path from ``g_class[0].age_limit[8]`` to ``g_class[1].age_limit[8]``
within ``clk_ctrl``, whose capture branch the new route had made later. In the seventh, the straight clock nets took
0.83 ns off the tree's insertion, and hold passed at every corner. The worst slew misses of both were on new nets that
the ECO's repair had read as bare pins: ``wire20904`` (clkbuf_1, 4.1 ns) and the load of ``_57535_`` (2.4 ns). The
committed stage answers both findings (``routing.rst``).

Eighth run, the committed flow with its ECO stage, the recorded one
-------------------------------------------------------------------

The eighth run is on the database that ``make final`` wrote at commit 23aeba0 (``routing.rst``, last section): the
placement-change run's stages up to the global route, the detailed route with straight guides for 16 nets, and both ECO
rounds with the whole-block route. It was made in the project's own checkout, where the lock check passed. A first run
on it failed its slack check on the pending hold row alone, since nothing missed hold any more; with that row taken out
of ``signoff/pending`` the run was made again and recorded in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 520 s
    PASS  drc          3 of 3 items passed, 776 s
    SIGNOFF OPEN assabet_voq (not signed off): 25 passed; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (previous record)
     - Eighth run
   * - setup at ss, ``func`` (ns)
     - -2.910, 111 endpoints
     - -1.101, 11 endpoints
   * - hold, worst (ns)
     - -0.188 at tt
     - met, +0.064
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 4.388 and 1.456
     - 3.565 and 0.726
   * - clock slew at tt
     - 153 ps, 20 pins over
     - 158 ps, 20 pins over
   * - slew misses at ss
     - 435
     - 268
   * - capacitance misses at ss
     - 11
     - 2 (die-edge SRAM outputs)
   * - antenna nets
     - 117
     - 79
   * - power, IR drop
     - 73.1 mW, 0.12% (2.2 mV)
     - 73.1 mW, 0.11% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - DRC, LVS
     - clean
     - clean

The worst setup path runs from ``u_scheduler.pointer_mask[1]`` to ``request[89]`` through a chain of long-wire
buffers across the band; ``wire20917``, a clkbuf_8 that the ECO's second design repair put in on the placement's
estimate, drives 227 fF there, and the next buffer's wire takes 0.80 ns. The worst slews are on the control trunk's
branch inputs (1.401 ns at ss), whose single net spans the band from the west channel to the east end. The two
capacitance misses are bank outputs that drive their buffers in the die-edge channel. ``runs/worst_paths.txt`` has the
worst setup path and the worst hold paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains of 520 to 521 flops, 2,054 bits),
``xcheck`` passed (4 runs), ``check-clock`` failed at ss (3.565 ns, 0.726 ns; 1.305 ns and 0.318 ns at ff),
``check-rc`` failed on the long nets (every layer within 2.9% at both corners, 71.8% of nets over 100 um within 15% at
ss and 74.8% at ff, against 90%), and ``check-margins`` failed (the clock tree stage less its margin is 1.125 ns more
optimistic than the signed-off -1.100 ns).

Ninth run, third ECO round with a setup margin of 0.05 ns (not recorded)
------------------------------------------------------------------------

The ninth run is on a scratch run directory: the recorded eighth run's database as the second round's output, its
extraction, and the third ECO round (``flow/eco_final.tcl``, ``routing.rst``, last section) with the whole-block route
and a setup margin of 0.05 ns, then the GDS by ``make``. It was made in a scratch checkout of commit b31d043 with the
build folder pointing at that run directory, so the lock check had nothing to compare. It read SIGNOFF FAIL with 24
checks passed: ``clocks`` failed only on the pending clock-slew row, since no clock pin was over 150 ps any more, and
``record`` on the setup figure's change; antenna, slack and electrical were open.

- setup at ss in ``func``: -0.632 ns on 7 endpoints (-1.501 ns in all), from ``u_scheduler.request[67]`` to
  ``request[92]``; hold met, +0.022 ns at ff
- slew: 114 pins over at ss and 1 at tt; capacitance: the same two SRAM outputs
- antenna: 80 nets; DRC and LVS clean
- ``check-clock`` at ss: 3.577 ns and 0.901 ns

Tenth run, the committed flow with the third ECO round, the recorded one
------------------------------------------------------------------------

The same round with the committed setup margin of 0.3 ns, in its own scratch run directory, read -0.426 ns on 2
endpoints in the same kind of scratch checkout. Its final views (``6_final.odb``, ``.def``, ``.v`` and the GDS) were
copied into ``build/flow`` beside the second round's database that they were made from; ``make`` writes the same files
there, since the round's extraction in ``build/flow`` is the one that the run directory read (byte for byte, apart from
the date in the header) and the run's scripts differ from the commit only in comments, in the name of the round's
setup-margin setting (0.3 ns in both), and in the commit's setting that selects the whole-block route, which the run's
script called directly. With the clock-slew row taken out of ``signoff/pending`` and the other rows brought to the new figures,
the run was made again in the project's own checkout and recorded in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 402 s
    PASS  drc          3 of 3 items passed, 628 s
    SIGNOFF OPEN assabet_voq (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run (previous record)
     - Tenth run
   * - setup at ss, ``func`` (ns)
     - -1.101, 11 endpoints
     - -0.426, 2 endpoints
   * - hold, worst (ns)
     - met, +0.064
     - met, +0.053 at ff
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.565 and 0.726
     - 3.564 and 0.789
   * - clock slew at tt
     - 158 ps, 20 pins over
     - within 150 ps at every pin
   * - slew misses at ss
     - 268
     - 105
   * - capacitance misses at ss
     - 2 (die-edge SRAM outputs)
     - 2 (the same)
   * - antenna nets
     - 79
     - 81
   * - power, IR drop
     - 73.1 mW, 0.11% on VPWR and 0.12% on VGND
     - 73.2 mW, 0.11% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - cell area (um2)
     - 370,782
     - 371,689
   * - DRC, LVS
     - clean
     - clean

The worst setup path runs from ``u_scheduler.request[67]`` to ``request[28]``, a deep path of the round-robin scheduler
that crosses the band through a chain of long-wire buffers. The worst slew is now at ``wire20730/A`` (1.279 ns at ss), a
long-wire buffer at the die's south edge whose input net comes 510 um from the band; the control trunk's branches are
within the limit. ``runs/worst_paths.txt`` has the worst setup path and the worst hold paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains of 520 to 521 flops, 2,054 bits), ``xcheck``
passed (4 runs), ``check-clock`` failed at ss (3.564 ns, 0.789 ns; 1.304 ns and 0.337 ns at ff), ``check-margins``
failed (place and the clock tree stage, less their margins, are 0.304 ns and 0.451 ns more optimistic than the
signed-off -0.426 ns). ``check-rc`` reads the global route and detailed route stages' databases, which this round does not change, so
it was not run again: its figures stand from the eighth run.

Eleventh run, the committed flow with the fourth ECO round (recorded at f388421)
--------------------------------------------------------------------------------

The fourth round without diodes, its route stage and the mend (``routing.rst``, last section) ran at 7 threads in a
scratch run directory from the tenth run's database and extraction, which are the third round's output and its
extraction in the committed chain (``6_3_eco.odb`` and ``parasitics/6_3_eco``, renamed in ``build/flow`` from the
tenth run's ``6_final`` files). The route stage's database, the mend's final views and the GDS (``make`` in a stage
folder that named them ``6_final``) were copied into ``build/flow``. A first whole run in a scratch checkout of commit
ef97f0f read the figures below with the lock not compared; with the pending rows brought to them, the run was made
again in the project's own checkout and recorded in ``runs/signoff.csv``, with the same figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 516 s
    PASS  drc          3 of 3 items passed, 808 s
    SIGNOFF OPEN assabet_voq (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth run (previous record)
     - Eleventh run
   * - setup at ss, ``func`` (ns)
     - -0.426, 2 endpoints
     - -0.178, 8 endpoints (-0.766 in all)
   * - hold, worst (ns)
     - met, +0.053 at ff
     - met, +0.062 at ff
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.564 and 0.789
     - 3.540 and 0.522
   * - slew misses
     - 105 at ss, 1 at tt
     - 56 at ss (15 nets), none at tt
   * - capacitance misses at ss
     - 2 (die-edge SRAM outputs)
     - none
   * - antenna nets
     - 81
     - 86 (54 of them the same nets)
   * - power, IR drop
     - 73.2 mW, 0.11% on VPWR and 0.12% on VGND
     - 73.3 mW, 0.11% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - cell area (um2)
     - 371,689
     - 373,112
   * - wire length (m)
     - 2.507
     - 2.501
   * - DRC, LVS
     - clean
     - clean

The worst setup path runs from ``u_scheduler.request[1]`` to ``request[25]``, the scheduler's deep path, which still
crosses the band through the placement's and the global route stage's long-wire buffers and one of the round's
long-net repeaters; the next two endpoints are SRAM paths (bank 2's output to bank 0, -0.165 ns; ``read_next[7]`` to
bank 2, -0.120 ns), which rest on the derated typical view. The worst slew is at ``_49203_/A1`` (1.099 ns at ss) on
``_09486_``, a merged net of a chain that the round took out, routed 1,291 um for a pins' box of 821 um.
``runs/worst_paths.txt`` has the worst setup path and the worst hold paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains, 2,054 bits), ``xcheck`` passed (4 runs),
``check-clock`` failed at ss on the insertion delay alone (3.540 ns, 0.522 ns; 1.280 ns and 0.228 ns at ff), and
``check-margins`` failed (place and the clock tree stage, less their margins, are 0.056 ns and 0.203 ns more optimistic
than the signed-off -0.178 ns). ``check-rc`` reads the global route and detailed route stages' databases, which the
ECO rounds do not change, so it was not run again: its figures stand from the eighth run. The extraction of the final
database by ``flow/extract.tcl`` equals the sign-off run's at ss and ff, line for line below the header.

Twelfth run, the committed flow with the fifth ECO round, recorded before the thirteenth
----------------------------------------------------------------------------------------

The fifth round (``routing.rst``, last section) ran at 8 threads in a scratch run directory on the eleventh run's
database and its extraction by ``flow/extract.tcl``, which equals the sign-off run's; in the committed chain these are
the fourth round's mend (``6_4_mend.odb``, renamed in ``build/flow`` from the eleventh run's ``6_final.odb``) and its
extraction. The scratch run used the committed script of commit 6c49ec1 under other names for its input and output.
Its final views and the GDS (``make`` in a stage folder that named them ``6_final``) were copied into ``build/flow``.
The whole run was made in a scratch checkout of commit 327668a with 14 jobs (the configuration, constraints and lock
are those of the recording commit), and recorded there in ``runs/signoff.csv``, which was copied into the project::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 517 s
    PASS  drc          3 of 3 items passed, 775 s
    SIGNOFF OPEN assabet_voq (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh run (previous record)
     - Twelfth run
   * - setup at ss, ``func`` (ns)
     - -0.178, 8 endpoints (-0.766 in all)
     - -0.104, 4 endpoints (-0.288 in all)
   * - hold, worst (ns)
     - met, +0.062 at ff
     - met, +0.063 at ff
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.540 and 0.522
     - 3.538 and 0.532
   * - slew misses
     - 56 at ss (15 nets)
     - 12 at ss (5 nets)
   * - capacitance misses
     - none
     - none
   * - antenna nets
     - 86
     - 89 (85 of them the same nets)
   * - power, IR drop
     - 73.3 mW, 0.11% on VPWR and 0.12% on VGND
     - 73.3 mW, 0.11% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - cell area (um2)
     - 373,112
     - 373,587
   * - wire length (m)
     - 2.501
     - 2.503
   * - DRC, LVS
     - clean
     - clean

The worst setup path runs from bank 2's ``dout0[20]`` to bank 0's ``addr0[4]``, the descriptor chase path across the
band, which rests on the SRAMs' derated typical view; the scheduler's deep path (``u_scheduler.request[1]`` to
``request[89]``) reads -0.090 ns. The worst slew is at ``_39254_/C1`` (1.068 ns at ss) on ``_08094_``, an ``o211ai_4``'s
net routed 395 um for a pins' box of 164 um. ``runs/worst_paths.txt`` has the worst setup path and the worst hold
paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains, 2,054 bits), ``xcheck`` passed (4 runs),
``check-clock`` failed at ss on the insertion delay alone (3.538 ns, 0.532 ns; 1.279 ns and 0.230 ns at ff), and
``check-margins`` failed on the clock tree stage alone (less its margin, 0.129 ns more optimistic than the signed-off
-0.104 ns; place, less its margin, is now 0.018 ns below it). ``check-rc`` was not run again: the ECO rounds do not
change the databases that it reads, and its figures stand from the eighth run.

Thirteenth run, the committed flow with the sixth ECO round, recorded before the fourteenth
------------------------------------------------------------------------------------------

The sixth round (``routing.rst``, last section) and its mend stage ran as ``make`` runs them, at 14 threads in a
scratch run directory, on the twelfth run's database and its extraction by ``flow/extract.tcl``, which equals the
sign-off run's; in the committed chain these are the fifth round's output (``6_5_eco.odb``, renamed in ``build/flow``
from the twelfth run's ``6_final.odb``) and its extraction (``parasitics/6_5_eco``, copied from the twelfth run's
sign-off SPEF at ss and ff). The scripts were those of commit b889c2d. The final views and the GDS (``make`` in a stage
folder that named them ``6_final``) were copied into ``build/flow``. The whole run was made in a scratch checkout of
commit 198ca64 with 14 jobs (whose pending file no longer had the setup row, since the flow's own extraction read
+0.053 ns), and recorded there in ``runs/signoff.csv``, which was copied into the project::

    PASS  slack        36 of 36 items passed, 69 s
    OPEN  antenna      0 of 1 items passed, 60 s
    OPEN  electrical   17 of 19 items passed, 68 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  drc          3 of 3 items passed, 644 s
    SIGNOFF OPEN assabet_voq (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth run (previous record)
     - Thirteenth run
   * - setup at ss, ``func`` (ns)
     - -0.104, 4 endpoints (-0.288 in all)
     - met, +0.052 (``u_scheduler.request[1]`` to ``request[89]``)
   * - hold, worst (ns)
     - met, +0.063 at ff
     - met, +0.051 at ff
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.538 and 0.532
     - 3.520 and 0.635
   * - slew misses
     - 12 at ss (5 nets)
     - 11 at ss (2 nets), none at tt or ff
   * - capacitance misses
     - none
     - none
   * - antenna nets
     - 89
     - 11 (5 of them clock nets)
   * - power, IR drop
     - 73.3 mW, 0.11% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
     - 73.3 mW, 0.12% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - cell area (um2)
     - 373,587
     - 374,170
   * - wire length (m)
     - 2.503
     - 2.503
   * - DRC, LVS
     - clean
     - clean

Setup and hold are met in both modes at every corner for the first time. The worst setup path is the scheduler's
deep path (``u_scheduler.request[1]`` to ``request[89]``, +0.052 ns); every path between the SRAM banks meets, the
worst bank 2's own (``addr0[2]``, +0.06 ns on the flow's extraction). The slew misses are on the nets driven by
``_36064_`` (0.786 ns at ``_38721_/B`` and its four other loads, ``max_cap19705`` among them) and ``_36098_`` (0.750
ns, at the limit). The 11 antenna nets are 5 clock nets (the stamp clocks of age queues 81 and 90, the credit clock of
destination 1, and the control trunk's corner net and its repeater's net), the two SRAM data inputs whose diodes the
round took out (set down 52 and 59 um from their pins), two nets whose diodes it took out for longer guides
(``net16649``, ``net13931``), and ``net18881`` and ``net16986`` on met1. ``runs/worst_paths.txt`` has the worst setup
path and the worst hold paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains), ``xcheck`` passed (4 runs), and
``check-clock`` failed at ss (3.520 ns, latest at ``u_age_monitor.g_queue[83].stamp[8]``, and 0.635 ns of skew,
earliest at ``u_axi_ctrl.g_dest[5].credit_limit[1]`` on 2.885 ns, after the mend's new route of the control clock's
trunk; 1.280 ns and 0.274 ns at ff). ``check-margins`` passed for the first time: every stage, less its margin, lies at or below the signed-off +0.053 ns,
the closest the clock tree stage by 0.028 ns. ``check-rc`` was not run again: the ECO rounds do not change the databases
that it reads, and its figures stand from the eighth run.

Fourteenth run, the committed flow with the seventh ECO round, the recorded one
-------------------------------------------------------------------------------

The seventh round and its mend stage (``routing.rst``, last section) ran as ``make`` runs them, at 4 threads in a
scratch run directory, on the thirteenth run's database (``6_6_mend.odb`` in ``build/flow``, a copy of that run's
``6_final.odb``, which the sixth round's mend now writes under that name) and its extraction by ``flow/extract.tcl``
(``parasitics/6_6_mend``, made in ``build/flow`` by hand with the command of ``make``'s rule; it equals the
extraction that ``check-clock`` made of that run). The scripts were those of commit cc9ee6b. The GDS and pictures were made by ``make`` in a stage folder
that named the round's output ``6_final``, and the final views were copied into ``build/flow``. The whole run was made
in a scratch checkout of commit d28453b, whose pending file keeps only the project's own ``check_rc`` row, with 11
jobs, and recorded there in ``runs/signoff.csv``, which was copied into the project::

    PASS  antenna      1 of 1 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  lvs          11 of 11 items passed, 420 s
    PASS  drc          3 of 3 items passed, 675 s
    SIGNOFF PASS assabet_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth run (previous record)
     - Fourteenth run
   * - setup at ss, ``func`` (ns)
     - met, +0.052
     - met, +0.053 (``u_scheduler.request[1]`` to ``request[89]``)
   * - hold, worst (ns)
     - met, +0.051 at ff
     - met, +0.050 at ff (``u_axi_ctrl.dest_reserve[3]`` to ``u_core.u_enqueue.reserve_target[3]``)
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.520 and 0.635
     - 3.481 and 0.540
   * - slew misses
     - 11 at ss (2 nets)
     - none; worst 0.7316 ns at ss (``u_bank0``'s ``addr0[5]``)
   * - capacitance misses
     - none
     - none; worst 26.82 fF against 27.56 fF (``u_bank0``'s ``dout0[31]``)
   * - antenna nets
     - 11 (5 of them clock nets)
     - none
   * - power, IR drop
     - 73.3 mW, 0.12% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
     - 73.3 mW, 0.12% on VPWR (2.1 mV) and 0.12% on VGND (2.2 mV)
   * - cell area (um2), placed cells
     - 374,170, 45,670
     - 374,216, 45,680
   * - wire length (m)
     - 2.503
     - 2.503
   * - DRC, LVS
     - clean
     - clean

The verdict is SIGNOFF PASS: every check of the command passed in both modes at every corner, or had nothing to judge.
``runs/worst_paths.txt`` has the worst setup path and the worst hold paths at tt and ff.

The project's own checks on this database: ``scan-shift`` passed (8 chains), ``xcheck`` passed (4 runs),
``check-clock`` passed (3.481 ns at ss, latest at ``u_core.u_release.u_stats.u_sram/clk0``, and 0.540 ns of skew,
earliest at ``u_axi_ctrl.g_dest[9].credit_limit[0]`` on 2.940 ns; 1.280 ns and 0.260 ns at ff), and
``check-margins`` passed (every stage, less its margin, at or below the signed-off +0.053 ns, the closest the clock
tree stage by 0.028 ns). ``check-rc`` was run again, with the script's new breakdown, on the same global and detailed
route databases as before (the ECO rounds do not change them) and failed as before: every layer within 2.9%, and
71.8% (ss) and 74.8% (ff) of nets over 100 um within 15% against 90% (``runs/rc_correlation.txt``).

Scratch sign-off of the west-end run (not a record)
---------------------------------------------------

The run with the west-end blockage (``routing.rst``, west end of the band) was taken through fill, extraction, the
hold round and the ECO as committed at 4f2aa18 (``eco.tcl`` and ``eco_common.tcl`` of that commit), at 6 threads in a
scratch folder, and the whole ``signoff run`` was made on it with 6 jobs. It is not a record: the folder's placement
came from a copy of the global placement script with the blockage, the clock tree stage had the margin of 0.4 ns, and
the checkout sat outside the folder beside which the command finds the lock, so ``lock`` read N/A.

.. code-block:: text

   route stage (fill):          antennas on the detailed wires: 65 nets over the ratio, left to the ECO
   hold round at ff:            crossings -0.102 ns -> +0.059 ns
   ECO, before (own extraction): setup -0.351 ns (TNS -0.886 ns), 171 slew, 7 capacitance, 65 antenna misses
   ECO, after its repair:        setup +0.085 ns, 62 slew; 9 SRAM outputs and 18 SRAM inputs buffered
   ECO, before its route:        setup -0.069 ns on the placement estimate, 6 slew
   ECO route (269 changed nets, 119 diodes): 6399 3620 3510 204 14 7 7 0; antenna rounds of 5 and 1 nets: 0 markers, 0 antenna nets

   FAIL  electrical   17 of 19 items passed: slew 78 pins over at ss in both modes, worst 1.206 ns (at most 0.75)
   FAIL  slack        35 of 36 items passed: setup -0.35956 ns at ss in func, bank 2's dout1[0] to the release's
                      out_data[0][0]; 3 of 7949 endpoints miss, by 0.6309 ns in all
   FAIL  record       (no --record; the figures differ from the fourteenth run's)
   PASS  design, size, structure, equiv, antenna, placement, grid, crossings, bench, routing, macros, coverage,
         power, parasitics, corners, ir, exceptions, constrained, clocks, sdc, gatesim (24 of 24), rtl, lvs,
         mutants, drc, goals
   SIGNOFF FAIL assabet_voq (not signed off): 26 passed; failed: slack, electrical, record

Its figures: hold +0.052 ns at ff, clock arrival 3.143 ns and skew 0.413 ns at ss, 33,374 placed cells on 280,694 um2,
1.830 m of wire, 69.0 mW and 0.123% IR drop (both estimates, from the SRAMs' stated power), DRC and LVS clean. It is
the first whole sign-off run of the port-1 store's RTL, and its ``gatesim`` passed on the final netlist.

The setup miss came mostly from the ECO itself: its design repair on the placement estimate put a ``clkbuf_1``
(``wire15329``, 0.52 ns of slew, 0.60 ns of delay) behind the ``a221oi_4`` on that path after the timing repair had
brought it to +0.085 ns, and the ECO now repairs setup once more after that repair (875a072). The same ECO run again
with that change, from the same hold round, read +0.210 ns before its route (placement estimate), routed clean in 8
passes with antenna rounds of 5 and 1 nets, and its whole ``signoff`` run read setup -0.11935 ns on the same path (1
of 7,949 endpoints), hold +0.052 ns, the same 78 slew pins, and passed the other 26 checks. The second repair had only
taken ``wire15329`` to ``clkbuf_2``, and the route of the changed nets cost the path about 0.3 ns against the placement
estimate. The path launches on the falling edge at bank 2, the west bank, whose read clock the tree delays by a
``clkbuf_4`` (0.23 ns), and crosses the band through nine long-wire buffers (2.4 ns) to the release's ``out_data``. The 78 slew pins lie on nets that the ECO's repair does not
change: the ``test_mode`` input buffer's net (1.206 ns at five loads; the flow's constraints hold ``test_mode`` at 0,
so the repair reads the net as a constant and leaves it), the control clock's corner and branch nets (clock nets,
which the repair leaves to the tree), SRAM ``din0`` pins of all six macros, and a few long nets of the placement's
repair buffers. Each of these needs its fix before the route: the test mode's net repaired with its case analysis
lifted during the flow, the control trunk sized in the clock tree stage, and the long nets buffered with a slew margin
at the global route stage (``routing.rst``).

Fifteenth run, the frame-count RTL (not signed off)
------------------------------------------------------

The frame-count RTL (DR-22) with the flow of this round went through three whole ``make signoff SIGNOFF_FLAGS=--record``
runs in one fresh clone under the folder beside which ``signoff`` finds the lock, at 8 threads. The first (commit
5528339) built everything after the floorplan, which it took from an earlier fresh clone of the same RTL and floorplan
inputs, and each later run pulled one ECO commit and rebuilt only the ECO, the GDS and the checks:

.. code-block:: text

   5528339  route clean in 13 passes, ECO route clean   28 passed, electrical FAIL: place13459/A 0.7664 ns (one net)
   070b10d  ECO design repair with a 10% margin         28 passed, electrical FAIL: stat_data[6]/D 0.7567 ns (one net)
   69dc901  buffer halfway on each long net over that   not ended: stopped in its ECO route with one marker left

The first run's figures (``report.json`` of that run; its ``runs/signoff.csv`` was not committed, so the recorded run
stays the fourteenth):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourteenth run (recorded)
     - Run of 5528339
   * - setup at ss, ``func`` (ns)
     - +0.053
     - +0.147 (bank 2's ``dout1[28]`` to bank 0's ``addr1[6]``, the chase)
   * - hold, worst (ns)
     - +0.050 at ff
     - +0.046 at ff
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.481 and 0.540
     - 3.269 and 0.467 (1.215 and 0.217 at ff)
   * - slew misses at ss
     - none
     - 2 pins on one net: ``place13459/A`` and its diode at 0.7664 ns
   * - power, IR drop
     - 73.3 mW, 0.12% on VPWR and VGND
     - 70.4 mW, 0.117% on VPWR (2.1 mV), 0.124% on VGND (2.23 mV)
   * - cell area (um2), placed cells
     - 374,216, 45,680
     - 290,698, 34,438
   * - wire length (m)
     - 2.503
     - 1.807
   * - DRC, LVS, antennas
     - clean
     - clean

Its own checks: ``xcheck`` passed (4 runs), ``scan-shift`` passed (8 chains of 470 to 471 flops, 2,049 bits),
``check-clock`` passed, ``check-margins`` passed (every stage less its margin at or below the signed-off +0.147 ns, the
closest the global route stage by 0.127 ns), and ``check-rc`` failed (met3's estimate 6.2% above its extraction at ss;
72.7% and 74.2% of long nets within 15%). The second run's ECO (design repair with a 10% margin) mended that net, and
its sign-off passed every check up to LVS, failed electrical on ``stat_data[6]``'s D (0.7567 ns, 788 um behind a
``buf_8``, 0.727 ns on the route's own extraction, which the repair with the margin did not change), and was stopped
in DRC to start the third. The third run's ECO buffers each such net halfway (15 nets on the same hold round in a
scratch session); its route left one metal spacing marker between ``u_age_monitor.g_queue[22].stamp[8]`` and the
clock leaf net of that queue's stamp gate after both attempts, and the run was stopped in its antenna rounds, before
the mend, when the session that ran it ended.

``runs/route.png`` is the metal of the second run's GDS (``flow/route_picture.py``), and ``runs/place.png`` the
placement of the same clone (``flow/picture.py`` on ``3_place``), with the far-side buffers in the channels.

Sixteenth run, set-up 1.1 and the ECO's clock steps, the recorded one
-----------------------------------------------------------------------

Three whole ``make signoff SIGNOFF_FLAGS=--record`` runs of the frame-count RTL with technology set-up 1.1 (layer
capacitance refitted on the frame-count layout, ``doc/technology.rst``) and the design repair at global route aiming
20% below the slew and capacitance limits, each in a fresh clone under the folder beside which ``signoff`` finds the
lock, at 8 threads. The first (commit cc3c911) built everything from synthesis. The second (e4575bf) and the third
(50c587e) change only the ECO: each started in a clone of its own commit from a copy of the first clone's stages up to
the detailed route, with the clone's files dated before them and the changed ECO scripts after, so that ``make``
rebuilt the hold round, the ECO, the GDS and every check, which is what it rebuilds for those commits from a clean
checkout. The stages before the ECO repeat exactly at the pinned thread count.

.. code-block:: text

   stage summaries (all three): synthesis 27,175 cells; placement +0.743 ns at 56.5%; clock tree +0.578 ns at 59.2%;
       global route +0.162 ns at 60.6% (489 slew misses found with the margin: 401 cells resized, 206 buffers);
       detailed route clean in 14 passes (43 minutes); 51 antenna nets left to the ECO
   ECO, before (own extraction): setup +0.027 ns, hold +0.107 ns, 30 slew, 3 capacitance misses (75 slew on the
       frame-count layout with set-up 1.0)

   cc3c911  ECO as before                        27 passed; electrical FAIL (net14500, 0.7679 ns), clocks FAIL
                                                 (150.8 ps at tt, one leaf net); check-clock FAIL (skew 0.748 ns)
   e4575bf  second design repair 20% below the   SIGNOFF PASS, 29 passed; check-clock FAIL (skew 0.725 ns)
            limits; clock drivers sized up
   50c587e  clock balance delay buffer           SIGNOFF PASS, 29 passed; every own check but check-rc passes

In the first run ``net14500`` was a net that the ECO had made: ``wire14504`` (a ``buf_6``) drove 715 um to four loads,
two of them diodes, under the limit on the placement estimate of the ECO's second design repair and 0.768 ns at
sign-off. The clock slew miss was one leaf net of the tree builder, ``clknet_2_3__leaf_clock_tap_8`` (seven registers
behind a ``clkbuf_8``, 150.8 ps at tt and 253.8 ps at ss), and the skew came from that net (latest, 3.394 ns) and from
``u_axi_ctrl.stat_queue[4]``, a single control register on a control tap's own net (earliest, 2.646 ns, 0.19 ns
before the next). The second run's ECO repairs the new nets on the placement estimate 20% below the limits and sizes
up the driver of each clock net with a register clock pin over 0.225 ns at ss (it also sized up the four SRAM port-0
mouth buffers and two leaves of tap 15, since it judged every pin then; the third judges register clock pins only and
sized up the one leaf driver). The third puts a ``clkbuf_4`` in front of the clock pins that arrive more than 0.55 ns
(derated) before the latest, which took ``stat_queue[4]`` alone.

The third run, of commit 50c587e, is the recorded one (``runs/signoff.csv``)::

    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  clocks       13 of 13 items passed, 143 s
    PASS  lvs          11 of 11 items passed, 453 s
    PASS  drc          3 of 3 items passed, 701 s
    SIGNOFF PASS assabet_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourteenth run (previous record)
     - Sixteenth run
   * - setup at ss, ``func`` (ns)
     - +0.053
     - +0.106 (``u_scheduler.request[8]`` to ``g_dest[7].outstanding[5]``)
   * - hold, worst (ns)
     - +0.050 at ff
     - +0.020 at ff (``u_axi_ctrl.g_class[2].frame_size[1]`` to ``u_core.u_enqueue.frame_size[11]``)
   * - clock insertion and skew at ss, ``check-clock`` (ns)
     - 3.481 and 0.540
     - 3.377 and 0.539 (1.269 and 0.265 at ff)
   * - clock pin slew at tt
     - passed
     - 138.6 ps (at most 150)
   * - slew and capacitance
     - worst 0.7316 ns, 26.82 fF
     - worst 0.737 ns (bank 2's ``addr1[0]``), 21.36 fF (bank 3's ``dout1[20]``)
   * - power, IR drop
     - 73.3 mW, 0.12% on VPWR and VGND
     - 70.1 mW, 0.116% on VPWR (2.1 mV), 0.124% on VGND (2.23 mV)
   * - cell area (um2), placed cells
     - 374,216, 45,680
     - 291,211, 34,208
   * - wire length (m)
     - 2.503
     - 1.831
   * - DRC, LVS, antennas
     - clean
     - clean

The project's own checks on this database: ``xcheck`` passed (4 runs), ``scan-shift`` passed (8 chains of 470 to 471
flops, 2,049 bits), ``check-clock`` passed (3.377 ns at ss, latest at ``u_core.u_queue_state.ctx_word[0][22]``, and
0.539 ns of skew, earliest at ``u_axi_ctrl.write_data[15]`` on 2.838 ns), ``check-margins`` passed (the closest the
global route stage, 0.094 ns below the signed-off +0.106 ns), and ``check-rc`` failed on its long-net part only:
every layer within 0.8% of its extraction, and 70.3% (ss) and 71.6% (ff) of nets over 100 um within 15% against 90%
(``runs/rc_correlation.txt``, ``signoff/pending``). One mutant of the draw survives (29 of 30), the reset of
``stat_ack``. ``runs/worst_paths.txt`` has the worst setup path and the worst hold paths at tt and ff,
``runs/route.png`` is the metal of this run's GDS and ``runs/place.png`` its placement.

The hand-off views were built from this run's database with ``make handoff`` at commit 7b078f7 (its Makefile change
only lets ``SIGNOFF_OUT`` take its default), and ``make handoff-readback`` passed at ss and ff; its self-test failed as
it must (``fab_valid`` at -1.686 ns against its budget). The figures are in ``doc/integration.rst``.

