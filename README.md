# Fredonia-UBC uplink beam combiner

The uplink interference-nulling beam combiner of an 8-antenna TDD radio unit,
in sky130hd (`sky130_fd_sc_hd`) at 76.8 MHz. Four hardened `beam` partitions
weight and sum the eight antenna streams into four beams. The `combiner` top
holds the sample capture and broadcast, the 256-snapshot window in three
SRAMs, a folded systolic QR array that keeps the square-root factor of the
interference covariance, a triangular solver that turns each beam's steering
vector into MVDR weights once per symbol, the codebook and weights SRAMs,
memory BIST, scan and a register ring.

![routed top, run U2](runs/combiner_routed.png)

The design is not signed off. The `beam` partition is routed and gives
SIGNOFF PASS (commit 1ba690e; again at commit 232b94b on the gated top
RTL, which its bench includes, and again, with the same figures, on run
R's rebuild from an empty build folder). The top (run U2: the RTL of commit
9207d7f, which added five clock gates after the freeze for the idle-power
miss of run L; synthesis to detailed routing as in run S, then the ECO
stage of commit fdf48b3, which now runs once after the fill stage; not yet
in one `make signoff`) is routed to GDS and gives SIGNOFF OPEN: every check
passes (DRC, LVS, the router's check, antennas, slew, clock slew and
port-register skew among them) except hold at ff on one endpoint, by
0.021 ns, which is listed in `signoff/pending`. Flat timing fails on that
endpoint alone; scan shift, the SRAM read check, the four-state check and
idle power (2.82%) pass. The partition outline is 500 x 617.44 um, the die
3,500 x 1,750 um.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| beam sample interval | 5 cycles | 5 | bench `test=workload`, commits d1fc546 and 9207d7f |
| latency, last beat to beam sample | 11 cycles | 10 | bench `test=workload`, commits d1fc546 and 9207d7f |
| QR snapshot interval x rotation cells | 768 | 340 x 2 = 680 | bench `test=workload`, commits d1fc546 and 9207d7f |
| BIST run | under 30,000 cycles | 8,195 | bench `test=bist`, commits d1fc546 and 9207d7f |
| partition setup and hold, every mode, ss, tt and ff, extracted | no negative slack | +0.95 ns setup, +0.08 ns hold | `signoff run signoff/beam.toml`, commit 5c6d6b9 (`runs/beam_route.rst`) |
| partition static IR drop | 1% | 0.006% | same run |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.948 ns, hold +0.083 ns on run N's rebuild, the same on run R's) | `signoff run signoff/beam.toml --record`, commit 1ba690e (bench with the corrected SRAM models), and again on runs N's and R's rebuilds of the partition, whose flow and RTL are those of commit ca7ef89 |
| top setup and hold, every mode, ss and ff, extracted | no negative slack | setup +0.339 ns at ss; hold -0.021 ns at ff on 1 of 36,765 endpoints (open; run S: +0.246, +0.035) | `signoff run signoff/combiner.toml --record` on run U2, ECO stage of commit fdf48b3 (`runs/combiner_route.rst`) |
| top static IR drop | 2% | passes | same run |
| flat timing across both levels | no negative slack | setup +0.339 ns at ss (func, bist); hold -0.023 ns at ff on the same endpoint (fails); partition boundary setup +2.318 ns, hold +0.261 ns; shift setup passes | `make flat-timing`, routed databases of run U2 |
| scan shift through every chain | every chain | 56 chains pass (6 in the partition, 50 at the top, 138 to 556 flops) | `make scan-shift`, routed netlists of run U2 |
| no control output unknown after reset | none | 0 of 52 bits | `make four-state`, commit c1bfba5 |
| idle power in a downlink slot | 15% of full load | 2.82% (3.786 mW against 134.153 mW, typical corner) on the routed netlists with parasitics; run L, before the new gates, 15.27% | `make idle-power IDLE_POWER_STAGE=final`, run U2 |
| SRAM read data at ss, clock-to-output x2.1 (review R13) | no negative slack | +2.156 ns, 320 paths | `make sram-capture`, run U2 |
| coverage, lines and branches | 90% | passes at both levels | `signoff run` of run R's partition and run U2's top |
| top's own cells (size check) | 210,000 (1.5 x the locked 140,000) | 76,349 at synthesis | `signoff run signoff/combiner.toml`, run U2 |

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

Figures come from the runs and commits that the table names. Run U2's top
is the one signed, with the partition of run R's rebuild (its flow and RTL
those of commit ca7ef89, figures equal to run N's). Its stages were run one
after another from committed files, not by one `make signoff`: synthesis
and floorplan in run R (commit a1c1f02, whose files for those stages are
unchanged at the head), placement, clock tree and global route in run R's
trial RG4 (the flow of commit 3678326), detailed routing in run S (the
router's database before run S's ECO stage), then the fill stage's fillers
and the ECO stage of commit fdf48b3 in run U2 (`runs/combiner_route.rst`,
runs R, S, T, U and U2). The head's flow is commit 8cfcd9e's, which adds
one step to the ECO stage that only trial H has run (below).

What changed against run S: the ECO stage no longer runs in the detailed
router's session, where its extractions dropped the router's patches, and
the fill stage no longer lays every wire again. It runs once after the
fill stage and reads each pass's parasitics from an extraction in a session
of its own. Its clock passes put a clock buffer beside the `clk` pin, take
the diodes that earlier copies left on clock nets, and move or copy the
drivers of clock nets whose clock pins sit far from them (no new stage),
or give buffer-input nets a repeater; a data net that `repair_design`
leaves slow gets a repeater too. Against run S: slew pins 20 to 0, clock
slew at tt 237.9 to 132.35 ps at worst, port-register skew 0.498 to 0.409 ns,
antenna nets 1 to 0, setup +0.246 to +0.339 ns; hold went from +0.035 to
-0.021 ns on one endpoint.

Closed:

- Specification, interface (with the complete ring register map),
  integration manual and review table.
- Reference model and its case generator; RTL of every unit with unit
  tests, `ROT_CELLS` 2, frozen at commit d1fc546 and changed once after the
  freeze (commit 9207d7f, five clock gates at the top, for the idle-power
  miss of run L). On that RTL all twelve bench runs pass at both levels,
  with the same latency, intervals and BIST cycle count; unit tests,
  mutants (top 28 of 30, partition 29 of 30), coverage, equivalence and the
  four-state check pass.
- The partition from RTL to GDS, with SIGNOFF PASS.
- The top from RTL to GDS (run U2), with a full sign-off run recorded:
  setup in every mode and corner, antennas, slew and capacitance, clock
  slew, port-register skew, LVS, DRC, the router's check, IR drop,
  crossings, all 24 gate-level runs, mutants, equivalence and coverage
  pass.
- Idle power: 2.82% on run U2's routed netlists (limit 15%).
- Scan shift (all 56 chains), the SRAM half-cycle read check and the
  four-state check pass; `make handoff` writes both levels' views.
- Each own check (scan shift, flat timing, four-state, idle power, SRAM
  read check, floorplan check) has a fault with `release = true` in the
  top's sign-off configuration and was seen failing with it on run L's
  build.

Open. Each row of `signoff/pending`, with its figure and cause (run U2's
sign-off):

| row | figure | cause |
|---|---|---|
| `combiner:slack:hold/*` | -0.0211 ns at ff, 1 of 36,765 endpoints, in func, shift and bist (run U -0.0198 ns) | `u_snapshot.new_vector[10]` straight into the scan-data pin `u_capture.t1_data[26]/SCD`, on the third-stage capture registers' clock leaf, which the ECO stage's clock passes changed; `repair_timing -hold` read it as met once it had estimated the changed nets, and left it. The head's stage puts a delay cell ahead of each endpoint that misses on the extracted wires: trial H on run U2's database gave +0.050 ns hold and +0.339 ns setup, but no whole run has used it |

The antenna, slew and clock-slew rows of run S are removed: run U2 meets
them. The next step is one clean `make signoff` at the head, which now
runs the partition's sign-off beside the top's flow and the own checks
beside the top's sign-off; at the stage times of runs R, S and U it should
take about five hours, against six before.

Other open items:

- No release 1.0: the top is not signed off, and no single clean
  `make signoff` and `signoff run --release` have been run on the head.

- The clock gates and their enable registers are not placed beside the
  root as the specification places them: no flow step fixes them, and in
  run L the gates sat above their partitions, up to 880 um from the root;
  the tree builder's root buffer stands about 750 um east of the channel.
  In run S five gates' clock pins broke the clock-slew limit on the long
  delay-buffer nets that reach them; in run U2 the ECO stage moves or
  copies those drivers beside them, and clock slew passes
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
- The release fault of the floorplan check cannot be accepted while the
  check fails on a clean copy (the top's `clk` chains of 555 or 556 flops,
  over the planning limit of 550). Flat timing passed on run S and fails
  on run U2 on the one hold endpoint; its fault looks for a line that only
  the fault brings, and it has not been planted on run S's or U2's build.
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
  busiest. In runs S and U2 no setup path misses. In run U2 the ECO stage
  gave nine long data nets a repeater (one of them `net26839`, routed over
  1,622 um for a 573 um box); whether the other routes are detoured was
  not read.
- The integration manual's tables come from run N (`make flat-boundary`,
  `make scan-chain-tables`, `scripts/integration_tables.tcl`); run U2's
  figures are not yet in it. It names the buffer now beside the `clk` pin.
- The SRAMs have a typical timing view only; their ss and ff timing is an
  estimate.
- `inv_sqrt` is instantiated twice (QR array and solver).
