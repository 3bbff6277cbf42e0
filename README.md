# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **not signed off**. It is routed to GDS with clean DRC and LVS, and the whole sign-off run in both modes
and at every corner has been made on it. Its misses stand in `signoff/pending` and below. The figures in the table come
from that routed run, whose sign-off was recorded at commit ad21bc3 and is described in `runs/`, and the sign-off run's
figures are in `runs/signoff.csv`.

The flow has changed since that run. The technology set-up's layer capacitance is fitted to the routed extraction, the
clock gates drive their registers through leaf buffers, each clock trunk has a corner buffer at the top of the west
channel, global route's antenna repair leaves the clock nets and every placed cell alone, the repairs legalize outside
the macro channels, and the ECO stage routes only the nets that it changed. A run of this flow from the fitted-RC run's
placement reached the detailed router, which had 2,689 markers left after its eleventh pass when this was written, so the committed flow has no routed result yet. `runs/clock_trunk.rst`
and `runs/routing.rst` give its figures.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | setup -1.932 ns at ss in `func` (413 endpoints); hold -0.082 ns at ff; `shift` setup met | routed run, sign-off record |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes), 43,242 placed cells with taps, tree and repair buffers | synthesis; routed run, sign-off record |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the routed run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.796 ns, 0.983 ns (missed); the committed flow's tree 3.714 ns, 0.589 ns on the placement estimate and 4.416 ns, 0.855 ns on the global route's | `check-clock` on the final database; `runs/clock_trunk.rst`, `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.12% (2.2 mV) at 72.1 mW | routed run, sign-off record |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | 6.8% to 25.9% low per layer, 18.9% of long nets within 15% (missed); with the fitted set-up on the same databases, every layer within 1.3% and 71.5% of long nets within 15% (missed) | `check-rc`, `runs/rc_correlation.txt`; `runs/fitted_rc.rst` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers; 84 antenna nets | routed run, sign-off record |
| Scan | 8 chains, balanced within one flop | 8 chains of 520 to 521 flops, shift simulation passes | `scan-shift` on the final netlist |
| Control outputs after reset | none unknown | none unknown in 4 runs | `xcheck` on the synthesized and final netlists |

Figures that rest on the SRAMs use the macros' typical Liberty view, derated by 10%, and are estimates.

## Using it

The project needs the machine's EDA tools (Yosys, OpenROAD, Verilator, Icarus, KLayout, Magic, Netgen), the sky130A
kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL checks, testbench, coverage and mutants through `signoff`, the flow through global placement with the floorplan and scan check and their failing self-tests, and `signoff --early` on the placed database |
| `make final` | synthesis, floorplan, placement, clock tree, routing, extraction, ECO and GDS into `build/flow` |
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
- `runs/`: the run table and records, the routed picture, the worst paths and `runs/signoff.csv`

## RTL freeze

The RTL is frozen at commit d3a0dd3, the last commit that changed `rtl/`. The routed run, the four-state reset
simulation and the mutant draw called for no later RTL change. The reset simulation found that at power-up the core read
undefined configuration when it left reset before the control domain had been reset, and the interface document now
requires `rst_n` to stay low until `ctrl_rst_n` has been low for its minimum time. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. Coverage (100% of lines, 99.5% of branches) and mutants run in
CI.

## Open items

The recorded sign-off run ends SIGNOFF OPEN with 25 checks passed. Its failing checks, each with a row in
`signoff/pending`:

- timing: setup -1.932 ns at ss on the chase from `read_next` through the bank select to `out_data`, and hold
  -0.082 ns at ff on one path from `clk_ctrl` to `clk`
- electrical: 1,975 slew and 17 capacitance misses at ss, mostly on nets that global route's antenna repair rerouted,
  and bank 2's `dout0` pins at up to 49.6 fF against 27.56 fF
- antenna: 84 nets
- clocks: 414 ps clock slew at tt against 150 ps on 703 pins (on the global route's estimate, the fitted-RC run's leaf
  buffers leave 21 pins over, worst 151 ps)
- own checks: `check-clock` (3.796 ns, 0.983 ns), `check-rc` (the per-layer fit passes the averages but leaves about
  72% of long nets within 15%, against 90%), and `check-margins` (the routed slack is far below every stage's estimate)

The signed-off database is the routed block with only the ECO stage's renaming of nets and instances, because that
stage's detailed route then started over the whole block. The cause was the database's guides: the router reads every
net's guides and track-assigns them again, even where the net keeps its wires. The stage now clears the guides of every
net that keeps its wire, and a trial with 31 rerouted nets routed clean in 232 s on 6 threads. It repairs at both corners
in one session (`flow/eco.tcl`), then holds the crossings between `clk` and `clk_ctrl` at ff in a session of that corner
alone (`flow/eco_hold.tcl`), since with both corners loaded the control clock takes the slow corner's latency. On the
signed-off database the repair took the wires off about 2,000 nets, and their route still had 1,144 markers after ten
passes, so the ECO stage has not yet finished a run. The records in `runs/signoff.rst` give
the figures of the signed-off run.

The committed flow's own run, from the fitted-RC run's placement, holds its clock tree at 4.416 ns and 0.855 ns on the
global route's estimate (`runs/clock_trunk.rst`), and 21 register clock pins over 150 ps at tt, worst 151 ps, on the
same estimate (read by a diagnostic session, not part of the flow). Its global route stage ends at -4.779 ns of setup on that estimate, on a few nets that the stage's last
incremental route detoured after its repair had reached 0.000 ns, and about 230 nets run over 150 um beyond their pins:
the band is full enough that the global router detours wherever it meets overflow (`runs/routing.rst`). That database
reached the detailed router, with 2,689 markers left after its eleventh pass when this was written. Rerouting detoured nets inside their pins' box on a routed block did not
converge in a trial, so the band's congestion is the next thing to take on, ahead of the ECO.

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
