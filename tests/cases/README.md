# Testbench cases

Every `.hex` file here is written by `model/gen_cases.py` (`make cases`) and
is read by the top-level testbench `tb/combiner_tb.sv` with `$readmemh`. The
files are committed with their generator and must not be edited by hand. They
are made for the `ROT_CELLS` of `rtl/combiner.v` (or `make cases ROT_CELLS=N`),
and the testbench stops with an error when `CAPABILITY` reports another.

## Runs

Each run of the testbench is named by its `+test=` plusarg and reads three
files of its own.

| run | what it checks |
|---|---|
| `workload` | sustained uplink with guard and pilot symbols and downlink symbols, every beam sample against the model, solves and swaps, register map, the QR interval with every pilot vector offered |
| `symbols` | beam samples counted per symbol across uplink, downlink, guard and uplink, with the last vector 1 to 5 cycles before a downlink strobe, short and long downlink gaps and uneven vector spacing; weights changed in all four beams at every swap |
| `interferer` | a strong interferer that stops; the weights follow it until its snapshots have left the window |
| `clear` | a window clear in a pilot symbol with the array busy; rebuild on command, a clear cancelling a pending rebuild, and a rebuild after `REBUILD_PERIOD` snapshots |
| `collide` | codebook commits swept across a strobe and the solve after it, weight and codebook reads during solves, a strobe during a solve and a swap around the end of the held solve |
| `bist` | BIST of all five macros, accesses and commands refused or ignored during it, and the block after it; with `+sram_fault=NAME` it must report exactly that macro |
| `bist_traffic` | BIST started during a solve in uplink traffic and just before a swap, with strobes during the run |
| `core_reset` | core reset in mid-vector, ring accesses while it is held, a read and a posted write cut by it, a reset shorter than one cycle, and the first vector after the synchronizer lets go |
| `ring_reset` | ring reset in mid-frame with the core running, a frame in the first ring cycle after it, release at each beat of a frame, and a reset swept through a pending bridge request |
| `clamp` | a spike snapshot whose downdate is clamped when the window wraps, and the rebuild that follows |

## Files

| file | contents |
|---|---|
| `codebook.hex` | 256 steering words `{a_q, a_i}` (32 directions of a half-wavelength uniform linear array, 8 antennas), then 256 alternative words committed by the `collide` run |
| `beam_points.hex` | vectors, weights, shifts and beam words from `model/beam.py`, against which the testbench checks its own beam arithmetic |
| `vector_points.hex` | scenes, seeds and vectors against which the testbench checks its own sample source |
| `RUN_plan.hex` | the run's steps, one 160-bit entry a line |
| `RUN_scenes.hex` | signal mixes: four amplitudes and three steering vectors each |
| `RUN_rows.hex` | expected solve results: label, m and the weights and shift of each beam; the last line has label `ffffffff` |

A plan entry is `{op[7:0], a[7:0], b[7:0], c[7:0], x[15:0], y[15:0], p[31:0],
q[31:0], r[31:0]}`.

| op | name | fields |
|---|---|---|
| 1 | header | `x` ROT_CELLS, `y` SNAP_DECIM of the runs, `p` format, `q` watchdog cycles |
| 2 | symbol | `a` slot type, `b` scene, `c` flags, `x` vectors, `y` idle cycles before the next strobe, `p[31:24]` cycles per vector, `p[23:16]` weight words read back, `q` seed, `r` label of the solve |
| 3 | write | `x` address, `q` data |
| 4 | expect | `x` address, `q` value, `r` mask |
| 5 | poll | `x` address, `p` reads at most, `q` value, `r` mask |
| 6 | sync | the driver waits until all ring work is done, then `p` idle cycles |
| 7 | custom | `p` step number, `q` and `r` its parameters |
| 15 | end | |

Writes, expects and polls run on the ring during the symbol that follows
them, and their effect is taken from the next strobe on. A symbol flagged as
solving has its result looked up by label and by the `SOLVE_SEQ` that the
design reports; a label has one row for each m that the design may latch and,
where a codebook commit meets the solve, for each steering vector it may read.

Vectors come from a xorshift32 stream seeded per symbol. For vector draws
`d0` to `d8`, the wanted 16-QAM symbol is `(2 d0[1:0] - 3, 2 d0[3:2] - 3)`,
each interferer part is the byte sum of one draw minus 510, and antenna `a`
takes its noise from bytes `2a` and `2a + 1` of `d5` to `d8`. Each antenna
sample is

    x = sat12(rnd(256 A_w s a_w + A_1 g_1 a_1 + A_2 g_2 a_2, 23) + ((n - 128) A_n >> 7))

with complex products of the Q1.15 steering words, for I and Q alike.
