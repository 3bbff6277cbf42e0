# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **not signed off**. It is routed to GDS with clean DRC and LVS by the committed flow, ECO stages
included, and the whole sign-off run in both modes and at every corner has been made on it. Its misses stand in
`signoff/pending` and below. The figures in the table come from that run, recorded at commit ae892c1 and
described in `runs/signoff.rst` (tenth run), and the sign-off run's figures are in `runs/signoff.csv`. The previous
record, at commit 6c414f1 (eighth run), was made before the third ECO round; the earlier ones, at commits ad21bc3 and
7b5c8b8, on routed blocks without the ECO's repair.

The recorded database is the one that `make final` writes at commit 572df79. The stages up to the global route are
those of the placement-change run (`runs/placement_density.rst`); their scripts have since gained only procedures and
settings that those stages do not use. The detailed route with its straight guides, its extraction and the first two
ECO rounds were made by `make` at commit 23aeba0; since then their scripts have changed only in the name of the second
round's output (then `6_final.odb`, with a DEF and a netlist beside it, now `6_2_eco.odb`). The second round's extraction was made by `make` with the committed rule, and
the third round at 8 threads in a scratch run directory from those same files with the committed scripts, its final
views copied into `build/flow` (`runs/signoff.rst`, tenth run; `runs/routing.rst`, section on the third round). Since
commit 572df79 the scripts of those stages have gained only procedures, settings and a trial target (`make eco-last`)
that they do not use; `eco_route` takes its antenna margin and rounds as arguments, whose defaults are the values it had,
and its detailed route and checks moved into `eco_detailed_route`, which it calls and which now saves the database
before it stops on a route that left markers.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | setup -0.426 ns at ss in `func` (2 endpoints); hold met at every corner in both modes (worst +0.053 ns at ff); `shift` setup met | recorded run, ae892c1 |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes); 45,396 placed cells with the tree, diodes and repair buffers, besides 11,773 taps and the 6 SRAMs | synthesis; recorded run, ae892c1 |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the recorded run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.564 ns, 0.789 ns (missed); the tree reads 3.712 ns, 0.582 ns on the placement estimate | `check-clock` on the final database of the recorded run; `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.11% on VPWR (2.1 mV), 0.12% on VGND (2.2 mV) at 73.2 mW | recorded run, ae892c1 |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | every layer within 2.9% at ss and ff; 71.8% of long nets within 15% at ss and 74.8% at ff (missed) | `check-rc` on the recorded run's global and detailed route databases (made for the previous record; the third ECO round does not change them), `runs/rc_correlation.txt` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers; 81 antenna nets | recorded run, ae892c1 |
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
| `make final` | synthesis, floorplan, placement, clock tree, routing, extraction, the three ECO rounds and GDS into `build/flow` |
| `make signoff` | `make final`, the whole `signoff` run, and the project's own checks below |
| `make eco-last` | a fourth ECO round on the final database and its route as a stage of its own (a trial, not part of `make final`; no run of it has finished, `runs/routing.rst`) |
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

- timing: setup -0.426 ns at ss on 2 endpoints, from `u_scheduler.request[67]` to `request[28]`, a deep path of the
  round-robin scheduler that crosses the band through long-wire buffers; hold is met at every corner
- electrical: 105 slew misses at ss and 1 at tt, the worst at `wire20730/A` (1.279 ns at ss), a long-wire buffer at the
  die's south edge, and 2 capacitance misses on die-edge SRAM outputs (bank 3's `dout0[23]` at 109.6 fF, bank 2's
  `dout0[8]` at 48.5 fF, against 27.56 fF)
- antenna: 81 nets
- own checks: `check-clock` (3.564 ns, 0.789 ns), `check-rc` (every layer within 2.9%, but 71.8% of long nets within
  15% against 90%), and `check-margins` (place and the clock tree stage, less their
  margins, are 0.304 ns and 0.451 ns more optimistic than the signed-off slack)

The band between the macro rows is full, and where the global router meets its overflow it leads nets round a macro
row by the die edge's channels. The detailed route stage gives the nets that it led out of the band, and clock nets led
far from their pins, their pins' box as guides, and the ECO keeps every net's guides and the clock nets' wires, repairs
on the routed block's extraction, and routes the whole block again. Since the previous record, a third ECO round
repairs on the second round's own extraction: a repeater on the control trunk took its branches' slew within the
limit, a stronger leaf driver took the last 20 clock pins under 150 ps, and the setup repair to a margin of 0.3 ns took
the miss from -1.101 ns to -0.426 ns (`runs/routing.rst`). What is left comes from the round's own route: it repairs on
wires that its whole-block route then replaces (+0.189 ns on the extraction before the route), and the same round with
a margin of 0.05 ns read -0.632 ns. A route of only the nets that the round changes, among the kept wires of the rest,
left 32 markers on 16 nets at four spots of the band's densest logic, and no tear-up tried cleared them; an antenna
repair on the detailed wires takes the wires of every net that it gives a diode, whose route among the kept wires did
not end clean either. The repeater brought the control registers forward, so `check-clock`'s skew grew from 0.726 ns
to 0.789 ns.

A fourth round was tried on the recorded database (`runs/routing.rst`, last section; `make eco-last`, outside `make
final`). Reading the recorded run's paths showed where the worst setup path and the worst slew come from: the global
route stage's design repair put long-wire buffers along the ways that the global route had led nets round a macro row,
down to the die's south edge, and every later route kept those chains (39 chains between cells in the band; in 9 of them
the nets' pin boxes add up to over 2,000 um beyond their ends' box). The capacitance miss at bank 3's `dout0[23]` is a route that loops 200 um
east of its one load, and the design repair does not buffer a macro's output. The round takes such chains out, buffers
SRAM outputs over a set load, and balances the clock pins: it splits the `clk` taps that drive 16 leaf buffers, puts a
clock buffer behind the age stamps' late gates, and delays the credit counters' early leaves of `clk_ctrl`. With every
chain out and 20% slew margins its route still had 363 markers after 26 passes and was stopped; with 9 chains out and
the third round's margins (setup +0.325 ns on its estimate) the router stopped with a C++ exception after twenty passes,
at 79 markers, and nothing of it was kept. No sign-off run was made on either. The slew misses also need buffers placed
from the extraction, since the design repair reads the route's longer nets by their Steiner trees (81 misses were left
after its repair on the extraction).

The round now also splits such nets and answers the antenna nets (`runs/routing.rst`, last section). 33 of the 45
nets behind the recorded run's slew misses are routed 1.5 to 2.8 times their pins' box; each net whose loads miss the
limit on the extraction and whose guided way runs over 600 um takes a repeater halfway along its guides. A trial of
that and the SRAM output buffers alone on the recorded database, routed among the kept wires, read 34 slew misses
(from 105) and no capacitance miss on its own extraction, but -0.486 ns of setup, since it kept the detoured chains;
it was not a sign-off run. Every round's antenna repair had run on the global router's routes, which in an ECO round
hold only the nets that the round changed, so the other nets' antennas were never judged; the round now puts a diode
beside each gate pin over the ratio on the last route's wires (85). The router's exception came back in the 16th pass
of a second run, both times in its first pass of the kind that starts from the guides of the nets at its markers,
whose clock nets have none in this route; the route is now a stage of its own that stops after 13 passes, gives the
routed clock nets guides and goes on. That second route ended at its 64th pass with 295 markers (284 before it), and
no run of the round has reached sign-off: 54 of the markers are on one net of a chain that the round took out, which
had no guides from the incremental global route (the chains go before it starts) and took its pins' box, 1,074 by 653
um across the south macro row.

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
