# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

![routed block](runs/route.png)

The block is **not signed off**. It is routed to GDS with clean DRC and LVS by the committed flow, and the whole
sign-off run in both modes and at every corner has been made on it. Its misses stand in `signoff/pending` and below. The
figures in the table come from that run, recorded at commit 7b5c8b8 and described in `runs/signoff.rst` (fourth run),
and the sign-off run's figures are in `runs/signoff.csv`. The previous record, at commit ad21bc3, was made on a block
routed by an earlier flow, and `runs/signoff.rst` compares the two.

The recorded block is the routed database with the ECO stage's renaming alone, because the ECO stage did not finish:
after routing the whole block again clean, its antenna round rerouted 1,309 nets among the kept wires, and that route
stalled at 438 markers (`runs/routing.rst`). So the ECO's timing, slew and hold repair are not in it.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C, setup and hold at every corner | setup -2.910 ns at ss in `func` (111 endpoints); hold -0.188 ns at tt and -0.181 ns at ff; `shift` setup met | recorded run, 7b5c8b8 |
| Cycles per enqueue, sustained | at most 2.0 | 2.000 | testbench `workload`, sign-off record |
| Cycles per release, sustained | at most 2.0 | 1.997 | testbench `workload`, sign-off record |
| Release latency from eligibility | at most 7 cycles | 6 | every testbench run, sign-off record |
| Instances | about 35,000 | 35,558 synthesized cells (3 classes), 44,919 placed cells with taps, tree, diodes and repair buffers | synthesis; recorded run, 7b5c8b8 |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (1.61:1), core 2027.2 x 1251.2 um | floorplan of the recorded run |
| Clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 4.388 ns, 1.456 ns (missed); the tree reads 3.712 ns, 0.582 ns on the placement estimate, and the global route's detours add the rest | `check-clock` on the final database of the recorded run; `runs/placement_density.rst`, `runs/routing.rst` |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.12% (2.2 mV) at 73.1 mW | recorded run, 7b5c8b8 |
| Net capacitance, global route against extraction | within 5% per layer, 15% for 90% of nets over 100 um | every layer within 1.8% at ss and ff; 72.9% of long nets within 15% at ss and 75.8% at ff (missed) | `check-rc` on the recorded run's databases, `runs/rc_correlation.txt` |
| DRC, LVS, routing | clean | 0 DRC, LVS clean, 0 router markers; 117 antenna nets | recorded run, 7b5c8b8 |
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

The recorded sign-off run ends SIGNOFF OPEN with 24 checks passed. Its failing checks, each with a row in
`signoff/pending`:

- timing: setup -2.910 ns at ss on 111 endpoints, from `u_scheduler.request[33]` to `request[87]` through a net that the
  global route led round the north macro row, and hold -0.188 ns at tt and -0.181 ns at ff on the crossings from
  `clk_ctrl` to `clk`
- electrical: 435 slew and 11 capacitance misses at ss, on detoured nets, and bank 2's `dout0[26]` at 292 fF against
  27.56 fF
- antenna: 117 nets
- clocks: 153 ps clock slew at tt against 150 ps on 20 of 4,162 pins
- own checks: `check-clock` (4.388 ns, 1.456 ns), `check-rc` (every layer within 1.8%, but 72.9% of long nets within
  15% against 90%), and `check-margins` (the stages' estimates are up to 2.935 ns more optimistic than the routed slack)

Most of these have one cause. The band between the macro rows is full, and where the global router meets its overflow
it leads nets round a macro row by the die edge's channels, some of them 2 mm, and the detailed router follows. The
detours take the setup, the slew misses and the clock tree's skew, since the class gates' nets and the control trunk are
among them. Giving the global router more of the band (lower layer adjustments) took the detours from 157 nets to 66
and the tree to 3.817 ns and 0.637 ns on its estimate, but the detailed router then stalled, so the flow keeps the old
adjustments (`runs/routing.rst`). Lowering only met3 and met4, which holds met1 and met2 back for the router's pin
access, left 100 nets detoured and -0.785 ns on a first global route, and has not been routed.

The ECO stage repairs what is left on the extracted wires, and then routes the whole block again, which ended clean in
47 minutes. Its antenna round after that route stalled, so the stage now repairs antennas on the global route's wires
ahead of the whole-block route. A run of that version routed clean, but its hold round at ff, which routes its 74 nets
among the kept wires, stalled at 10 markers, and a sign-off run on the first round's database came out worse than the
record: -5.365 ns of setup on 38 endpoints, because the new route led the scheduler's nets round a macro row by other
ways, and 241 antenna nets (`runs/signoff.rst`, fifth run). The hold round's route was stopped, so `make final` has not
completed on this flow, and the recorded database is not one that `make final` writes: it is the routed block with the
stage's renaming, made by a scratch session as in the earlier records.

Weaknesses that no check shows:

- The release's write-buffer throttle can break a burst in a pathological bank pattern, never seen in a test.
- Two mutants survive. Survivor 2 changes release context 3, which a property check made while investigating showed is
  never allocated, so that context is a spare. Survivor 16 changes the reset of `stat_ack`, which no port shows while
  `ctrl_phase` runs, as the interface requires.
- SRAM timing rests on the typical view, derated, and is an estimate.
- The locked size bar of 70,000 cells is twice the specification's planned 35,000 instances.
