# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

<img src="runs/route.png" alt="routed block" width="480">

## Status

The recorded sign-off run is still the fourteenth (`runs/signoff.rst`), made at commit d28453b and recorded at commit
115a0bf: SIGNOFF PASS on the RTL and outline of that time. No run of the current commit has ended.

The frame-count RTL (DR-22) and the flow of this round went through whole `make signoff SIGNOFF_FLAGS=--record` runs
in one fresh clone (`runs/signoff.rst`, fifteenth run). The run of commit 5528339 passed 28 checks (setup +0.147 ns,
hold +0.046 ns, DRC, LVS, antennas, IR, gate-level simulation, equivalence, crossings and the goals among them) and
failed `electrical` on one net (0.7664 ns of slew against 0.75 ns); the run of 070b10d, with the ECO's design repair
at a 10% margin, failed `electrical` on another (0.7567 ns) and was stopped in DRC; the run of 69dc901, which buffers
such nets halfway, had not ended when this was written. The miss stands in `signoff/pending` with its figure.

Since the fourteenth run (commit 115a0bf, the RTL and outline of that time):

- The descriptor store reads the chase and the free list on each bank's port 1 and writes on port 0 alone, with no
  write buffer (`doc/burst_study.rst`), and the release keeps three contexts. The outline was sized again for the
  smaller block: die 2037.34 x 1199.52 um (1.70:1).
- A picked queue stays in the scheduler's requests while it has a frame that no pick has taken (DR-22): the age
  monitor counts each queue's closed frames up to three and flags an aged open frame, in place of its ready flag.
  Two queues of different classes fed in turn at frame size 1 now release one frame per cell time, and class
  priority and round robin hold after a pick. This takes two bits per queue beyond the requirements' two flags
  (`doc/plan.rst`, memories).
- The flow keeps the band's west end to half its area in global placement, puts two fixed buffers on the way to each
  SRAM input on its macro's far side, hangs the control clock's twins on a trunk of their own and drops its empty taps,
  leaves the SRAM read clocks early, repairs antennas inside an incremental global route and setup again after them,
  and has one ECO stage (`runs/routing.rst`).

The ECO rounds that assembled the fourteenth run's database are kept in `eco/fourteenth_run/`, outside the build and
CI. They ran from a checkout of commit 115a0bf, whose Makefile names them under `flow/`, and the current layout does
not need them.

## Targets and results

Results are those of the whole run of commit 5528339 (`runs/signoff.rst`, fifteenth run), which did not sign off, unless the row says otherwise. Figures that rest on the SRAMs
use the macros' typical Liberty view, derated by 10%, and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C; hold also at ff | setup +0.147 ns (ss, `func`), hold +0.046 ns (ff) | run of 5528339 |
| Port budgets | descriptor in 5.3 ns, fabric out 6.7 ns, credit in 7.3 ns, AXI 40% | met in `func` and `shift` at every corner | run of 5528339 |
| Sustained rate | one descriptor in and one out per cell time | 2.000 cycles per enqueue and 2.000 per released descriptor (`workload`, about four descriptors a frame); at frame size 1, 2.000 cycles per frame for one queue (`credit`), two queues of one class in turn on one bank (`same_bank`) and two queues of different classes in turn (`same_bank`, four pairs, at most 6 descriptors waiting) | testbench in the run of 5528339 (and of every later commit) |
| Release latency | at most 7 cycles from eligibility | 6 | every testbench run, run of 5528339 |
| Clock insertion delay, skew | at most 3.5 ns and 0.6 ns at ss | 3.269 ns, 0.467 ns | `check-clock`, run of 5528339 |
| Starting utilization, outline | 45%, about 1.6:1 | 46.2%, die 2037.34 x 1199.52 um (2,443,830 um2, 1.70:1) | floorplan of the run of 5528339 |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.117% on VPWR, 0.124% on VGND at 70.4 mW | run of 5528339 |
| Net capacitance, global route against extraction | within 5% per layer, and 15% for 90% of nets over 100 um | met3 6.2% over at ss (other layers within 4.9%); 72.7% (ss) and 74.2% (ff) of long nets within 15%: missed | `check-rc`, run of 5528339; three attempts in `runs/rc_attempts.rst` |
| Instances | about 35,000 | 27,175 synthesized cells; 34,438 placed cells | run of 5528339 |
| DRC, LVS, antennas, slew | clean | DRC and LVS clean, no antenna net; slew: one net over (0.7664 ns), then another (0.7567 ns) at 070b10d | run of 5528339; run of 070b10d |
| Scan | full scan, 8 chains | 8 chains of 470 to 471 flops shift through | `scan-shift`, run of 5528339 |

## Open

- The slew miss of the last whole runs (`signoff/pending`, `electrical`): the run of 69dc901, whose ECO buffers long nets
  over its margin halfway, has to end with SIGNOFF PASS and be recorded. The hand-off views were not built again.
- `check-rc` misses both of its parts, and its row stands in `signoff/pending` with the figures and the cause: the
  global route's estimate joins each pin to its gcell's centre, which makes short nets 1.95 times their extraction,
  and no per-layer fit and no smaller gcell passed (`runs/rc_attempts.rst`).
- The design relies on a port-0 write completing while port 1 reads the same word (R3-3). The pipeline model still
  describes the write buffer (R3-6), and neither model reaches two holds on one queue (`doc/models.rst`).
- The testbench's reference model keeps only one earlier `CREDIT_LIMIT` per destination and predicts closed-limit
  drops from its own pending list, so traffic that writes a limit twice while a frame is in flight, or that arrives at
  the closed-frame limit while a release lowers the count, can be reported as a fault of the design
  (`doc/design_review.rst`, review of the frame-count holds).
- One mutant of the current draw survives (29 of 30 caught in the run of 5528339): the reset of `stat_ack`, which no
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
| floorplan and scan | `scripts/check_floorplan.tcl` | utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers (in CI) |
| hand-off read-back | `scripts/readback.tcl` | the block's LEF and Liberty load together and meet every port budget; it does not read the GDS, SPEF, SDC views or netlist cells |

The block has one level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the block plan; `doc/interface.rst`: ports, registers and reset outcomes
- `doc/design_review.rst`: the review findings with their fixes and covering tests and runs
- `doc/integration.rst`: placing the block in the chip; `doc/technology.rst`: the technology set-up, version 1.0
- `doc/release_notes.rst`: release 1.0 (draft); `doc/models.rst`: the Murphi models
- `runs/`: the run table (`runs/index.rst`) and records, the routed picture, the worst paths and `runs/signoff.csv`
