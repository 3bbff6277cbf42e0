# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

<img src="runs/route.png" alt="routed block" width="480">

## Status

The recorded sign-off run is the nineteenth (`runs/signoff.rst`): `make signoff SIGNOFF_FLAGS=--record` of commit
7df41ef at 8 threads, with technology set-up 1.2, whose cell LEF gives the diode cell no gate area. A clean checkout of
acf1a43 built the same `6_final.odb` (SHA-256) with `make`. The `signoff` command gave SIGNOFF PASS (29 checks passed,
the rest not applicable), and the project's own `xcheck`, `scan-shift`, `check-clock`, `check-margins` and
`check-antenna-views` passed. `check-rc` missed its long-net part (70.4% of nets over 100 um within 15% at ss, against
90%) after three different attempts, and stands in `signoff/pending` with its figure and cause. The specification signs
the block off only when those scripts pass too, so the block is **not signed off**: the hand-off views and the release
go on from this run's database.

The hand-off views (`make handoff`) were built from that database and read back (`make handoff-readback`,
`doc/integration.rst`).

The age monitor keeps two bits per queue beyond the requirements' "two flags per queue": a closed-frame count up to
three and an aged-frame flag, so that a picked queue stays in the scheduler's requests while it holds a frame that no
pick has taken (DR-22, `doc/plan.rst`, memories).

The ECO rounds that assembled the fourteenth run's database are kept in `eco/fourteenth_run/`, outside the build and
CI. They ran from a checkout of commit 115a0bf, whose Makefile names them under `flow/`, and the current layout does
not need them.

## Targets and results

Results are those of the nineteenth run (commit 7df41ef, `runs/signoff.rst`) unless the row says otherwise. Figures
that rest on the SRAMs use the macros' typical Liberty view, derated by 10%, and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C; hold also at ff | setup +0.233 ns (ss, `func`), hold +0.061 ns (ff), +0.131 ns (tt) | nineteenth run, 7df41ef |
| Port budgets | descriptor in 5.3 ns, fabric out 6.7 ns, credit in 7.3 ns, AXI 40% | met in `func` and `shift` at every corner | nineteenth run, 7df41ef |
| Sustained rate | one descriptor in and one out per cell time | 2.000 cycles per enqueue and 2.000 per released descriptor (`workload`, about four descriptors a frame); at frame size 1, 2.000 cycles per frame for one queue (`credit`), two queues of one class in turn on one bank (`same_bank`) and two queues of different classes in turn (`same_bank`, four pairs, at most 6 descriptors waiting) | testbench in the nineteenth run, 7df41ef |
| Release latency | at most 7 cycles from eligibility | 6 | testbench in the nineteenth run, 7df41ef |
| Clock insertion delay, skew | at most 3.5 ns and 0.6 ns at ss | 3.389 ns, 0.524 ns (clock pin slew 135.0 ps at tt) | `check-clock`, nineteenth run, 7df41ef |
| Starting utilization, outline | 45%, about 1.6:1 | 46.2%, die 2037.34 x 1199.52 um (2,443,830 um2, 1.70:1) | floorplan of the nineteenth run |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.116% on VPWR, 0.124% on VGND at 70.1 mW | nineteenth run, 7df41ef |
| Net capacitance, global route against extraction | within 5% per layer, and 15% for 90% of nets over 100 um | every layer within 0.7% (met); 70.4% (ss) and 71.5% (ff) of long nets within 15%: missed | `check-rc`, nineteenth run; attempts in `runs/rc_attempts.rst` |
| Instances | about 35,000 | 27,175 synthesized cells; 34,610 placed cells | nineteenth run, 7df41ef |
| DRC, LVS, antennas, slew | clean | DRC and LVS clean, no antenna net with diodes counted as diffusion only (every net also under the side area rule lowered by 10%), no slew or capacitance miss (worst 0.625 ns, 21.27 fF) | nineteenth run, 7df41ef |
| Scan | full scan, 8 chains | 8 chains of 470 to 471 flops shift through | `scan-shift`, nineteenth run, 7df41ef |

## Open

- The ECO's route can stop on a router fault (DRT-0206) and leave the router's copy of the design unlike the database;
  the flow routes the named nets again and finishes the route in a new session (`flow/eco_finish.tcl`), which also
  routes again the clock nets that the ECO moved onto met1. The cause inside the router was not traced.
- `check-rc` misses its long-net part, and its row stands in `signoff/pending` with the figure and the cause: the
  per-layer fit balances each layer's short nets, which the global route reads at 1.82 times their extraction, against
  its long nets, which it reads at 0.92 to 0.95 times, and no per-layer fit and no smaller gcell passed
  (`runs/rc_attempts.rst`). The share fell from 72.7% with set-up 1.0 to 70.4% once the per-layer part was met.
- The thinnest margins of the nineteenth run: hold +0.061 ns at ff (a shift path), the clock skew 0.524 ns against
  0.6 ns and the clock pin slew 135.0 ps against 150 ps.
- The antenna check sees each SRAM only through its LEF copy (0.06 um2 of gate on each input, no metal inside), so the
  part of a net inside a macro is not judged.
- The design relies on a port-0 write completing while port 1 reads the same word (R3-3). The pipeline model still
  describes the write buffer (R3-6), and neither model reaches two holds on one queue (`doc/models.rst`).
- The testbench's reference model keeps only one earlier `CREDIT_LIMIT` per destination and predicts closed-limit
  drops from its own pending list, so traffic that writes a limit twice while a frame is in flight, or that arrives at
  the closed-frame limit while a release lowers the count, can be reported as a fault of the design
  (`doc/design_review.rst`, review of the frame-count holds).
- One mutant of the current draw survives (29 of 30 caught in the nineteenth run): the reset of `stat_ack`, which no
  port reads while `ctrl_phase` runs. An earlier draw also left the reset value of the release's `rd_pick_valid`, whose
  readers are ignored while the core initializes. SRAM timing rests on the typical view, derated.
- The release run of version 1.0 has not been made (`doc/release_notes.rst`).

## Using it

The project needs the machine's EDA tools (Yosys, OpenROAD, Verilator, Icarus, KLayout, Magic, Netgen, SymbiYosys),
the sky130A kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's sign-off: only its
verdict SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through `signoff`, the flow through global placement with its checks and their self-tests, and `signoff --early` on the placed database |
| `make final` | synthesis, floorplan, placement, clock tree, global and detailed route, extraction, the ECO and GDS into `build/flow` |
| `make signoff` | `make final`, the whole `signoff` run, and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-selftests` | each own check on a bad input, where it must fail |
| `make mutant-cases` | the two RTL faults in `tests/cases/mutant_*.patch`, each of which must fail its testbench run (in CI) |
| `make prove-scheduler prove-contexts prove-allocation` | the scheduler's equivalence, the release contexts' and the allocation register's proofs (with `-selftest` targets) |
| `make handoff handoff-readback` | the hand-off views of a signed-off database into `build/views`, and their read-back (`doc/integration.rst`) |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |

Every stage runs at 8 threads (pinned in the Makefile). `NUM_CLASSES` (3 built; 3 to 5 supported) is a make variable.
Every result is rebuilt from the committed files into `build/`.

The project's own checks cover what `signoff` does not measure:

| Check | Script | Target |
|---|---|---|
| `xcheck` | `scripts/xcheck.sh` | no control output unknown after reset, four-state Icarus simulation of the synthesized and final netlists |
| `scan-shift` | `scripts/scan_shift.py` | every one of the 8 chains shifts a pattern through in exactly its length |
| `check-clock` | `scripts/check_clock.sh` | insertion delay at most 3.5 ns and skew at most 0.6 ns at ss over every register and SRAM clock pin |
| `check-rc` | `scripts/rc_correlation.tcl` | net capacitance at global route against extraction, as the specification gives it |
| `check-margins` | `scripts/check_margins.py` | each stage's worst slack less its margin no more optimistic than the signed-off worst slack |
| `check-antenna-views` | `scripts/check_antenna_views.tcl` | every input pin of each placed master has an antenna gate area and no diode's pin has one, so that `check_antennas` judges every gate and counts no diode as a gate (in CI and in `make signoff`) |
| floorplan and scan | `scripts/check_floorplan.tcl` | utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers (in CI) |
| hand-off read-back | `scripts/readback.tcl` | the block's LEF and Liberty load together and meet every port budget; it does not read the GDS, SPEF, SDC views or netlist cells |

The block has one level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the block plan; `doc/interface.rst`: ports, registers and reset outcomes
- `doc/design_review.rst`: the review findings with their fixes and covering tests and runs
- `doc/integration.rst`: placing the block in the chip; `doc/technology.rst`: the technology set-up, version 1.2
- `doc/release_notes.rst`: release 1.0 (draft); `doc/models.rst`: the Murphi models
- `runs/`: the run table (`runs/index.rst`) and records, the routed picture, the worst paths and `runs/signoff.csv`
