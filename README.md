# Fredonia-UBC uplink beam combiner

The uplink interference-nulling beam combiner of an 8-antenna TDD radio unit,
in sky130hd (`sky130_fd_sc_hd`) at 76.8 MHz. Four hardened `beam` partitions
weight and sum the eight antenna streams into four beams. The `combiner` top
holds the sample capture and broadcast, the 256-snapshot window in three
SRAMs, a folded systolic QR array that keeps the square-root factor of the
interference covariance, a triangular solver that turns each beam's steering
vector into MVDR weights once per symbol, the codebook and weights SRAMs,
memory BIST, scan and a register ring.

The design is not signed off. See Status below.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic bit for bit
- `doc/interface.rst`: ports, ring protocol, register map and the outcome
  where requests meet
- `doc/design_review.rst`: review findings, fixes and the test or run for each

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| beam sample interval | 5 cycles | open | bench `test=workload` |
| latency, last beat to beam sample | 11 cycles | open | bench `test=workload` |
| QR snapshot interval x rotation cells | 768 | open | bench `test=workload` |
| BIST run | under 30,000 cycles | open | bench `test=bist` |
| setup and hold, every mode, ss and ff | no negative slack | open | `signoff` |
| static IR drop | 2% top, 1% partition | open | `signoff` |
| idle power in a downlink slot | 15% of full load | open | `scripts/idle_power` |

## Using it

The tools are the ones installed on the machine: OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3, and the machine's
`signoff` command, which is the project's sign-off and is not part of this
repository.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make unit` | unit tests of the RTL blocks |
| `make cases` | regenerates the testbench's stimulus and expected values from the model |
| `make bench` | `signoff` lock, design and bench at both levels |

## Status

Open: everything below RTL integration. This section lists what is closed and
what is open, with the commit its figures come from.
