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

Release 1.0. Both levels give SIGNOFF PASS in release mode on one build,
run V: `make signoff` on a clean checkout of commit c3a9867, from the RTL of
commit 9207d7f to GDS at both levels, with the project's own checks passing
on that build, and `signoff run --release` at both levels on it at commit
291e385 (the top's hold row removed from `signoff/pending`; no file that the
flow reads changed). The partition outline is 500 x 617.44 um, the die
3,500 x 1,750 um. Figures below name their runs; the README's figures come
from run V unless a row says otherwise.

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
KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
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
| `make handoff` | hand-off views of both levels under build/handoff, with a manifest (not committed) |

`make ci` runs, in order: the cases check, the unit tests, `signoff` lock,
design, bench, mutants and coverage at both levels, the four-state check,
the partition's flow through placement and `signoff --early` on it, the
top's synthesis and `signoff --early` on its netlist, and the floorplan
check. It ends with a line `N passed, M failed`.

## Status

Figures come from the runs and commits that the table names; those of run V
from commits c3a9867 (flow and own checks) and 291e385 (top sign-off), and
6e58090 (partition sign-off). Run V is `make signoff` on a clean clone of
c3a9867 with an empty build folder: 4 hours 1 minute on 15 cores, the
partition in 18 minutes, the top from synthesis to GDS in 3 hours 1 minute,
the ECO stage 60 minutes of it (`runs/combiner_route.rst`, run V). Its top
sign-off step could only end on a stale pending row at c3a9867, so it was
stopped, the row removed, and both levels signed in release mode on the
same build. Every stage repeated the stage-by-stage runs R, S and U2 up to
the ECO stage, whose step of commit 8cfcd9e put a delay cell ahead of each
of eight hold endpoints that missed on the extracted wires.

Closed:

- Specification, interface (with the complete ring register map),
  integration manual (its tables and figures from run V) and review table.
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
  and coverage. `signoff/pending` is empty.
- Flat timing in func, shift and bist at ss and ff, scan shift (all 56
  chains), the SRAM half-cycle read check, the four-state check and idle
  power (2.82%, limit 15%) pass on run V; `make handoff` writes both
  levels' views.
- Each own check (scan shift, flat timing, four-state, idle power, SRAM
  read check, floorplan check) has a fault with `release = true` in the
  top's sign-off configuration; the release run of run V planted all six,
  and each command passed on a clean copy and failed with its fault.

Open and weak points:

- Margins are thin at the top: hold +0.005 ns at ff in sign-off (+0.003 ns
  in flat timing), setup +0.089 ns at ss inside the QR array, and the SRAM
  input hold +0.075 ns rests on the macros' typical view.
- The floorplan check prints the top's 25 `clk` chains of 555 or 556 flops
  as a note: they are over the planning limit of 550 and under the limit of
  600 that the requirements set. Until commit 6e58090 the check failed on
  them, so its release fault could not be planted.
- The clock gates and their enable registers are not placed beside the
  root as the specification places them: no flow step fixes them, and in
  run L the gates sat above their partitions, up to 880 um from the root;
  the tree builder's root buffer stands about 750 um east of the channel.
  In run S five gates' clock pins broke the clock-slew limit on the long
  delay-buffer nets that reach them; in run U2 the ECO stage moves or
  copies those drivers beside them, and clock slew passes in runs U2 and V
  (`doc/spec.rst`, Clock gating).
- A clock-stop assertion per gated domain in the top bench is not in: the
  bench may not reach inside the design, and no port shows a gate clock. A
  copy of the bench with it passes on the gated RTL and fails on the
  `qr_busy` stuck-at-1 mutant and three enable mutants, but it fails
  sign-off's design check. The enable equations are checked in the unit
  test of the timing block, which restates them.
- Review findings C2 and C7 are open, and C5 is partly resolved
  (`doc/design_review.rst`). C5: glue test A checks that every consumer of
  the memory, BIST and register file clocks gets its edge, but by the
  specification no legal sequence leaves a counter edge to `t1_valid` or
  `t1_strobe` alone, so removing either fails only the equation assertion.
  C7, found by a probe of that test: a `CONTROL` write that sets `SNAP_EN`
  in the T1 cycle of beat 3, with the array idle, makes the snapshot decide
  an offer with the QR gate closed. The probe's copy of the test fails, and
  it is not kept in the test suite. C4 and C6 are resolved.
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
