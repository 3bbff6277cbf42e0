# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **not signed off**. It is routed to GDS with clean DRC and LVS by the committed flow, ECO stages
included, and the whole sign-off run in both modes and at every corner has been made on it. Its misses stand in
`signoff/pending` and below. The figures in the table come from that run, recorded at commit 03ea1de and
described in `runs/signoff.rst` (twelfth run), and the sign-off run's figures are in `runs/signoff.csv`. The previous
record, at commit f388421 (eleventh run), was made before the fifth ECO round; the ones before it, at commits ae892c1
(tenth run) and 6c414f1 (eighth run), before the fourth and the third; the earlier ones, at commits ad21bc3 and 7b5c8b8, on routed blocks without the ECO's
repair.

The recorded database is the one that `make final` writes at commit 6c49ec1. The stages up to the global route are
those of the placement-change run (`runs/placement_density.rst`); their scripts have since gained only procedures and
settings that those stages do not use. The detailed route with its straight guides, its extraction and the first two
ECO rounds were made by `make` at commit 23aeba0; since then their scripts have changed only in the name of the second
round's output (now `6_2_eco.odb`). The second round's extraction was made by `make` with the committed rule, and the
third round at 8 threads in a scratch run directory from those same files (`runs/signoff.rst`, tenth run); its output,
then the final views, is now `6_3_eco.odb`, and its extraction was made with the committed rule. The fourth round,
its route stage and the mend ran at 7 threads in a scratch run directory from those files, with the scripts of commit
ef97f0f and scratch copies of the steps that commit 1a77799 made of them (the diodes left out, the route's database
kept with its markers, the mend), the mend in two sessions where `make` runs one (`runs/routing.rst`, section on the fourth round in `make
final`; `runs/signoff.rst`, eleventh run); the mend's output, then the final views, is now `6_4_mend.odb`, and its
extraction equals the sign-off run's. The fifth round ran at 8 threads in a scratch run directory from those files
with the script of commit 6c49ec1 under other names for its input and output (`runs/signoff.rst`, twelfth run). Their
databases and views were copied into `build/flow`. The router repeats its passes exactly only at the same thread
count: the fourth round's route and mend ran at 7, the fifth round at 8.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | setup -0.104 ns at ss in `func` (4 endpoints); hold met at every corner in both modes (worst +0.063 ns at ff); `shift` setup met | recorded run, 03ea1de |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes); 45,563 placed cells with the tree, diodes and repair buffers, besides 11,773 taps and the 6 SRAMs | synthesis; recorded run, 03ea1de |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the recorded run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.538 ns (missed), 0.532 ns; the tree reads 3.712 ns, 0.582 ns on the placement estimate | `check-clock` on the final database of the recorded run; `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.11% on VPWR (2.1 mV), 0.12% on VGND (2.2 mV) at 73.3 mW | recorded run, 03ea1de |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | every layer within 2.9% at ss and ff; 71.8% of long nets within 15% at ss and 74.8% at ff (missed) | `check-rc` on the recorded run's global and detailed route databases (made for the eighth run's record; the ECO rounds do not change them), `runs/rc_correlation.txt` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers; 89 antenna nets | recorded run, 03ea1de |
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

The recorded sign-off run ends SIGNOFF OPEN with 26 checks passed. Its failing checks, each with a row in
`signoff/pending`:

- timing: setup -0.104 ns at ss on 4 endpoints (-0.288 ns in all), from bank 2's `dout0[20]` to bank 0's `addr0[4]`,
  the descriptor chase path across the band, which rests on the SRAMs' derated typical view; the scheduler's deep path
  reads -0.090 ns; hold is met at every corner
- electrical: 12 slew misses at ss on 5 nets and none at tt or ff, the worst at `_39254_/C1` (1.068 ns); no
  capacitance miss
- antenna: 89 nets
- own checks: `check-clock` (insertion 3.538 ns against 3.5 ns; the skew, 0.532 ns, is within 0.6 ns), `check-rc`
  (every layer within 2.9%, but 71.8% of long nets within 15% against 90%), and `check-margins` (the clock tree
  stage, less its margin, is 0.129 ns more optimistic than the signed-off slack)

The band between the macro rows is full, and where the global router meets its overflow it leads nets round a macro
row by the die edge's channels. The detailed route stage gives the nets that it led out of the band, and clock nets led
far from their pins, their pins' box as guides, and each ECO round keeps every net's guides and the clock nets' wires,
repairs on the last route's extraction, and routes the whole block again (`runs/routing.rst`). The fourth round reads the
third round's extraction. It takes out the 9 buffer chains that the global route stage's repair
had laid round a macro row (the tenth run's setup path ran 3 mm through one), making each merged net again
inside the incremental global route so that it gets guides; it buffers the SRAM outputs over 25 fF, puts a repeater
halfway along the guides of the 62 long nets whose loads missed the slew limit, and balances the clock pins. Its route
stops after 13 passes and goes on with the routed clock nets guided, and a mend stage routes the nets at the last
markers again (59 markers on 41 nets, clean after 11 passes). Against the tenth run it took setup from -0.426 ns to
-0.178 ns, the slew misses from 105 to 56, the capacitance misses from 2 to 0 and the clock skew from 0.789 ns to
0.522 ns (eleventh run).

What the fourth round left came, as in every earlier round, from the whole-block route that follows the repair: it
read +0.326 ns and no slew miss on its estimate before its route, and four of its 15 slew nets were the chains' merged
nets, which the repair buffered by their Steiner trees and the route laid longer. No repair has read the whole-block
route's wires for antennas: the rounds' antenna repair runs on the global router's routes, which in an ECO round hold only the nets that
the round changed. Diodes beside the 85 gate pins over the ratio on the third round's wires kept the fourth round's
route from ending clean (171 markers; its mend stood at 151 after 11 passes and was stopped), so they are a setting of
the round, off.

The fifth round, new in this record, reads the fourth round's extraction and routes only the nets that it changes,
among the kept wires of the rest: it splits the long nets whose loads still miss the slew limit, except where a load's
setup slack is under 0.2 ns (a repeater is timed as a bare pin until the next extraction, and a first version of the
round, which split the chase path's net, read -0.247 ns), and repairs on the extraction by resizing (its rebuffering
failed, `RSZ-0075`). Its 128 changed nets routed clean in 7 passes; setup went from -0.178 ns to -0.104 ns and the
slew misses from 56 to 12. A second such round on the first version's result read -0.262 ns, after its setup repair
had stopped twice inside the resizer (`RSZ-0074`, then a segmentation fault while removing buffers); it was not kept.
A trial that put diodes beside the 92 gate pins over the antenna ratio on the recorded database and routed only those
nets took the antenna nets from 89 to 4 clock nets, but the diode nets' new guides led one of them 485 fF long and
setup to -1.859 ns; it was not kept (`runs/routing.rst`, last section). What is left: the chase path, which the resizing alone did not bring within the period and whose SRAM timing is an
estimate; 5 nets behind small gates or the test-mode port buffer; the antenna nets; and the clock tree's latest pin,
38 ps over the insertion limit.

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
