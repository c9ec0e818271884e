# Fredonia-UBC uplink beam combiner

The uplink interference-nulling beam combiner of an 8-antenna TDD radio unit,
in sky130hd (`sky130_fd_sc_hd`) at 76.8 MHz. Four hardened `beam` partitions
weight and sum the eight antenna streams into four beams. The `combiner` top
holds the sample capture and broadcast, the 256-snapshot window in three
SRAMs, a folded systolic QR array that keeps the square-root factor of the
interference covariance, a triangular solver that turns each beam's steering
vector into MVDR weights once per symbol, the codebook and weights SRAMs,
memory BIST, scan and a register ring.

![routed top, run V](runs/combiner_routed.png)

Release 1.2, not signed off: on run Z4 sign-off gives SIGNOFF OPEN, 30
passed, with every check of the layout passing and only the ECO's own goal
on nets routed again open (445 against the 192 planned, see Status). It is
release 1.0's routed top with one functional ECO that
holds four RTL changes (specification, Release 1.2): the snapshot takes
`SNAP_EN` once for each vector, in the cycle of its beat 0 at T1 (review
C7); the ring bridge takes the core reset through one synchronizer and ends
an accepted access that a core reset cuts before its start in error, where
release 1.1 hung the bridge or ran the access on the freshly reset core; a
solve requested while a rebuild clears or replays the factor keeps the
solver's last copy, or with no copy since the core reset waits for the
rebuilt factor, where release 1.1 solved on the partly replayed factor;
and a strobe one or two cycles after a marker counts a swap miss. Each
change has a bench run that fails on the release before it and passes on
release 1.2, and the rebuild run also fails without the copy's reset flag
(`eco/copy_held.patch`). `rtl/` stays as released, so that `make` rebuilds release
1.0's database, and the changes are patches in `eco/` applied to a copy.
The release 1.1 ECO stage (`flow/combiner_eco/release_1_1/`) is outside the
build and runs at commit 115d97f.

Release 1.0 is run V: `make signoff` on a clean checkout of commit c3a9867,
from the RTL of commit 9207d7f to GDS at both levels, with the project's own
checks passing on that build, and `signoff run --release` at both levels
on it at commit 291e385. Release 1.2's layout is run Z4, `make
combiner-eco` at commit 2377c35 on run Y's database, where run Y is release
1.0 built again from the same
files (`make beam-final beam-abstract combiner-final`) on an empty build
folder; run Y's database was not compared with run V's, whose files are not
kept (`runs/combiner_eco_1_2.rst`). The partition outline is
500 x 617.44 um, the die 3,500 x 1,750 um. Figures below name their runs.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| beam sample interval | 5 cycles | 5 | bench `test=workload`, commits d1fc546 and 9207d7f |
| latency, last beat to beam sample | 11 cycles | 10 | bench `test=workload`, commits d1fc546 and 9207d7f |
| QR snapshot interval x rotation cells | 768 | 340 x 2 = 680 | bench `test=workload`, commits d1fc546 and 9207d7f |
| BIST run | under 30,000 cycles | 8,195 | bench `test=bist`, commits d1fc546 and 9207d7f |
| partition setup and hold, every mode, ss, tt and ff, extracted | no negative slack | +0.95 ns setup, +0.08 ns hold | `signoff run signoff/beam.toml`, commit 5c6d6b9 (`runs/beam_route.rst`) |
| partition static IR drop | 1% | 0.006% | same run |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode (setup +0.948 ns, hold +0.083 ns) | `signoff run signoff/beam.toml --release` on run V, commit 6e58090; before at commit 1ba690e and on runs N's and R's rebuilds, with the same figures |
| top setup and hold, every mode, ss and ff, extracted | no negative slack | setup +0.089 ns at ss, hold +0.005 ns at ff (run U2: +0.339, -0.021) | `signoff run signoff/combiner.toml --release` on run V, commit 291e385 (`runs/combiner_route.rst`) |
| top static IR drop | 2% | 0.691% | same run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode, 32 checks, the six release faults of the own checks among them | same run |
| flat timing across both levels | no negative slack | setup +0.091 ns at ss (func, bist), hold +0.003 ns at ff, every mode; partition boundary setup +2.316 ns, hold +0.261 ns; shift setup +10.065 ns | `make flat-timing` in `make signoff`, run V |
| scan shift through every chain | every chain | 56 chains pass (6 in the partition, 50 at the top, 138 to 556 flops) | `make scan-shift` in `make signoff`, run V |
| no control output unknown after reset | none | 0 of 52 bits | `make four-state` in `make signoff`, run V (commit c3a9867) |
| idle power in a downlink slot | 15% of full load | 2.82% (3.785 mW against 134.152 mW, typical corner) on the routed netlists with parasitics; run L, before the new gates, 15.27% | `make idle-power IDLE_POWER_STAGE=final` in `make signoff`, run V |
| SRAM read data at ss, clock-to-output x2.1 (review R13) | no negative slack | +2.149 ns, 320 paths | `make sram-capture` in `make signoff`, run V |
| coverage, lines and branches | 90% | passes at both levels | `signoff run --release` at both levels, run V |
| top's own cells (size check) | 210,000 (1.5 x the locked 140,000) | 76,349 at synthesis | `signoff run signoff/combiner.toml --release`, run V |
| top's own cells against the requirements | about 18,000, corrected to 70,000 at the first synthesis (specification, Levels and sizes) | 76,349 at synthesis | same run (`runs/signoff.csv`) |
| partition cells against the requirements | about 14,000, corrected to 12,000 at the first synthesis | 27,700 at sign-off's synthesis | `signoff run signoff/beam.toml --release` on run V (`runs/signoff.csv`) |
| whole block's cells against the requirements | about 74,000 placed | about 187,000 synthesized (4 x 27,700 + 76,349) | the two sign-off runs above, run V |
| die against the requirements | 2,840 x 1,420 um, corrected to 3,500 x 1,750 um (specification, Floorplan) | 3,500 x 1,750 um | run V |
| release 1.2: SNAP_EN write on each beat, array busy and idle | offers as the interface states, gate open at every decision | passes; release 1.0 fails at beat 3 with the array idle | bench `test=clear,then=snap_enable`, `make eco-fault` (`runs/snapshot_enable.rst`) |
| release 1.2: core reset between an accepted access's status and its start | ends in error, bridge free again, never hangs | passes (cut reads fetch 3, cut writes set `WRITE_ERROR`); release 1.1 runs the access on the reset core or hangs the bridge | bench `test=core_reset,then=cut_access`, `make eco-repairs-fault` and `make eco-repairs-bench` |
| release 1.2: solve requested during a rebuild | keeps the solver's last copy | `SOLVE_SEQ` 40 and the kept weights; release 1.1 gives `SOLVE_SEQ` 4 | bench `test=clamp,then=rebuild_solve+reset_rebuild`, same targets |
| release 1.2: solve requested during the first rebuild after a core reset, no copy since | weights of a factor since the reset, named by `SOLVE_SEQ` | waits for the rebuilt factor: `SOLVE_SEQ` 19 of 20 replayed, all 32 words and the shifts equal to a solve of those 19 snapshots alone; without `eco/copy_held.patch`, `SOLVE_SEQ` 0 and the weights from before the reset | same bench run, `make eco-repairs-bench` and `make eco-held-fault` |
| release 1.2: strobe one or two cycles after a solve-requesting strobe | a swap miss counted, no second marker | passes; release 1.1 counts none | bench `test=symbols,then=close_strobes`, same targets |
| release 1.2 sign-off | SIGNOFF PASS | SIGNOFF OPEN, 30 passed, open only the goal on nets routed again; electrical, slack, equivalence with the patched synthesis and RTL, RTL check, frozen, LVS, DRC, clocks, IR drop, bench, gate-level runs, mutants and coverage pass | `signoff run signoff/combiner_eco.toml --record` on run Z4, commit 7a3ab23 (`runs/combiner_eco_1_2.rst`; figures in `runs/signoff.csv`) |
| release 1.2 setup and hold, every mode, ss and ff, extracted | no negative slack | setup +0.097 ns at ss, hold +0.010 ns at ff | same run |
| release 1.2 ECO: cells added, cells moved, nets routed again | 133, 0, 192 (the planned change) | 133, 0, 445 | same run |
| release 1.2 own checks | pass | scan shift 50 chains (140 to 557 flops), flat timing PASS (setup +0.099 ns at ss, hold +0.008 ns at ff, shift +9.967 ns), SRAM read +2.147 ns, four-state: all pass | `make scan-shift-eco`, `flat-timing-eco`, `sram-capture-eco`, `four-state-eco` on run Z4 |
| release 1.2 idle power in a downlink slot | 15% of full load | 2.83% (3.795 mW against 134.250 mW) | `make idle-power-eco` on run Z4 |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic bit for bit, the
  floorplan and the clocking
- `doc/interface.rst`: ports, ring protocol, register map and the outcome
  where requests meet
- `doc/integration.rst`: for placing the block in a chip: port budgets,
  collar and chain map, clocks, resets, power grid, pins, BIST and scan
- `doc/design_review.rst`: review findings, fixes and the test or run for each
- `runs/`: the runs table and a record of each run that decided something

## Using it

The tools are those installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy, Z3 (the
`z3` command, for the proof of the ECO's patch), and the
machine's `signoff` command, which is the project's sign-off and is not part
of this repository.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command |
| `make signoff` | both levels from RTL to GDS, `signoff` at each, then the scripts below; hours |
| `make unit` | unit tests of the RTL blocks |
| `make cases` | regenerates the testbench's stimulus and expected values from the model |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make beam-final`, `make combiner-final` | the flow of each level to GDS |
| `make beam-abstract` | the partition's LEF and one Liberty view for each corner, one session a corner |
| `make floorplan-check` | holds the placed levels and the flow settings to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' routed netlists |
| `make flat-timing` | timing across both levels' routed netlists and parasitics, every mode, ss and ff |
| `make four-state` | Icarus run of the top RTL; no control output may be unknown after reset |
| `make idle-power` | standard-cell power in a downlink and an uplink window of the workload, and their ratio |
| `make sram-capture` | the SRAMs' half-cycle read paths on the routed top at ss, clock-to-output scaled by 2.1 |
| `make handoff` | hand-off views of both levels, and of release 1.2 where its layout exists, under build/handoff, each checked in a plain `sta` session against its sign-off (not committed) |
| `make eco-source`, `make eco-released`, `make eco-previous` | copies of `rtl/`, `tb/` and the unit tests with the patches of `eco/` (release 1.2), with the assertion and bench only (release 1.0), and as release 1.1 |
| `make eco-synth`, `make combiner-eco` | the patched synthesis, and the ECO stage on release 1.0's routed top with the flow's report and GDS steps |
| `make eco-fault`, `make eco-bench` | the `SNAP_EN` bench run on release 1.0's RTL, which must fail at the C7 step, and on the patched copy, which must pass |
| `make eco-repairs-fault`, `make eco-repairs-bench` | the three repairs' bench runs on release 1.1, each of which must fail at its defect, and on release 1.2, which must pass |
| `make eco-held-fault` | the rebuild run on release 1.2 without `eco/copy_held.patch`, which must fail at the first solve requested during a rebuild after a core reset |
| `make eco-unit`, `make eco-unit-fault` | the ring unit test on release 1.2, and its new checks failing on release 1.1 |
| `make scan-shift-eco`, `flat-timing-eco`, `sram-capture-eco`, `four-state-eco`, `idle-power-eco` | the own checks on release 1.2 |
| `make combiner-eco-image` | the ECO's cells as a table and a picture of the layout around them |

`make ci` runs, in order: the cases check, the unit tests, `signoff` lock,
design, bench, mutants and coverage at both levels, the four-state check,
the same five on release 1.2's patched copy with the ring unit test on
it, `make eco-fault`, `make eco-repairs-fault`, `make eco-repairs-bench` and
`make eco-held-fault`, the
partition's flow through placement and `signoff --early` on it, the top's
synthesis and `signoff --early` on its netlist, and the floorplan check. It
ends with a line `N passed, M failed`. `make signoff` runs release 1.0's
steps, then `eco-synth`, `combiner-eco`, the ECO level's sign-off beside its
own checks, and `make handoff`.

## Status

Release 1.2 figures come from run Z4, `make combiner-eco` at commit
2377c35 on run Y's database, its sign-off at commit 7a3ab23 and its own
checks; runs Z, Z2 and Z3, the earlier layouts of release 1.2, failed
sign-off and are kept in the run record; release 1.1's (run W,
`runs/combiner_eco.rst`) are superseded; release 1.0's from run V, commits c3a9867 (flow and own
checks), 291e385 (top sign-off) and 6e58090 (partition sign-off). Run V is
`make signoff` on a clean clone of c3a9867 with an empty build folder: 4
hours 1 minute on 15 cores, the partition in 18 minutes, the top from
synthesis to GDS in 3 hours 1 minute, the flow's ECO stage 60 minutes of it
(`runs/combiner_route.rst`, run V). Its top sign-off step could only end on
a stale pending row at c3a9867, so it was stopped, the row removed, and
both levels signed in release mode on the same build.

Run X is `make signoff` on a clean clone of commit 06d7625 with an empty
build folder, on 15 cores. The clone was pulled to commit cfbc8c8 while its
top flow ran, before any step that reads the ECO files, and no file that
its release 1.0 steps read changed between the two. The partition flow
(1,061 s), the top flow (9,189 s), the partition's sign-off (SIGNOFF PASS,
29 passed), the top's sign-off (SIGNOFF PASS, 31 passed, figures within
`runs/signoff.csv`) and the own checks passed. Its top DEF equals run V's
byte for byte, and its ECO stage (783 s with the report and GDS steps)
wrote a DEF equal to run W's. Its ECO sign-off step was stopped after a
minute, since `runs/signoff.csv` had no rows for the ECO level at that
commit, and was run again on the same build at commit 3aac1c8: SIGNOFF
OPEN, 31 passed with its figures within `runs/signoff.csv`, open only the
goal on nets routed again (23). The script's summary reads 18 passed, 2
failed: that stopped step, and `make handoff`, which had no ECO sign-off
report yet. Run again on the same build afterwards, `make handoff` wrote
the views of all three levels, each with `HANDOFF-STA PASS`.

Release 1.2:

- The changes: `eco/snapshot.patch` (release 1.1's), `eco/ring.patch`,
  `eco/rebuild.patch` with `eco/copy_held.patch`, and `eco/swap.patch`,
  with the offer assertion
  (`eco/assertion.patch`), the bench phases (`eco/bench.patch`) and the
  ring unit test's checks (`eco/ring_unit.patch`). Each repair's phase
  fails on release 1.1 at its defect (`make eco-repairs-fault`) and passes
  on release 1.2 (`make eco-repairs-bench`); the rebuild run also fails on
  release 1.2 without `eco/copy_held.patch` (`make eco-held-fault`:
  `SOLVE_SEQ` 0 after a core reset); the ring unit test passes on
  release 1.2 (`make eco-unit`, 8,699 checks) and its new checks fail on
  release 1.1 (`make eco-unit-fault`). On the patched copy the twelve bench
  runs, lock, design, mutants and coverage pass.
- Run Z4 adds 133 cells (4 registers, 59 cells, 9 repeaters, 31 buffers
  and 5 delay cells of the new logic's timing repair, 25 antenna diodes),
  moves none, and routes 445 nets again against the 192 whose pins change
  (`runs/combiner_eco_1_2.rst`). The patch is found by simulation
  (`flow/combiner_eco/netlist_patch.py`) and proved by a SAT solver on
  every input that it reaches (`prove_patch.py`, in `patch_loop.py`);
  sign-off's equivalence checks against the patched synthesis and the
  patched RTL pass on runs Z2, Z3 and Z4.
- Own CI (`.ci/run` on a clean clone with an empty HOME) at commits
  7a3ab23 and c489925: 19 passed, 0 failed, in 76 minutes each; the later
  commits change only the README and the run record.

Closed:

- Specification, interface (with the complete ring register map),
  integration manual (its tables and figures from run V) and review table.
  The Clock gating section gives each gate's place in run V
  (`scripts/clock_gate_table.tcl`), and review C2 is closed with run V's
  paths (`scripts/c2_paths.tcl`: all meet, T1 to T2 hold +0.051 ns at ff).
- The hand-off SDC of each mode stands alone: its port delays name the
  register clock pin that sign-off's helper picks, and `make handoff` fails
  unless a plain `sta` session on the views gives sign-off's worst setup and
  hold within 5 ps with no warning (release 1.0: within 0.7 ps at tt and
  0.0 ps at ss and ff).
- Reference model and its case generator; RTL of every unit with unit
  tests, `ROT_CELLS` 2, frozen at commit d1fc546 and changed once after the
  freeze (commit 9207d7f, five clock gates at the top, for the idle-power
  miss of run L). On that RTL all twelve bench runs pass at both levels,
  with the same latency, intervals and BIST cycle count; unit tests,
  mutants (top 28 of 30, partition 29 of 30), coverage, equivalence and the
  four-state check pass.
- Both levels from RTL to GDS in one `make signoff` (run V), each with
  SIGNOFF PASS in release mode: setup and hold in every mode and corner,
  antennas, slew and capacitance, clock slew, port-register skew, LVS, DRC,
  the router's check, IR drop, crossings, all 24 gate-level runs of the top
  (BIST passes on every macro on the routed netlist), mutants, equivalence
  and coverage. `signoff/pending` holds no row of these two levels.
- Flat timing in func, shift and bist at ss and ff, scan shift (all 56
  chains), the SRAM half-cycle read check, the four-state check and idle
  power (2.82%, limit 15%) pass on run V; `make handoff` writes both
  levels' views.
- Each own check (scan shift, flat timing, four-state, idle power, SRAM
  read check, floorplan check) has a fault with `release = true` in the
  top's sign-off configuration; the release run of run V planted all six,
  and each command passed on a clean copy and failed with its fault.

Open and weak points:

- Release 1.2 is not signed off, so its layout is not for hand-off yet.
  Run Z4's sign-off gives SIGNOFF OPEN, 30 passed: every check of the
  layout passes, and the goal on nets routed again is open (445 against the
  192 whose pins change, `signoff/pending`): the detailed router clears
  the faults of the new wires and of the diodes by moving neighbouring
  nets, and has no option to hold other nets' wires. So `signoff run
  --release` cannot pass at the ECO level. `runs/signoff.csv` holds run
  Z4's figures for the ECO level. Runs Z2 and Z3 failed on the slew of new
  nets, which the stage repaired without their wires; run Z4's stage
  (commit aa88a12 and later) repairs on the estimates before and after
  placement.
- In run Z4, as in run Z3, the new synchronizer's two flops take their
  reset through two repeaters that they need no more: the stage judged the
  distance from their logic target before placing them beside their scan
  neighbours. The new `snap_en_vector` stands beside a scan neighbour 300.6
  um from its logic target (run Z3 found one nearer); why was not read.
- `make handoff` stops on run Z4's build: it needs release 1.0's top
  sign-off of the same build, which was not run on run Y. `make signoff`
  from a clean checkout was not run with the release 1.2 stage (about five
  hours).
- Run Z, the first layout of release 1.2 (commit d4c39e5, made in pieces),
  failed sign-off on setup, hold, slew, clock slew, equivalence and the RTL
  check: its patch rested on a released net that random patterns had taken
  for the old copy request. The record keeps it (`runs/combiner_eco_1_2.rst`).
  Run Y, release 1.0 built again, was not signed off again at the top; its
  partition was (SIGNOFF PASS, 29 passed).
- The `CAPABILITY` register's version field stays 1 in release 1.2, so
  software cannot tell the releases apart over the ring.
- The review's probes behind E1, E3, E7 and E8 are not kept in the bench;
  no bench run drives a vector cut short or restarted at the snapshot.
- Margins are thin at the top: hold +0.005 ns at ff in sign-off (+0.003 ns
  in flat timing), setup +0.089 ns at ss inside the QR array, and the SRAM
  input hold +0.075 ns rests on the macros' typical view.
- The floorplan check prints the top's 25 `clk` chains of 555 or 556 flops
  as a note: they are over the planning limit of 550 and under the limit of
  600 that the requirements set. Release 1.2 adds one flop to each of two
  of them (556 and 557). Until commit 6e58090 the check failed on
  them, so its release fault could not be planted.
- A clock-stop assertion per gated domain in the top bench is not in: the
  bench may not reach inside the design, and no port shows a gate clock. A
  copy of the bench with it passes on the gated RTL and fails on the
  `qr_busy` stuck-at-1 mutant and three enable mutants, but it fails
  sign-off's design check. The enable equations are checked in the unit
  test of the timing block, which restates them.
- Review finding C5 is partly resolved (`doc/design_review.rst`): glue
  test A checks that every consumer of the memory, BIST and register file
  clocks gets its edge, but by the specification no legal sequence leaves a
  counter edge to `t1_valid` or `t1_strobe` alone, so removing either fails
  only the equation assertion. C7 is resolved since release 1.1, and C2, C4
  and C6 are resolved. Of the release 1.1 change's review, E3 (a strobe
  inside a vector, outside the specification, still decides its offer with
  the QR gate closed), E5 (the assertion checks the decision edge, not the
  edge before), E7 and E8 (rules that the specification leaves loose) are
  open.
- Mutant survivors. Top: a rotation cell's issue kind in `first_im`, which
  no pre-step reads; the broadcast drain constant, `en_broadcast` or
  `en_bist` stuck at 1 and `cb_gnt` stuck at 0 in the memory gate's request,
  each of which only passes extra clock edges or closes a gate one edge
  earlier on a cycle with no access, so no port changes. Partition: a
  stored weight bit that inverts at loads to other addresses, because at
  every swap the last loads are one whole sequence of addresses 0 to 8, so
  the bit is right again (the partition's unit test, which loads random
  addresses between swaps, catches it); and `valid_p3` as the accumulator
  enable, which only a gap inside a vector shows, which the interface
  excludes.
- Run R's reading (`runs/combiner_route.rst`): the 120 slew pins of run P's
  sign-off on one net of the memory clock's macro tree were its SRAM clock
  pins and 114 antenna diodes; the SRAM clock buffers at the head take them
  off at global route. The detours end in the tiles above `u_beam3`, where
  the QR array's registers sit on both sides of the partition's north-east
  corner, which every net between the south-east quadrant and the spine must
  turn; the routability placement shortens them but leaves those tiles the
  busiest. In runs S, U2 and V no setup path misses. In run U2 the ECO stage
  gave nine long data nets a repeater (one of them `net26839`, routed over
  1,622 um for a 573 um box); whether the other routes are detoured was
  not read.
- The SRAMs have a typical timing view only; their ss and ff timing is an
  estimate.
- `inv_sqrt` is instantiated twice (QR array and solver).
