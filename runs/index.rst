Runs
====

Each run that decided something has a record beside this table. Figures are at ss_100C_1v60 in ``func`` with 5% OCV and
the SRAMs' typical view derated by 10%, so every figure that rests on the SRAMs is an estimate. Placement figures use ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Classes
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 3, 4, 5
     - synthesis
     -
     -
     -
     -
     -
     - 230,000 to 281,000
     - ``synthesis.rst``
   * - placement at 4 classes, first
     - 4
     - detailed placement
     - -1.617
     - -5.27
     - not run
     -
     -
     -
     - ``placement.rst``
   * - placement at 4 classes, last
     - 4
     - detailed placement
     - +0.357
     - 0
     - not run
     -
     -
     -
     - ``placement.rst``
   * - placement at 3 classes
     - 3
     - detailed placement
     - +0.729
     - 0
     - not run
     -
     -
     - 243,000 at synthesis, 57.2% utilization after repair
     - ``placement.rst``
   * - place, -skip_io, density 0.50
     - 3
     - detailed placement
     - +0.439
     - 0
     - not run
     - 9,543 (probe)
     -
     - 56.2% after repair
     - ``congestion.rst``
   * - clock tree and global route on it
     - 3
     - global route (50 iterations)
     - -1.107 after the tree
     - -26.9
     -
     - 9,330
     -
     - 61.2% after the tree
     - ``congestion.rst``
   * - place, timing-driven and routability phases
     - 3
     - detailed placement
     - +0.771
     - 0
     - not run
     - 0 (probe)
     -
     - 53.9% after repair
     - ``congestion.rst``
   * - stock clock tree
     - 3
     - clock tree
     - +0.046
     - 0
     - repaired
     -
     -
     - 57.2%
     - ``clock_tree.rst``
   * - designed tree, control gate at the centre
     - 3
     - global route
     - -0.558
     - -1.08
     - repaired
     - 0
     -
     - 57.0%
     - ``clock_tree.rst``, ``routing.rst``
   * - same tree, antennas after timing repair
     - 3
     - global route
     - -2.097
     - -7.67
     - repaired
     - 0
     -
     - 56.7%
     - ``routing.rst``
   * - control spine, met1 adjustment 0.5
     - 3
     - global route
     -
     -
     -
     - 3,941
     -
     -
     - ``routing.rst``
   * - first detailed route
     - 3
     - detailed route, 2 iterations (stopped)
     - -2.097 at global route
     -
     -
     - 0
     - 46,523
     -
     - ``routing.rst``
   * - control spine, routed
     - 3
     - detailed route and sign-off
     - -1.932 at sign-off
     - -170.1
     - -0.082 at ff
     - 0
     - 0 (84 antenna nets)
     - 341,571 um2 of cells, 56.9% at global route
     - ``routing.rst``, ``signoff.rst``
   * - fitted RC and clock leaf buffers, from the floorplan
     - 3
     - detailed route, tenth pass (stopped)
     - -1.145 at global route
     - -5.27
     - repaired at global route
     - about 90 after the repair
     - 5,275 markers after the tenth pass
     - 386,427 um2 of cells with taps and diodes, 61.7% at global route
     - ``fitted_rc.rst``, ``clock_tree.rst``, ``routing.rst``
   * - corner buffers on the clock trunks (trial B), first global route only
     - 3
     - global route, no repair
     - -1.437
     -
     -
     - 0 after 25 extra iterations
     -
     - 59.6% after the tree
     - ``clock_trunk.rst``
   * - same tree, global route stage, channels open to legalization
     - 3
     - global route
     - -9.259
     - -63.8
     - repaired
     - 361 on a full reroute
     -
     - 62.2%
     - ``routing.rst``
   * - same, channels blocked in the repair's legalization
     - 3
     - global route
     - -3.118
     - -50.6
     - repaired
     - left by the incremental route
     -
     - 62.2%
     - ``routing.rst``
   * - same, clock nets special and cells fixed in the antenna repair
     - 3
     - detailed route, eleventh pass (not finished)
     - -4.779 at global route
     - -47.6
     - repaired
     - left by the incremental route
     - 2,689 markers after the eleventh pass
     - 61.7%
     - ``routing.rst``
   * - placement target held to 0.75, first global route only
     - 3
     - global route, no repair
     - -1.733
     - -39.0
     -
     - 0
     -
     - 59.3% after the tree
     - ``placement_density.rst``
   * - same, global route stage
     - 3
     - global route
     - -0.853
     - -13.8
     - repaired
     - left by the incremental route
     -
     - 61.2%
     - ``placement_density.rst``
   * - same placement, detailed route
     - 3
     - detailed route, ECO stopped
     - -2.910 routed, -1.645 after the ECO's repair
     - -65.6 routed
     - +0.036 routed
     -
     - 0 after 19 passes; ECO route 266 after 11 passes
     - 61.2% at global route
     - ``routing.rst``
   * - layer adjustments 0.15, 0.25, 0, 0.05
     - 3
     - detailed route, fourth pass (stopped)
     - -0.242 at global route
     - -0.242
     - repaired
     - 0
     - 62,013 markers after the third pass
     - 60.6%
     - ``routing.rst``
   * - placement target held to 0.75, ECO with the whole block routed again
     - 3
     - ECO's antenna round (stopped)
     - -1.645 on the ECO's estimate
     -
     - +0.075 on the ECO's estimate
     -
     - 0 after 14 passes; antenna round 438 after 10
     -
     - ``routing.rst``
   * - same routed block, renaming only, sign-off run (recorded)
     - 3
     - GDS, sign-off
     - -2.910
     - -65.6
     - -0.188 at tt, -0.181 at ff
     -
     - 0 DRC, LVS clean
     - 368,635 um2 of cells, 75.0% by the sign-off's count
     - ``signoff.rst``
   * - ECO with antennas ahead of the whole-block route, first round, sign-off run (not recorded)
     - 3
     - ECO's hold round (stopped), GDS, sign-off
     - -5.365
     - -42.7
     - -0.295 at tt, -0.245 at ff
     -
     - 0 after 17 passes; hold round 10 after 26; LVS clean
     -
     - ``routing.rst``, ``signoff.rst``
   * - ECO keeping the guides, trial, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -1.869
     - -14.6
     - -0.177 at tt, -0.123 at ff
     -
     - 0 after 20 passes; LVS clean
     - 370,970 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - ECO keeping the guides, with straight guides for 11 nets led out of the band, trial, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.601
     - -5.06
     - met (0.071 at ff)
     -
     - 0 after 17 passes; LVS clean
     - 370,970 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - straight guides for 16 nets in the detailed route, committed ECO stage (hold round at ff, timing round, whole-block route with guides and clock wires kept), sign-off run (recorded)
     - 3
     - GDS, sign-off
     - -1.101
     - -3.68
     - met (+0.064)
     -
     - detailed route 0 after 17 passes; ECO route 0 after 48; 0 DRC, LVS clean
     - 370,780 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - committed ECO stage on the block without straight guides, trial, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.951
     - -3.64
     - met (+0.047)
     -
     - 0 after the ECO's route; LVS clean
     - 371,310 um2 of cells
     - ``routing.rst``
   * - third ECO round on the second round's extraction, route of the changed nets among the kept wires, trials (stopped)
     - 3
     - ECO route (stopped)
     - +0.055 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 32 markers on 16 nets left after ten passes; tear-ups did not clear them
     -
     - ``routing.rst``
   * - third ECO round with the whole-block route, setup margin 0.05 ns, trial, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.632
     - -1.50
     - met (+0.022 at ff)
     -
     - 0 after 27 passes; LVS clean
     - 371,287 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - third ECO round with the whole-block route, setup margin 0.3 ns (committed), sign-off run (recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.426
     - -0.85
     - met (+0.053 at ff)
     -
     - 0 after 31 passes; 0 DRC, LVS clean
     - 371,689 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - fourth ECO round trial: all 39 detoured chains out, 54 SRAM outputs buffered, 20% slew and capacitance margins, antennas at 30% in five rounds (stopped)
     - 3
     - ECO route (stopped)
     - +0.053 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 363 markers after 26 passes
     -
     - ``routing.rst``
   * - the same with the clock balance and antennas at 10% in three rounds (stopped)
     - 3
     - ECO route (stopped)
     - +0.053 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 19,854 markers after 5 passes, the course of the run above
     -
     - ``routing.rst``
   * - fourth ECO round trial: 9 chains out, 7 SRAM outputs buffered, clock balance, the third round's margins (committed as ``make eco-last``)
     - 3
     - ECO route (router exception)
     - +0.325 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 79 markers in the 21st pass, then a C++ exception; nothing saved
     -
     - ``routing.rst``
   * - long nets split on the tenth run's database and extraction (63 repeaters, 7 SRAM output buffers), route of the 140 changed nets among the kept wires, trial, own extraction at ss
     - 3
     - ECO route
     - -0.486 on its extraction
     - -1.89
     -
     -
     - 0 after nine passes
     -
     - ``routing.rst``
   * - fourth ECO round as committed in 3751dc8, route stopping after 20 passes to save its wires
     - 3
     - ECO route (router exception)
     - +0.325 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 72 markers after 15 passes, then the same exception in the 16th
     -
     - ``routing.rst``
   * - the same with the long nets split, route as a stage of its own from the saved database, second route after 13 passes
     - 3
     - ECO route (stopped with markers)
     - +0.326 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 168 markers after 13 passes; the second route kept the first one's count of passes and ended with 228
     -
     - ``routing.rst``
   * - the same with diodes beside the 85 gate pins over the antenna ratio on the tenth run's wires (committed ``make eco-last``), second route to pass 64
     - 3
     - ECO route (stopped with markers)
     - +0.326 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 284 markers after 13 passes; 295 after the second route's 65 passes, 54 of them on one chain's merged net with pin-box guides
     -
     - ``routing.rst``
   * - fourth ECO round with the chains' merged nets made again inside the incremental global route, the 85 diodes, route stage at 7 threads, then the mend (stopped)
     - 3
     - ECO route and mend (stopped)
     - +0.326 on the round's estimate
     - 0.000
     - +0.106 on the estimate
     -
     - 171 markers after 13 passes and after the second route; the mend 151 after 11 passes
     -
     - ``routing.rst``
   * - the same without the diodes (committed in ``make final``), mend of the last 59 markers, sign-off run (recorded, eleventh)
     - 3
     - ECO, mend, GDS, sign-off
     - -0.178
     - -0.77
     - met (+0.062)
     -
     - 59 markers after 13 passes and after the second route; 0 after the mend's 11 passes; 0 DRC, LVS clean
     - 373,112 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - fifth ECO round trial on the eleventh run and its extraction: 18 long nets split, repair on the extraction, diodes beside 88 gate pins, route of the 219 changed nets (stopped)
     - 3
     - ECO route (stopped)
     - +0.031 on the extraction before the route
     - 0.000
     - +0.062
     -
     - 31 markers after 11 passes; 5,574 after the tear-up of 349 nets
     -
     - ``routing.rst``
   * - the same without the diodes (the trial target of commit 327668a), route of the 130 changed nets, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.247
     - -0.49
     - met (+0.063)
     -
     - 0 after 9 passes; 0 DRC, LVS clean
     -
     - ``routing.rst``
   * - a second such round on that run, setup repair without buffering and buffer removal, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.262
     - -0.65
     - met
     -
     - 0 after 8 passes
     -
     - ``routing.rst``
   * - fifth ECO round with no repeater where a load's setup slack is under 0.2 ns (committed in ``make final``), route of the 128 changed nets, sign-off run (recorded, twelfth)
     - 3
     - ECO, GDS, sign-off
     - -0.104
     - -0.29
     - met (+0.063 at ff)
     -
     - 0 after 7 passes; 0 DRC, LVS clean
     - 373,587 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - antenna round trial on the twelfth run: diodes beside 92 gate pins, route of the 85 diode nets on the incremental global route's guides, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -1.859
     - -2.18
     - met
     -
     - 0 after 8 passes; 4 antenna nets (clock nets), 71 slew pins at ss
     -
     - ``routing.rst``
   * - the same with each diode net's former guides, widened to its diode (stopped)
     - 3
     - ECO route (stopped)
     - -0.104 before the route
     - -0.29
     - +0.063
     -
     - 672 markers after 14 passes
     -
     - ``routing.rst``
   * - sixth ECO round trials on the twelfth run and its extraction, design repair margins of 10% (139 cells changed), route of 510 to 583 changed nets with and without diodes (stopped)
     - 3
     - ECO route (stopped)
     - +0.111 on the extraction before the route
     - 0.000
     - +0.063
     -
     - 206, 36 and 21 markers after the first attempt or route; 19 after the mend; 82 after a second mend
     -
     - ``routing.rst``
   * - sixth ECO round trial with margins of 0: the banks' clocks, the stamp clocks' gate leaf, 75 diodes, route of the 96 changed nets and a mend in a second session, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.045
     - -0.06
     - met
     -
     - 2 markers after 20 passes, 0 after the second session's mend (8 passes); 0 DRC, LVS clean; 19 antenna nets, 24 slew pins
     -
     - ``routing.rst``
   * - sixth ECO round trial with the slew step, useful skew and the diodes legalized beside their pins, second diode pass, mend in a second session, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - -0.160
     - -0.16
     - met
     -
     - 0 after the second session's mend (4 passes) and the diode pass (8 passes); 2 nwell.2a DRC errors, LVS clean; 8 antenna nets, no slew miss
     -
     - ``routing.rst``
   * - sixth ECO round as committed (bank clocks, slew step, useful skew on 3 registers, 88 + 9 diodes), route of the 344 changed nets, mend stage, sign-off run (recorded, thirteenth)
     - 3
     - ECO, GDS, sign-off
     - +0.052
     - 0.00
     - met (+0.051 at ff)
     -
     - 2 markers after 20 passes, 0 after the mend (6 passes) and the second diode pass (7 passes); 0 DRC, LVS clean; 11 antenna nets, 11 slew pins
     - 374,170 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - probes on the thirteenth run: a diode joined to a net whose wire is kept (left unconnected by the router), and a diode net routed again with its former wire as guides (control trunk's corner net and a stamp clock)
     - 3
     - ECO route (probe)
     -
     -
     -
     -
     - 0 after 2 passes; 9 antenna nets; trunk met1 and met3 within 3.4 um of their former lengths
     -
     - ``routing.rst``
   * - seventh ECO round trial without ``_60963_``'s resize: three clock gates moved and four clock buffers resized for the clock tree check, two cells resized for slew, 9 diodes on kept routes, 2 SRAM input buffers moved, route of 28 changed nets, mend stage, sign-off run (not recorded)
     - 3
     - ECO, GDS, sign-off
     - +0.053
     - 0.00
     - met (+0.050 at ff)
     -
     - 0 after 7 passes; 0 DRC, LVS clean; 1 antenna net (met1 at ``_60963_/B1``), no slew miss; ``check-clock`` 3.481 and 0.540 ns
     -
     - ``routing.rst``
   * - seventh ECO round as committed, route of the 32 changed nets, mend stage with one more diode, sign-off run (recorded, fourteenth)
     - 3
     - ECO, GDS, sign-off
     - +0.053
     - 0.00
     - met (+0.050 at ff)
     -
     - 0 after 4 passes, 0 after the diode pass (2 passes); 0 DRC, LVS clean; no antenna or slew miss; SIGNOFF PASS
     - 374,216 um2 of cells
     - ``routing.rst``, ``signoff.rst``
   * - virtual timing-driven placement: the placer's repair only guides it, the design repair after placement buffers (trial, not kept)
     - 3
     - detailed placement
     - -0.812
     - -4.73
     - not run
     -
     -
     - 62.4% utilization after repair (57.2% with the repair kept)
     - ``added_cells.rst``
   * - global route stage without its antenna repair, on the placement-change run's tree (detailed route stopped after two passes)
     - 3
     - global route
     - -0.352
     -
     -
     - none
     - 45,236 markers after two passes
     - 60.2% utilization (61.2% with the diodes)
     - ``routing.rst``
   * - trunk wire rule on the 29 clock nets spanning 300 um, first global route of the placement-change run's tree (probe)
     - 3
     - global route (probe)
     - -1.866
     - -77.6
     -
     - none
     -
     - tree 3.833 ns, 0.657 ns on the estimate (4.566 ns, 1.454 ns without the rule)
     - ``clock_trunk.rst``
   * - smaller global-route cells and a capacitance fit on long nets, on the recorded run's databases (``check-rc`` attempts)
     - 3
     - global route (probe)
     -
     -
     -
     -
     -
     - long nets within 15%: 68.5%/70.9% and 86.1%/87.9% (met1 15% over); neither passes
     - ``rc_attempts.rst``
   * - first run of the new flow from synthesis (scheduler change, trunk rule, one detailed route), in a scratch checkout at 8 threads
     - 3
     - detailed route and its antenna repair
     - -0.516 at global route
     - -2.65
     - 
     - 12 gcells at the first global route
     - 0 markers after 22 passes, then 31,468 after the antenna repair's 1,688 diodes (stopped); -1.427 ns on the route's own extraction; tree 3.726 ns, skew 0.573 ns (first read as -1.528 ns and 2.218/0.723 ns with the clock nets' parasitics missing)
     - 56.9% utilization after placement, 60.9% after the global route stage
     - ``routing.rst``
   * - port-1 store, first run, outline frozen at RTL freeze (clean worktree, 8 threads)
     - 3
     - ECO (its route stopped in the router's exception)
     - +0.431 on the route's own extraction (+0.158 at global route)
     - 0.000
     - +0.098 (ff, before the ECO)
     - none
     - 0 markers after 10 passes (25 minutes); 68 antenna nets left to the detailed wires, 0 after two rounds
     - 35.6% at the floorplan, 47.3% after the global route stage; 26,082 cells synthesized
     - ``routing.rst``, port-1 store
   * - port-1 store in the 1180.48 um outline (three runs, stopped when superseded)
     - 3
     - detailed route
     - -0.136, -0.234 and -0.453 at global route
     -
     -
     - none
     - about 36,600 markers at the first pass
     - 45.7% at the floorplan, about 61% after the global route stage
     - ``routing.rst``, port-1 store
   * - current flow, clean worktree of e9d8390 moved to d3f204a before its ECO (``make signoff SIGNOFF_FLAGS=--record``)
     - 3
     - antenna repair on the detailed wires (session ended)
     - -0.330 at global route
     - -0.722
     -
     - none
     - 0 markers after 28 passes (90 minutes); 63 antenna nets, whose reroute was at 209 markers after 15 passes
     - 44.3% at the floorplan, 58.7% after the global route stage; tree 3.397 ns, 0.402 ns on its estimate
     - ``routing.rst``, port-1 store
   * - split route and ECO, fresh clone of ad8647a moved to 4f2aa18 while it routed (``make signoff SIGNOFF_FLAGS=--record``)
     - 3
     - detailed route (stopped at pass 44)
     - -0.330 at global route
     - -0.722
     -
     - none
     - 7 markers left from pass 40 to 44, passes of 6 to 13 minutes (2 h 50 min in all)
     - 44.3% at the floorplan, 58.7% after the global route stage (same floorplan and placement as the clean-worktree run)
     - ``routing.rst``, clean-clone run of the split route
   * - ECO trials on the clean-worktree run's wires (three, 6 threads, scratch folders)
     - 3
     - ECO route (stopped)
     - +0.170 on the route's own extraction
     - 0.000
     - +0.098 (ff, after the hold round)
     - none
     - 199 markers after 10 passes, 2,252 after tear-up; with diodes ahead of the route 11,133 at the first pass and 209 after 22
     - 373 slew misses on 102 nets before the ECO; tree 3.328 ns, 0.469 ns on the routed extraction
     - ``routing.rst``, ECO trials
   * - west-end blockage in global placement, from the same floorplan (scratch, 8 threads)
     - 3
     - detailed route
     - +0.059 at global route
     - 0.000
     -
     - none
     - 0 markers after 14 passes (41 minutes)
     - 58.5% after the global route stage; its west end 45.1%, against 77.5%
     - ``routing.rst``, west end of the band
   * - west-end run through the ECO and a whole ``signoff`` run (scratch, 6 threads, ECO of 4f2aa18)
     - 3
     - sign-off (FAIL: slack, electrical)
     - -0.360 at sign-off (-0.351 on the route's own extraction)
     - -0.631
     - +0.052 (ff)
     - none
     - DRC and LVS clean, no antenna net; ECO route clean in 8 passes; 78 slew pins
     - 280,694 um2, 33,374 placed cells
     - ``signoff.rst``, scratch sign-off of the west-end run
   * - same, ECO repairing setup after its own design repair (875a072)
     - 3
     - sign-off (FAIL: slack, electrical)
     - -0.119 at sign-off
     - -0.119
     - +0.052 (ff)
     - none
     - DRC and LVS clean, no antenna net; 78 slew pins
     - 280,695 um2, 33,374 placed cells
     - ``signoff.rst``, scratch sign-off of the west-end run
   * - flow of 5cafd59 on the port-1 store RTL, through the ECO, with ``signoff``'s slack, electrical and clock checks (scratch, 8 threads)
     - 3
     - sign-off checks (FAIL: slack, electrical)
     - -0.071 at sign-off
     -
     - +0.062
     - none
     - route clean; 73 slew pins, 43 of them SRAM ``din0``
     -
     - ``routing.rst``, SRAM inputs on the far side
   * - frame-count RTL, first fresh clone (a041b19)
     - 3
     - ECO (stopped: one short left by its route)
     - +0.161 at global route; +0.002 before the ECO
     - 0.000
     - +0.090 before the ECO
     - none
     - route clean in 10 passes (35 minutes)
     - 60.2% after the global route stage
     - ``routing.rst``, ECO route on the frame-count runs
   * - frame-count RTL with the far-side SRAM input buffers, from the same floorplan (scratch, 6 threads)
     - 3
     - global route
     - +0.191 at global route
     - 0.000
     -
     - none
     -
     - 60.6% after the global route stage
     - ``routing.rst``, SRAM inputs on the far side
   * - frame-count RTL with the far-side buffers, fresh clone of 5528339, whole ``make signoff``
     - 3
     - sign-off (FAIL: electrical, 2 pins)
     - +0.147 at sign-off
     - 0.000
     - +0.046 (ff)
     - none
     - DRC and LVS clean, no antenna net; route clean in 13 passes, ECO route clean
     - 290,698 um2, 34,438 placed cells
     - ``signoff.rst``, fifteenth run
   * - same clone, ECO with a 10% design-repair margin (070b10d)
     - 3
     - sign-off (FAIL: electrical, 1 pin; stopped in DRC)
     - met (slack check passed)
     -
     - met
     - none
     - LVS clean, no antenna net; ECO route clean after two antenna rounds
     -
     - ``signoff.rst``, fifteenth run
   * - same clone, ECO that buffers long nets halfway (69dc901)
     - 3
     - ECO route (stopped: one metal spacing marker after both attempts)
     -
     -
     -
     - none
     -
     -
     - ``signoff.rst``, fifteenth run
   * - set-up 1.1 and the global route's design margin, fresh clone of cc3c911, whole ``make signoff``
     - 3
     - sign-off (FAIL: electrical, 5 pins on one net; clocks, 7 clock pins at 150.8 ps)
     - +0.162 at global route; +0.094 at sign-off
     - 0.000
     - +0.019 (ff)
     - none
     - DRC and LVS clean; route clean in 14 passes (43 minutes), ECO route clean
     - 290,838 um2, 34,197 placed cells
     - ``signoff.rst``, sixteenth run
   * - ECO with the estimate's design margin and clock drivers sized up (e4575bf), from the same route
     - 3
     - sign-off (SIGNOFF PASS; check-clock FAIL, skew 0.725 ns)
     - +0.106 at sign-off
     - 0.000
     - +0.016 (ff)
     - none
     - DRC and LVS clean, no antenna net
     - 291,302 um2, 34,206 placed cells
     - ``signoff.rst``, sixteenth run
   * - ECO with the clock balance buffer (50c587e), from the same route, the recorded run
     - 3
     - sign-off (SIGNOFF PASS; own checks pass but check-rc's long-net part)
     - +0.106 at sign-off
     - 0.000
     - +0.020 (ff)
     - none
     - DRC and LVS clean, no antenna net
     - 291,211 um2, 34,208 placed cells
     - ``signoff.rst``, sixteenth run
   * - clean rebuild of the sixteenth run's flow (18d382a)
     - 3
     - detailed route (stopped: its clock tree stage differed from the sixteenth run's)
     - +0.164 at global route
     - 0.000
     -
     - none
     -
     -
     - ``signoff.rst``, seventeenth run
   * - ordered tap balance, clean checkout of ccc6781 (a second one equal through ``6_final.odb``)
     - 3
     - sign-off (slack FAIL: hold -0.043 at ff on crossings; stopped in DRC)
     - met at sign-off
     - 0.000
     - -0.043 (ff)
     - none
     - LVS clean; route clean in 14 passes, ECO route clean
     -
     - ``signoff.rst``, seventeenth run
   * - same clone, crossings' hold margin in the ECO's round at ff (c628c0e)
     - 3
     - ECO antenna round (stopped: DRT-0206, the route broke ``scan_in[0]``)
     -
     -
     - crossings +0.066 with the margin after the round at ff
     - none
     -
     -
     - ``signoff.rst``, seventeenth run
   * - ECO route in a new session, stages to the route from the ccc6781 checkout; finish without its clock step
       (84b6472)
     - 3
     - sign-off (electrical FAIL: 0.9245 ns slew on a clock trunk that the ECO's route moved onto met1)
     - +0.187 at sign-off
     - 0.000
     - met (slack passed)
     - none
     - DRC and LVS clean
     -
     - ``signoff.rst``, eighteenth run
   * - the same with the clock trunks routed again (f429c94), recorded until the nineteenth run
     - 3
     - sign-off: SIGNOFF PASS, 29 passed; own checks pass but ``check-rc`` (long nets)
     - +0.242 at sign-off
     - 0.000
     - +0.102 (ff), +0.195 (tt)
     - none
     - DRC, LVS and antennas clean
     - 291,468
     - ``signoff.rst``, eighteenth run
   * - clean checkout of 28bf550 (set-up 1.1), read again with the set-up 1.2 cell LEF
     - 3
     - final database (equal to the eighteenth run's); check_antennas: 20 nets over the ratio
     -
     -
     -
     - none
     - DRC and LVS clean as recorded; antennas not clean
     - 291,468
     - ``signoff.rst``, nineteenth run
   * - set-up 1.2, diodes without gate area (0fb46c6)
     - 3
     - sign-off (electrical FAIL: two SRAM address pins at 0.7987 and 0.7688 ns at ss)
     - +0.225 at sign-off
     - 0.000
     - +0.059 (ff)
     - none
     - DRC, LVS and antennas clean
     - 292,384
     - ``signoff.rst``, nineteenth run
   * - the same with SRAM inputs buffered as long nets (7df41ef), the recorded one
     - 3
     - sign-off: SIGNOFF PASS, 29 passed; own checks pass but ``check-rc`` (long nets)
     - +0.233 at sign-off
     - 0.000
     - +0.061 (ff), +0.131 (tt)
     - none
     - DRC, LVS and antennas clean
     - 292,437
     - ``signoff.rst``, nineteenth run
