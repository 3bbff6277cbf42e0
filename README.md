# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **not signed off**. It is routed to GDS with clean DRC and LVS by the committed flow, ECO stages
included, and the whole sign-off run in both modes and at every corner has been made on it: setup and hold are met
everywhere, and what is left is 11 antenna nets and 11 slew pins. Its misses stand in `signoff/pending` and below. The
figures in the table come from that run, recorded at commit 6110169 and described in `runs/signoff.rst` (thirteenth
run), and the sign-off run's figures are in `runs/signoff.csv`. The previous record, at commit 03ea1de (twelfth run),
was made before the sixth ECO round; the ones before it, at commits f388421 (eleventh run), ae892c1 (tenth run) and
6c414f1 (eighth run), before the fifth, the fourth and the third; the earlier ones, at commits ad21bc3 and 7b5c8b8, on
routed blocks without the ECO's repair.

The recorded database is the one that `make final` writes at commit b889c2d. The stages up to the global route are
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
from those files with the scripts of commit b889c2d under their own names (`runs/signoff.rst`, thirteenth run). Their
databases and views were copied into `build/flow`. The router repeats its passes exactly only at the same thread
count: the fourth round's route and mend ran at 7, the fifth round at 8, the sixth round and its mend at 14.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | met: setup +0.052 ns at ss in `func`, hold +0.051 ns at ff, every corner in both modes | recorded run, 6110169 |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes); 45,670 placed cells with the tree, diodes and repair buffers, besides 11,773 taps and the 6 SRAMs | synthesis; recorded run, 6110169 |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the recorded run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.520 ns and 0.635 ns (both missed); the tree reads 3.712 ns, 0.582 ns on the placement estimate | `check-clock` on the final database of the recorded run; `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.12% on VPWR (2.1 mV), 0.12% on VGND (2.2 mV) at 73.3 mW | recorded run, 6110169 |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | every layer within 2.9% at ss and ff; 71.8% of long nets within 15% at ss and 74.8% at ff (missed) | `check-rc` on the recorded run's global and detailed route databases (made for the eighth run's record; the ECO rounds do not change them), `runs/rc_correlation.txt` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers; 11 antenna nets | recorded run, 6110169 |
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
| `make final` | synthesis, floorplan, placement, clock tree, routing, extraction, the six ECO rounds (the fourth and the sixth with their route and mend stages) and GDS into `build/flow` |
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

The recorded sign-off run ends SIGNOFF OPEN with 27 checks passed; setup and hold are met at every corner in both
modes. Its open checks, each with a row in `signoff/pending`:

- antenna: 11 nets, 5 of them clock nets (two stamp clocks, a credit clock, the control trunk's corner net and its
  repeater's net), two SRAM data inputs whose diodes could not be set down within 50 um of their pins, two nets whose
  diodes were taken out because their new guides ran longer, and two nets on met1
- electrical: 11 slew misses at ss on 2 nets (worst 0.786 ns against 0.75 ns at `_38721_/B`), none at tt or ff; no
  capacitance miss
- own checks: `check-clock` (insertion 3.520 ns against 3.5 ns and skew 0.635 ns against 0.6 ns at ss) and `check-rc`
  (every layer within 2.9%, but 71.8% of long nets within 15% against 90%); `check-margins` passes

The band between the macro rows is full, and where the global router meets its overflow it leads nets round a macro
row by the die edge's channels. The detailed route stage gives the nets that it led out of the band, and clock nets led
far from their pins, their pins' box as guides, and each ECO round keeps every net's guides and the clock nets' wires
and repairs on the last route's extraction (`runs/routing.rst`). The third and fourth rounds route the whole block
again; the fourth takes out the 9 buffer chains that the global route stage's repair had laid round a macro row,
buffers the SRAM outputs, splits long nets and balances the clock pins, and a mend stage routes the nets at its last
markers again. The fifth and sixth rounds route only the nets that they change, among the kept wires of the rest.

The sixth round, new in this record, reads the fifth round's extraction. The descriptor chase is a half-cycle path
from one SRAM bank's falling clock edge to another bank's rising one; timed on the twelfth run's extraction, bank 2 to
bank 0 missed by 0.104 ns while paths out of bank 0 had 0.343 ns to spare, so the round sets the banks' clock arrivals
(bank 0's delay buffer slower, the mouth buffers of banks 2 and 3 taken out) within the tree's 3.5 ns. It upsizes the
gate leaf buffer of the latest stamp clocks, resizes the drivers of nets near the slew limit (or buffers them halfway,
where no load is critical), repairs setup by resizing, without gate cloning (a clone on bank 2's own path cost it
0.187 ns in a trial), puts a delay buffer ahead of the clock pin of three scheduler registers whose setup slack stayed
near zero, and puts diodes beside the gate pins over the antenna ratio, legalized beside their pins; a diode set down
far from its pin, or whose net's new guides ran longer, is taken out again. Its 344 changed nets left 2 markers after
20 passes, a short between a resized buffer's pin and the control clock trunk's kept wire; the mend stage, in its own
session, routed both nets again (clean after 6 passes) and added diodes beside the 12 gate pins still over the ratio.
Against the twelfth run it took setup from -0.104 ns to +0.052 ns, the antenna nets from 89 to 11 and the slew pins
from 12 to 11, and `check-margins` now passes; the clock tree check's insertion delay went from 3.538 ns to 3.520 ns,
but its skew from 0.532 ns to 0.635 ns, since the mend's new route of the control trunk brought that clock's earliest
pin from 3.006 ns to 2.885 ns (`runs/routing.rst`, last section; `runs/signoff.rst`, thirteenth run). What is left:
the 11 antenna nets, the 2 slew nets, and the clock tree check's insertion delay and skew.

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
