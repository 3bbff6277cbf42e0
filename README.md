# Assabet-VOQ

Assabet-VOQ is the frame-based virtual output queue manager of a backplane switch's fabric ingress chip. It links packet
descriptors into 32 destinations x 3 classes of queues, groups them into frames that close when full or when their first
packet has aged, and sends each frame as one burst on a 32-bit fabric port as far as each destination's credit allows. It
is one flat sky130hd block at 75 MHz with six OpenRAM macros, built with our own Tcl flow on Yosys and OpenROAD.

<img src="runs/route.png" alt="routed block" width="480">

## Status

The recorded sign-off run is still the fourteenth (`runs/signoff.rst`), made at commit d28453b and recorded at commit
115a0bf: SIGNOFF PASS, 29 checks passed in both modes at every corner. It signed off the RTL and flow of that time, and
its database was assembled from ECO rounds run in scratch folders. The block at this commit has not been signed off.

Since then:

- The descriptor store reads the chase and the free list on each bank's port 1 and writes on port 0 alone, with no
  write buffer (`doc/burst_study.rst`), which fixes the broken burst of `test=same_bank` (DR-15) and shrinks the block
  from 34,980 to 26,147 synthesized cells. The release has three contexts (DR-14), and a context now stays busy while a
  pick of its queue waits for its decision, which restores one frame per cell time for two queues in turn (DR-21).
  The change was reviewed by reviewers who had no part in it (R3-1 to R3-7 in `doc/design_review.rst`). The testbench
  passes 15 of 15 runs with coverage and mutants, and the context, scheduler and allocation proofs pass.
- The floorplan turns the banks so that port 1 faces the band, and the core is sized again for the smaller block:
  2027.22 x 1188.64 um (die 2037.34 x 1199.52 um, 1.70:1), 44.3% at the floorplan.
- The flow has one whole-block detailed route and one ECO stage at 8 threads, with the route split into the detailed
  route and fill and the ECO's settings in a file of its own, so that a change after the route rebuilds only what
  follows it. Antennas are repaired on the global route's wires with a margin; what the detailed wires still break is
  repaired by the ECO, which also buffers SRAM outputs over 25 fF and SRAM inputs whose long met4 wires no diode can
  protect, and routes its changes in one route of the router's full schedule. Global placement keeps the band's
  west end, beside the input pins, to half its area, which took the global route stage from -0.330 to +0.059 ns in a
  scratch run (`runs/routing.rst`, west end of the band).
- A fresh-clone `make signoff` of this flow, before the west-end change, was stopped in its detailed route, which had
  kept 7 to 9 markers for ten passes of up to 13 minutes each (pass 44, 2 h 50 min). With the west-end blockage, a
  scratch run routed clean in 14 passes and its ECO route in 8; the whole `signoff` run on it passed 26 checks (DRC,
  LVS, antennas, IR, gate-level simulation of this RTL among them) and failed setup (-0.360 ns on bank 2's read data
  to `out_data`, -0.119 ns once the ECO repairs setup after its own design repair) and slew (78 pins: the test-mode
  net, the control clock's trunk, SRAM data inputs) (`runs/signoff.rst`, scratch sign-off of the west-end run).

## Targets and results

Results are those of the fourteenth run (commit 115a0bf, the RTL and outline of that time) unless the row says otherwise. Figures that rest on the SRAMs
use the macros' typical Liberty view, derated by 10%, and are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz at ss, 1.60 V, 100 C; hold also at ff | setup +0.053 ns (ss, `func`), hold +0.050 ns (ff) | fourteenth run, 115a0bf |
| Port budgets | descriptor in 5.3 ns, fabric out 6.7 ns, credit in 7.3 ns, AXI 40% | met in `func` and `shift` at every corner | fourteenth run, 115a0bf |
| Sustained rate | one descriptor in and one out per cell time | 2.000 cycles per enqueue, 1.997 per release, one busy queue 2.000 | testbench `workload`, fourteenth run |
| Release latency | at most 7 cycles from eligibility | 6 | every testbench run, fourteenth run |
| Clock insertion delay, skew | at most 3.5 ns and 0.6 ns at ss | 3.481 ns, 0.540 ns | `check-clock`, fourteenth run |
| Starting utilization, outline | 45%, about 1.6:1 | 45.4%, die 2037.3 x 1262.1 um (2,571,290 um2); at this commit 44.3%, die 2037.34 x 1199.52 um (2,443,830 um2, 1.70:1) | floorplan of the fourteenth run; floorplan of the clean-worktree run of this commit's flow |
| Static IR drop | at most 2% per rail, SRAMs at 4 mW | 0.12% on VPWR, 0.12% on VGND at 73.3 mW | fourteenth run, 115a0bf |
| Net capacitance, global route against extraction | within 5% per layer, and 15% for 90% of nets over 100 um | layers within 2.9%; 71.8% (ss) and 74.8% (ff) of long nets within 15%: missed | `check-rc`, fourteenth run; three attempts in `runs/rc_attempts.rst` |
| Instances | about 35,000 | 35,552 synthesized cells; 45,680 placed cells; at this commit 26,147 synthesized | fourteenth run, 115a0bf; synthesis of the clean-worktree run |
| DRC, LVS, antennas | clean | clean, no antenna net | fourteenth run, 115a0bf |
| Scan | full scan, 8 chains | 8 chains of 520 to 521 flops shift through | `scan-shift`, fourteenth run |

## Open

- No sign-off run covers the current RTL and flow, and `make signoff` has not yet ended from a clean checkout of them.
  Before the next record run: bank 2's read data path to `out_data` (-0.119 ns after the ECO's route), the control
  clock's trunk (0.77 to 0.81 ns of slew) in the clock tree stage, and the SRAM data inputs and long nets (slew up to
  1.01 ns) at the global route stage; the test-mode net is now repaired with its case analysis lifted, but no route
  has run with it. The record run must sit beside the folder where `signoff` finds the lock.
- `check-rc` misses its long-net share, and its row stands in `signoff/pending` with the best figure and the cause:
  the global route's estimate joins each pin to its gcell's centre, which makes short nets 1.89 times their extraction,
  while met1 extracts 0.205 fF/um against the fitted 0.159. No per-layer fit and no smaller gcell passed
  (`runs/rc_attempts.rst`).
- The design relies on a port-0 write completing while port 1 reads the same word (R3-3), and the pipeline model still
  describes the write buffer (R3-6).
- Two mutants survive that no port shows: the reset of `stat_ack`, which no port reads while `ctrl_phase` runs, and
  the reset value of the release's `rd_pick_valid`, whose readers are ignored while the core initializes. SRAM timing
  rests on the typical view, derated.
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
