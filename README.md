# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **signed off**: routed to GDS by the committed flow, ECO stages included, it passed the whole sign-off run
in both modes and at every corner with the verdict SIGNOFF PASS (29 checks passed; setup, hold, slew, capacitance,
antenna, DRC and LVS all clean). One of the project's own checks still misses its target: `check-rc`, the correlation
of the global route's capacitance estimate with extraction, for which no per-layer fit passes both of its parts on this
block, so `make signoff` ends with that failure; it stands in `signoff/pending` and below. The figures in the table come
from that run, made at commit d28453b, recorded at commit 115a0bf and described in `runs/signoff.rst` (fourteenth run),
and the sign-off run's figures are in `runs/signoff.csv`. The previous records, at commits 6110169 (thirteenth run)
and 03ea1de (twelfth run), were made before the seventh and the sixth ECO rounds; the ones before them, at commits
f388421 (eleventh run), ae892c1 (tenth run) and 6c414f1 (eighth run), before the fifth, the fourth and the third; the
earlier ones, at commits ad21bc3 and 7b5c8b8, on routed blocks without the ECO's repair.

The recorded database is the one that `make final` writes at commit cc9ee6b. The stages up to the global route are
those of the placement-change run (`runs/placement_density.rst`); their scripts have since gained only procedures and
settings that those stages do not use. The detailed route with its straight guides, its extraction and the first two
ECO rounds were made by `make` at commit 23aeba0; since then their scripts have changed only in the name of the second
round's output (now `6_2_eco.odb`). The second round's extraction was made by `make` with the committed rule, and the
third round at 8 threads in a scratch run directory from those same files (`runs/signoff.rst`, tenth run); its output
is `6_3_eco.odb`, and its extraction was made with the committed rule. The fourth round, its route stage and the mend
ran at 7 threads in a scratch run directory from those files, with the scripts of commit ef97f0f and scratch copies of
the steps that commit 1a77799 made of them (the diodes left out, the route's database kept with its markers, the
mend), the mend in two sessions where `make` runs one (`runs/routing.rst`, section on the fourth round in `make
final`; `runs/signoff.rst`, eleventh run); the mend's output is `6_4_mend.odb`, and its extraction equals the sign-off
run's. The fifth round ran at 8 threads in a scratch run directory from those files with the script of commit 6c49ec1
under other names for its input and output (`runs/signoff.rst`, twelfth run); its output is `6_5_eco.odb`, and its
extraction equals the sign-off run's. The sixth round and its mend stage ran at 14 threads in a scratch run directory
from those files with the scripts of commit b889c2d under their own names (`runs/signoff.rst`, thirteenth run); the
mend's output, then named `6_final`, is now `6_6_mend.odb`, and its extraction was made with the committed rule's
command. The seventh round and its mend stage ran at 4 threads in a scratch run directory from those files with the
scripts of commit cc9ee6b under their own names (`runs/signoff.rst`, fourteenth run). Their databases and views were
copied into `build/flow`. The fourth round's route and mend ran at 7 threads, the fifth round at 8, the sixth round
and its mend at 14, the seventh round and its mend at 4; in an earlier trial the router gave the same passes at 7 and
14 threads (`runs/routing.rst`).

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | met: setup +0.053 ns at ss in `func`, hold +0.050 ns at ff, every corner in both modes | recorded run, 115a0bf |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes); 45,680 placed cells with the tree, diodes and repair buffers, besides 11,773 taps and the 6 SRAMs | synthesis; recorded run, 115a0bf |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the recorded run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.481 ns and 0.540 ns (met); the tree reads 3.712 ns, 0.582 ns on the placement estimate | `check-clock` on the final database of the recorded run; `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.12% on VPWR (2.1 mV), 0.12% on VGND (2.2 mV) at 73.3 mW | recorded run, 115a0bf |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | every layer within 2.9% at ss and ff; 71.8% of long nets within 15% at ss and 74.8% at ff (missed; at best 77.3% with one more factor on every layer) | `check-rc` on the recorded run's global and detailed route databases (made for the eighth run's record; the ECO rounds do not change them), run again for the fourteenth run, `runs/rc_correlation.txt` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers, no antenna net | recorded run, 115a0bf |
| Scan | 8 chains, balanced within one flop | 8 chains of 520 to 521 flops, shift simulation passes | `scan-shift` on the final netlist of the recorded run |
| Control outputs after reset | none unknown | none unknown in 4 runs | `xcheck` on the synthesized and final netlists of the recorded run |

Figures that rest on the SRAMs use the macros' typical Liberty view, derated by 10%, and are estimates.

## Using it

The project needs the machine's EDA tools (Yosys, OpenROAD, Verilator, Icarus, KLayout, Magic, Netgen), the sky130A
kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL checks, testbench, coverage and mutants through `signoff`, the flow through global placement with the floorplan and scan check and their failing self-tests, and `signoff --early` on the placed database |
| `make final` | synthesis, floorplan, placement, clock tree, routing, extraction, the seven ECO rounds (the fourth, the sixth and the seventh with their route and mend stages) and GDS into `build/flow` |
| `make signoff` | `make final`, the whole `signoff` run, and the project's own checks below |
| `make check-selftests` | each own check on a bad input, where it must fail |
| `make handoff` | timing models, abstract, netlist, constraints, SPEF and GDS into `build/views`, after a sign-off run |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |

`NUM_CLASSES` (3 built; 3 to 5 supported) and `NUM_THREADS` are make variables. Every result is rebuilt from the
committed files in `build/`.

The `signoff` command covers function, logic, timing, layout and the decks. The project's own checks cover what it does
not measure. Each one has a self-test that feeds it a bad input.

| Check | Script | Target |
|---|---|---|
| `xcheck` | `scripts/xcheck.sh` | no control output unknown after reset, four-state Icarus simulation of the synthesized and final netlists |
| `scan-shift` | `scripts/scan_shift.py` | every one of the 8 chains shifts a pattern through in exactly its length |
| `check-clock` | `scripts/check_clock.sh` | insertion delay at most 3.5 ns and skew at most 0.6 ns at ss over every register and SRAM clock pin of `clk` and `clk_ctrl` |
| `check-rc` | `scripts/rc_correlation.tcl` | net capacitance at global route within 5% of extraction on average per layer, and within 15% for 90% of nets over 100 um |
| `check-margins` | `scripts/check_margins.py` | each stage's worst slack less its margin no more optimistic than the signed-off worst slack |
| floorplan and scan | `scripts/check_floorplan.tcl` | utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers (in CI) |

The block has one level, so flat timing across a hierarchy does not apply and there is no script for it.

## Documents

- `doc/plan.rst`: the block plan, with sizes, pipeline, clocks, floorplan, clock tree and budgets
- `doc/interface.rst`: ports, registers and reset outcomes, enough to verify the block from outside
- `doc/design_review.rst`: the review findings with their fixes and covering runs
- `doc/models.rst`: the Murphi models of the queue protocol and the queue-state pipeline
- `runs/`: the run table and records, the routed picture, the worst paths (`scripts/worst_paths.py` from the recorded
  sign-off run's reports) and `runs/signoff.csv`

## RTL freeze

The RTL is frozen at commit d3a0dd3, the last commit that changed `rtl/`. The routed run, the four-state reset
simulation and the mutant draw called for no later RTL change. The reset simulation found that at power-up the core read
undefined configuration when it left reset before the control domain had been reset, and the interface document now
requires `rst_n` to stay low until `ctrl_rst_n` has been low for its minimum time. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. Coverage (100% of lines, 99.5% of branches) and mutants run in
CI.

## Open items

The recorded sign-off run ends SIGNOFF PASS with 29 checks passed in both modes at every corner. The project's own
checks on its database: `scan-shift`, `xcheck`, `check-clock` (3.481 ns, 0.540 ns at ss) and `check-margins` pass.
One is open, with its row in `signoff/pending`:

- `check-rc`: every layer's estimate is within 2.9% of extraction at ss and ff, but 71.8% of nets over 100 um are
  within 15% at ss and 74.8% at ff, against 90%. The global route's estimate reads the shortest nets (under 10 um of
  detailed route) at 1.89 times their extraction and the long ones at 0.93 to 1.00 times, with a tenth of the long nets
  under 0.79 and a tenth over 1.09; the per-layer fit balances both, and one more factor on every layer's capacitance
  brings at most 77.3% of the long nets within 15% (at 1.07, with every layer 6 to 10% over), so no per-layer fit
  passes both parts on this block (`runs/rc_correlation.txt`, from the check's own breakdown).

The band between the macro rows is full, and where the global router meets its overflow it leads nets round a macro
row by the die edge's channels. The detailed route stage gives the nets that it led out of the band, and clock nets led
far from their pins, their pins' box as guides, and each ECO round keeps every net's guides and the clock nets' wires
and repairs on the last route's extraction (`runs/routing.rst`). The third and fourth rounds route the whole block
again; the fourth takes out the 9 buffer chains that the global route stage's repair had laid round a macro row,
buffers the SRAM outputs, splits long nets and balances the clock pins, and a mend stage routes the nets at its last
markers again. The fifth, sixth and seventh rounds route only the nets that they change, among the kept wires of the
rest. The sixth set the SRAM banks' clock arrivals for the half-cycle descriptor chase and met setup (+0.052 ns), and
took the antenna nets from 89 to 11.

The seventh round, new in this record, reads the sixth round's extraction. It moves three stamp clock gates to the
gate leaf buffer beside them and upsizes another gate leaf (the latest clock pins), and makes the delay buffers of the
three earliest credit clocks delay cells, which, timed on that extraction as the clock tree check times it, read
3.480 ns and 0.542 ns; it resizes the largest load of one slew net and the driver of the other; it puts diodes beside
the gate pins over the antenna ratio, clock nets included, and routes each diode's net again with its former wire as
its guides, so that the control clock trunk keeps its way and its arrival; it moves the buffers that alone drive two
SRAM data inputs to the macros' edge; and it doubles one gate's area where two diodes had joined its net above met1.
Against the thirteenth run it took the antenna nets from 11 to 0 and the slew pins from 11 to 0, and the clock tree
check from 3.520 ns and 0.635 ns to 3.481 ns and 0.540 ns (`runs/routing.rst`, last section; `runs/signoff.rst`,
fourteenth run).

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
