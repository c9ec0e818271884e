# Fredonia-UBC uplink beam combiner

The uplink interference-nulling beam combiner of an 8-antenna TDD radio unit,
in sky130hd (`sky130_fd_sc_hd`) at 76.8 MHz. Four hardened `beam` partitions
weight and sum the eight antenna streams into four beams. The `combiner` top
holds the sample capture and broadcast, the 256-snapshot window in three
SRAMs, a folded systolic QR array that keeps the square-root factor of the
interference covariance, a triangular solver that turns each beam's steering
vector into MVDR weights once per symbol, the codebook and weights SRAMs,
memory BIST, scan and a register ring.

![placed top](runs/combiner_placed.png)

The design is not signed off. It is placed at both levels; clock trees,
routing, GDS and the full sign-off run are open (see Status).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| beam sample interval | 5 cycles | 5 | bench `test=workload`, commit d1fc546 |
| latency, last beat to beam sample | 11 cycles | 10 | bench `test=workload`, commit d1fc546 |
| QR snapshot interval x rotation cells | 768 | 340 x 2 = 680 | bench `test=workload`, commit d1fc546 |
| BIST run | under 30,000 cycles | 8,195 | bench `test=bist`, commit d1fc546 |
| partition placed setup slack, ss | not below -0.65 ns at placement | +0.99 ns (commit 1b6d185) | `runs/beam_place.rst` |
| top placed setup slack, ss | not below -0.65 ns at placement | +0.90 ns (commit d1fc546) | `runs/combiner_place.rst` |
| setup and hold, every mode, ss and ff, extracted | no negative slack | open | not routed |
| static IR drop | 2% top, 1% partition | open | not routed |
| idle power in a downlink slot | 15% of full load | open | not measured |
| top's own cells (size check) | 54,000 (1.5 x the locked 36,000) | about 70,000 synthesized, 82,161 placed | `runs/first_synthesis.rst`, `runs/combiner_place.rst` |

## Documents

- `doc/spec.rst`: the specification, with the arithmetic bit for bit, the
  floorplan and the clocking
- `doc/interface.rst`: ports, ring protocol, register map and the outcome
  where requests meet
- `doc/design_review.rst`: review findings, fixes and the test or run for each
- `runs/`: the runs table and a record of each run that decided something

## Using it

The tools are those installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with
NumPy, and the machine's `signoff` command, which is the project's sign-off
and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command |
| `make unit` | unit tests of the RTL blocks |
| `make cases` | regenerates the testbench's stimulus and expected values from the model |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make beam-place`, `make combiner-place` | the flow of each level through placement |
| `make beam-abstract` | the partition's LEF and one Liberty view for each corner |
| `make floorplan-check` | holds the placed partition and the flow settings to the floorplan and scan targets |

`make ci` runs, in order: the cases check, the unit tests, `signoff` lock,
design and bench at both levels (with the partition's mutants), the
partition's flow through placement and `signoff --early` on it, the top's
synthesis and `signoff --early` on its netlist, and the floorplan check. It
ends with a line `N passed, M failed`.

## Status

Figures come from commit d1fc546 unless a row names another.

Closed:

- Specification, interface and review table, with the second review's six
  cases answered in the specification.
- Reference model (bit-exact arithmetic, factor, solver, partition) and its
  case generator.
- RTL of every unit at full size, with unit tests; `ROT_CELLS` is 2.
- Top-level testbench: all twelve runs pass on the RTL in `signoff`.
- Both levels placed on the designed floorplan.

Open (each also in `signoff/pending` where `signoff` judges it):

- Mutants pass the bars at both levels, with survivors that want better
  tests: `beam.v` `valid_p3` stuck at 1 and `beat_count` without reset
  (only vectors cut short show them), one stored weight bit, `reg_file`
  `rebuild_period` bit 6, `timing` `qr_busy` and a rotation cell's issue
  kind.
- Coverage and gate-level simulation have not run.
- The top's `clk` scan chains are 555 or 556 flops, over the planning limit
  of 550 (under the limit of 600).
- Size: the top is about 70,000 cells of its own against a limit of 54,000.
- Clock trees, routing, GDS, extracted timing at both corners in every mode,
  IR drop, DRC and LVS, flat timing across the levels, the scan-shift
  simulation, the four-state check and the idle-power ratio.
- The SRAMs have a typical timing view only; their timing at ss and ff is an
  estimate.
