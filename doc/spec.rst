Uplink beam combiner specification
==================================

The combiner takes the eight antenna streams of one 10 MHz TDD carrier at
15.36 Msps and forms four beams. Each beam is steered at a codebook direction
and places nulls toward the interference seen in guard periods and pilots,
using the minimum-variance distortionless response (MVDR) weight
``w = R^-1 R^-H a / ||R^-H a||^2``, where ``R`` is the upper-triangular
square-root factor of the sample covariance of a sliding window of 256
snapshots and ``a`` is the steering vector.

The block is built in sky130hd (``sky130_fd_sc_hd``) at 76.8 MHz, five times
the sample rate, so one sample vector arrives every 5 core cycles. Four
identical hardened partitions (``beam``, instances ``u_beam0`` to ``u_beam3``)
weight and sum the antennas. The top (``combiner``) holds the sample capture
and broadcast, the snapshot window, the QR array, the triangular solver, five
SRAMs with their BIST, and the register ring.

Ports, registers and the ring protocol are specified in the interface
document. The arithmetic is specified here bit for bit, and the reference
model in ``model/`` follows it.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned standard cells
   * - partition
     - ``beam``
     - ``u_beam0`` to ``u_beam3``
     - 12,000 each
   * - top
     - ``combiner``
     - top
     - 70,000 of its own

The sizing parameter ``ROT_CELLS`` (2 to 6) sets the number of rotation cells
in the QR array. It was fixed at 2 at the first synthesis, the value that
brings the top nearest its size in the plan, 18,000 cells. The top is about
3.9 times that, because the vector buffers between the rows, the factor copy
for the solver, the solver's vector store and the floating-point units were
not in the plan's estimate, so the planned sizes above are those of the
first synthesis (Yosys and ABC at the typical corner). The counts are recorded
with the runs.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 13.02 ns (76.8 MHz)
     - samples, partitions, QR array, solver, SRAMs, BIST, core registers
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - ring node and the ring side of the bridge

In the ``shift`` mode both clocks run at 40 ns (25 MHz). The modes are
``func``, ``shift`` and ``bist`` at the top, and ``func`` and ``shift`` in the
partition. ``bist`` is the functional mode with the SRAM collars selecting the
BIST controller.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-stage reset
synchronizer in their own domain. The partitions take the synchronized core
reset on their ``rst_n``.

A core reset alone returns every core register, the QR array, the solver, the
BIST controller and the partitions to their reset state. Samples presented
during the reset are ignored. A vector with beats on both sides of the end of
a core reset gives no beam sample, because the partitions count its later
beats from beat 0 and the next beat 0 restarts the sum. Until the first swap
marker after the reset every beam sample is 0, since both banks reset to zero.

The ring keeps running through a core reset: frames are forwarded,
ring-domain registers stay readable, and accesses to core registers complete
with the error status. The ring side sees the core reset through a
synchronizer of its own, and a sticky bit (``RING_STATUS.CORE_RESET``)
records that a core reset happened, however short. The interface gives the
outcome of ring accesses around a core reset (Register ring, Core reset).

A ring reset alone returns the ring node and the ring side of the bridge to
their reset state. Frames arriving during the reset are not forwarded and
``ring_out_valid`` is low. After the reset the node forwards every frame but
decodes nothing until a beat that follows an idle beat, so it never acts on
the tail of a frame cut by the reset. The core keeps running. A core access
in flight completes in the core, and its result is discarded.

No port accepts a transfer while the logic behind it is in reset.

Samples in
----------

The front end delivers one sample vector every 5 cycles as four beats of 48
bits on ``samp_data``, two antennas per beat. Beat k carries
``{q[2k+1], i[2k+1], q[2k], i[2k]}``, 12 bits each, two's complement.
``samp_valid`` is high on the four beats and ``samp_first`` marks beat 0. The
fifth cycle is idle.

``sym_strobe`` marks a symbol boundary. It is asserted for one cycle, on an
idle cycle, and the next vector whose beat 0 follows it is the first vector of
the new symbol. ``slot_type`` is sampled with ``sym_strobe`` and applies to the
vectors of that symbol (0 downlink, 1 guard, 2 uplink data, 3 uplink pilot).
After a core reset the slot type is downlink until the first strobe, so no
vector is offered before it. The strobe is given in downlink symbols too,
when no samples flow. A strobe on a cycle with ``samp_valid`` high is outside
this specification: it is still taken as a symbol boundary, and the vector in
flight may use mixed weights.

``capture`` registers the beats, the strobe and the slot type at the west edge
(stage T1). The broadcast to the partitions has two more register stages: T2
at the middle of the partition row and T3 above each partition's pins, one
copy per partition, so all four partitions see a beat in the same cycle.

Partition pipeline
------------------

Each partition holds two weight banks, shadow and active. A bank holds eight
complex weights ``w[0..7]`` (16-bit I and Q, Q1.15, word ``{w_q, w_i}``) and a
5-bit output shift ``s``. The shadow bank is written over the weight-load bus
(addresses 0 to 7 the weights, address 8 the shift, addresses 9 to 15 have no
effect). Both banks reset to zero.

The swap marker ``samp_swap`` is high on the idle cycle before beat 0. The
partition registers it in P1, and at the next edge, the edge that registers
beat 0, the active bank is loaded from the shadow bank. Every antenna of that
sample and of the samples after it uses the new bank in all four partitions. A
shadow write in the same cycle as the copy lands after the copy.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P1
     - input registers at the north pins (samples, marker, weight load)
   * - P2, P3
     - two complex 12x16 products (eight real multipliers)
   * - P4
     - pair sum and accumulation over the four beats
   * - P5
     - rounding and saturation
   * - P6
     - output registers at the north pins

The shift of the active bank at beat 3 applies to the whole vector, the same
bank that weighted it. Beat 0 is the beat with ``samp_first``; a vector cut
short gives no output, and a fifth valid beat without ``samp_first`` restarts
the sum as beat 0. ``beam_data`` resets to 0.

The beam sample is ``y = sum over a of w[a] x[a]`` with no conjugation (the
solver sends the conjugate of the MVDR weight). Products and sums are exact in
32 bits. After beat 3, I and Q are each rounded and saturated:
``y = sat16((acc + (s > 0 ? 2^(s-1) : 0)) >>> s)``, where ``sat16`` clamps to
[-32768, 32767]. ``beam_valid`` is a one-cycle pulse per vector and
``beam_data`` is ``{y_q, y_i}``.

Latency
~~~~~~~

The last beat of a vector passes ten registers on its way from ``samp_data``
to ``beam_data``: T1, T2, T3, P1 to P6 and the top's output register T4 at the
east edge. The latency is therefore 10 cycles (interface, Sample timing),
against the limit of 11. The spare cycle is held for a third multiplier
stage. The weight-load bus passes through the same T2 and T3 stages as the
samples, so a weight write and a swap marker keep their order.

Snapshot window
---------------

``snapshot`` offers a vector to the QR array when the current symbol is a
guard or pilot symbol (``slot_type`` 1 or 3), ``SNAP_EN`` was set in the
cycle of the vector's beat 0 at T1, and the decimation count is 0 as the
vector completes (beat 3 at T1). The first vector of each guard or pilot
symbol is therefore offered, then every (``SNAP_DECIM`` + 1)-th. An offered
vector is accepted only when the QR array can take it and no clear, rebuild
or BIST run is active. Otherwise it is dropped and ``DROP_COUNT``
increments.

The array can take a vector when its ``snap_ready`` is high in the cycle
beat 3 reaches T1 and the window sequence of the previous snapshot has ended.
There is one vector register and no queue, so of two vectors offered 5 cycles
apart the second is dropped.

The decimation count returns to 0 at each strobe. It steps at each vector of
a guard or pilot symbol as the vector completes, whether or not acceptance is
enabled, and returns to 0 at a vector at which it is at or above the
``SNAP_DECIM`` current then. A raised value therefore takes effect at once,
like a lowered one.

An accepted vector is 192 bits, ``V = {q[7], i[7], ..., q[0], i[0]}`` (24 bits
an antenna). It is stored in slot ``w`` of the window as two 32-bit words in
each of the three window SRAMs: SRAM k, half h (address ``{w, h}``) holds
``V[64k + 32h + 31 : 64k + 32h]``. Before the new vector is written, the
oldest vector is read from the same slot. The pair enters the QR array as one
snapshot: an update with the new vector, then a downdate with the oldest.
Until the window has filled once (``w`` has wrapped), there is no oldest
vector, only the two writes are made, and the snapshot is an update only.

The slot pointer and the fill flag are cleared by a core reset, a window clear
(ring command) and the end of a BIST run. ``WRITTEN`` counts the slots written
since then, up to 256.

QR array
--------

The array keeps the upper-triangular factor ``R`` (8x8 complex, real
diagonal, 36 elements) with ``R^H R = L^2 I + sum of x x^H`` over the window,
where ``L`` is the diagonal loading (``DIAG_LOAD``). The input row of an
update or downdate is ``x^H``: element j of the row is ``(2 i[j], -2 q[j])``,
the conjugated sample in element units (one element unit is half a sample
LSB). The diagonal reciprocals ``1/R_ii`` are kept beside ``R``.

The 36 virtual cells of the triangular array are folded onto ``ROT_CELLS``
physical rotation cells. Row i (1 to 8) owns elements ``R_ii`` to ``R_i8``.
Each row takes a stream of snapshots in order, applies the update with the
new vector and then the downdate with the oldest vector, and passes both
rotated vectors (elements i+1 to 8) to the next row. The array advances in periods: in one period row i works on the snapshot that row i-1 finished in the previous period, so up to eight snapshots are in flight and the interval between snapshots is set by the busiest cell. Each cell follows a fixed issue table for each mode, generated with the schedule and checked by replaying three periods. The last element groups of a snapshot may run in the next period beside the next snapshot's boundary work, while rows still pass vectors one period apart. A new snapshot can enter row 1 at each period boundary.

.. list-table:: Period in cycles
   :header-rows: 1

   * - ``ROT_CELLS``
     - update and downdate
     - update only
     - required
   * - 2
     - 345
     - 169
     - 384
   * - 3
     - 236
     - 116
     - 256
   * - 4
     - 176
     - 87
     - 192

When the first snapshot with an oldest vector arrives while update-only
snapshots are in flight, a flush of 27 to 42 cycles is inserted. A snapshot
without an oldest vector in a full period has its downdate suppressed. Row 8's
boundary issues 4 multiplies, since its c and s feed nothing. The parameter
sums are formed in the pre-adder at each use. After reset the array
initializes itself from ``DIAG_LOAD`` in about 20 cycles, with ``snap_ready``
low meanwhile. The snapshot count m wraps at 16 bits. ``ROT_CELLS`` 5 and 6
are not built; elaboration stops for them.

.. list-table:: Row grouping
   :header-rows: 1

   * - ``ROT_CELLS``
     - rows per cell
     - multiply cycles per snapshot
     - required interval
   * - 2
     - {1,8,3,6}, {2,7,4,5}
     - 336
     - 384
   * - 3
     - {1,5}, {2,4}, {3,6,7,8}
     - 228
     - 256
   * - 4
     - {1,8}, {2,7}, {3,6}, {4,5}
     - 168
     - 192
   * - 5, 6
     - row 1's internal elements split over two cells
     - at most 768/``ROT_CELLS``
     - 154, 128

Each rotation cell has a pre-adder, one pipelined 19x18 multiplier and an
adder. A row pass costs 7 multiplies at the boundary and 10 for each internal
element (complex products in three multiplies, with the parameter sums formed
once per row). A row of e elements costs ``7 + 10(e - 1)`` multiplies per pass.
The read-modify-write of a stored element is a loop that pipelining cannot
shorten, so a cell never issues two operations on the same element closer
than its loop latency. The interval figure measured by the workload includes
every wait for the inverse square root and for these loops.

Initialization and clamp
~~~~~~~~~~~~~~~~~~~~~~~~

After reset, a window clear, a rebuild and a BIST run, the factor is
``R = L I`` and every reciprocal is ``isqrt(float(L * L))``. A ``DIAG_LOAD``
of 0 is taken as 1.

In exact arithmetic every diagonal element stays at or above ``L``. A
downdate whose boundary finds ``t < L^2`` or ``16 t <= r^2`` (see below) is
clamped: ``R_ii`` becomes ``L``, its reciprocal ``isqrt(float(L * L))``, the
row's internal elements are left as they are, the rotated oldest vector
passed to row i+1 is the input vector unchanged, the sticky flag
``STATUS.CLAMP`` is set, ``CLAMP_COUNT`` increments and a rebuild is
requested.

Rebuild
~~~~~~~

Rounding errors that enter through an update are not removed by the matching
downdate. The factor is therefore rebuilt every ``REBUILD_PERIOD`` accepted snapshots since its last initialization (0 disables the count) and after a clamp.

The default of 4096 comes from the model's long run: 120,000 snapshots over
the 256 window with 16-LSB noise and a fixed 1,400-LSB interferer, against a
double-precision Cholesky factor. The error is the Frobenius norm of the
difference, relative to the factor.

.. list-table::
   :header-rows: 1

   * - ``REBUILD_PERIOD``
     - relative error
     - rebuild load at full snapshot rate, two cells
   * - never
     - 27.1%
     - 0
   * - 8192
     - 8.0%
     - 1.6%
   * - 4096
     - 4.8%
     - 3.3%
   * - 2048
     - 2.9%
     - 6.5%
   * - 1024
     - 1.85%
     - 13%

A clamp also rebuilds. The rule ``16 t <= r^2`` clamps whenever one downdate
removes more than 15/16 of a row's energy, as when an interferer stops or
moves; the long run with an interferer moving every 7,000 snapshots had 99 to
149 clamps in 120,000 snapshots. A rebuild starts at the
next strobe of an uplink data symbol (``slot_type`` 2). It stops acceptance,
drains the array, reinitializes the factor and replays as updates only the
slots written since the last window clear, reset or BIST run, oldest first.
The slot pointer, the fill flag and ``WRITTEN`` are kept. Vectors offered
meanwhile are dropped and counted. The rebuild ends when the array has taken
the last replayed snapshot. The array can then take no snapshot for up to one
period, and an offer in that time is dropped and counted. A
``REBUILD_PERIOD`` written at or below the count since the last
initialization requests a rebuild at the next accepted snapshot.

A solve requested at the strobe that starts a rebuild, with no solve running,
copies the factor before it is cleared. A copy requested while the rebuild
clears or replays the factor is not taken if a copy has been completed since
the last core reset. The solve then uses the solver's last copy, reports
that copy's ``SOLVE_SEQ``, and applies the ``OUT_SHIFT`` and ``BEAM_DIR``
taken at its start. With no copy completed since the core reset, the request
waits until the rebuild has ended and then copies the rebuilt factor; the
solve reports the number of snapshots that factor holds as its
``SOLVE_SEQ``, which can be one below the number of replayed slots when the
last replayed snapshot is still on its way into the array.

A window clear, a core reset or a BIST run cancels a pending rebuild, and a
window clear or BIST start stops a running replay after the snapshot in
flight. A rebuild request (command, clamp or count) is taken only in normal
operation and ignored during a clear, a rebuild or BIST. A window clear during
a rebuild's drain merges into it and ends as a window clear with no replay. A
rebuild with ``WRITTEN`` at 0 ends at its factor clear.

Drained clear
~~~~~~~~~~~~~

Any clear of the factor (window clear, rebuild, end of BIST) first stops
acceptance and waits until the last accepted snapshot has left row 8. Only
then are the factor, the reciprocals and the snapshot sequence count
reinitialized (and, for a window clear or BIST, the slot pointer, the fill
flag and ``WRITTEN``).

Solver and weight load
----------------------

At each strobe of an uplink symbol (``slot_type`` 2 or 3), with the solver
enabled and the codebook valid, a solve is requested. A request that arrives
during a solve is held, one deep, and starts when the solve ends.

The solve first takes a consistent copy of ``R`` and the reciprocals, except
while a rebuild clears or replays the factor (Rebuild). At the request the
array latches m, the sequence number of the newest snapshot that has entered
row 1 since the last clear. Row i is copied at the end of the period in which
it finishes snapshot m, or at once if it already has, so the copy holds
exactly the first m snapshots. An idle array is copied at once. In the array
the whole factor is copied at the request, and every later write that
belongs to a snapshot up to m is copied as it happens. The copy is done when
snapshot m has left row 8. The longest request-to-done time of a copy
measured is 3,008 cycles at two cells (QR unit test). Two accepted snapshots
can wait in the array's input buffers, outside m. ``SOLVE_SEQ`` reports m for
the last completed solve.

The codebook holds the array response ``a`` of each direction, not
conjugated. For each beam b the solver reads the steering vector of direction
``BEAM_DIR[b]`` from the codebook (eight consecutive reads with the ring held
off), solves ``R^H u = a`` and ``R w = u`` and scales ``w`` by
``1/||u||^2``. The four beams are interleaved through one floating-point
multiply-add unit. The conjugated weights are scaled by a common power of two
so that they fit Q1.15, and the partition's output shift becomes
``OUT_SHIFT - e`` (see Arithmetic). The weights go to the weights SRAM at
``{solve[2:0], beam[1:0], antenna[2:0]}`` and over the weight-load bus into
each partition's shadow bank, the shift last. Here solve counts the solves
completed since the core reset, starting at 0, so a solve's words are at
its own ``SOLVE_COUNT`` - 1, mod 8, and the SRAM holds the last eight solves.
A beam is complete when its nine words are written.

After the copy the solve takes up to 1,337 cycles (solver unit test). With
the longest copy measured, a solve ends about 4,350 cycles after its strobe.
Symbols of 1,096 samples (5,480 cycles at 15 kHz subcarrier spacing)
therefore each get a solve of their own. At 30 kHz spacing (548 samples,
2,740 cycles) the longest solve would not fit in a symbol.

At a strobe at which all four shadow banks are complete, the swap marker is
sent on the idle cycle of that strobe and the complete flags clear. Every
complete flag also clears with the first weight word of a solve, so the banks
of one solve can still be swapped in while a held solve runs, up to its first
word. A swap is due from the strobe that requests a solve until the next
marker is sent or a BIST run starts, which cancels it. If a swap is due at a
strobe and a bank is incomplete, the active banks stay and
``SWAP_MISS_COUNT`` increments. A strobe with no swap due is not a miss.

The marker decision sees the complete flags one cycle late, so the marker
always trails the last weight word. A marker clears the flags for that
decision at once, so a strobe in either of the two cycles after a marker
sends no second marker. A strobe one or two cycles after a strobe that sent
a marker and requested a solve therefore finds a swap due and the banks
incomplete, and ``SWAP_MISS_COUNT`` increments. A strobe that reaches T1 during BIST gives no
marker, no request and no miss. A strobe without samples still sends a due
marker, and the partitions swap on it.

Arithmetic
----------

Rounding
~~~~~~~~

``rnd(X, k)`` for an integer X and k > 0 is ``floor((X + 2^(k-1)) / 2^k)``
(round half up, an arithmetic shift after adding half), and ``X * 2^-k`` for
k <= 0. ``sat(X, W)`` clamps X to the W-bit two's complement range, and
``satu(X, W)`` to [0, 2^W - 1].

Floating point
~~~~~~~~~~~~~~

The reciprocals, the inverse square root and the solver use a small
sign-magnitude float ``F = (sgn, M, E)`` with value ``(-1)^sgn M 2^E``. M is
17 bits, in [2^16, 2^17) when the value is not zero, and E is 8-bit two's
complement. Zero is ``(0, 0, 0)``.

``norm(sgn, X, E)`` for an integer ``X >= 0`` gives zero for ``X = 0``.
Otherwise it shifts X left (exactly) or right (by ``rnd``) so that the result
lies in [2^16, 2^17), adjusting E. If rounding gives 2^17, M becomes 2^16 and
E increments. An exponent above 127 saturates to ``M = 2^17 - 1, E = 127``,
and one below -128 gives zero.

``fmul(a, b)`` is ``norm(sgn_a xor sgn_b, M_a M_b, E_a + E_b)``, or zero if
either is zero.

``fadd(a, b)``: if either is zero the result is the other. Otherwise let p be
the operand with the larger exponent (a if they are equal) and q the other,
``d = E_p - E_q``. The magnitudes are aligned with 20 guard bits:
``P = M_p * 2^20`` and ``Q = floor(M_q * 2^20 / 2^d)`` (0 when d > 40). With
equal signs the result is ``norm(sgn_p, P + Q, E_p - 20)``. With different
signs it is ``norm(sgn_p, P - Q, E_p - 20)`` if ``P >= Q``, and
``norm(sgn_q, Q - P, E_p - 20)`` otherwise (zero if equal). ``fsub(a, b)`` is
``fadd`` with the sign of b inverted.

``float(X)`` of an integer is ``norm(sign of X, |X|, 0)``.

``fix(f, F, W)`` converts to a W-bit two's complement integer with F
fraction bits: the magnitude ``rnd(M, -(E + F))`` is saturated to
``2^(W-1) - 1`` and then given the sign.

Inverse square root
~~~~~~~~~~~~~~~~~~~

``isqrt(f)`` for a positive F. If E is odd, ``Z = 2 M`` and ``E' = E - 1``,
otherwise ``Z = M`` and ``E' = E``, so Z is in [2^16, 2^18) and stands for
``Z / 2^16`` in [1, 4). The seed comes from a table indexed by
``n = Z >> 11`` (32 to 127):
``y0 = floor(2^17 / sqrt((n + 0.5) / 32) + 0.5)``. One Newton step follows:

#. ``q = rnd(y0 * y0, 17)``
#. ``p = rnd(Z * q, 16)``
#. ``h = 3 * 2^17 - p``
#. ``y1 = rnd(y0 * h, 18)``

The result is ``norm(0, y1, -17 - (E' + 16) / 2)``. Worked over every Z from
2^16 to 2^18, its relative error lies between -9.16e-5, near
``Z / 2^16 = 1``, and +1.47e-5, at Z = 216,082 (M = 108,041 with E odd). The
long run below includes its effect.

Boundary rotation
~~~~~~~~~~~~~~~~~

Row i in an update (sign +1) or a downdate (sign -1) with ``r = R_ii`` and
input element ``a = v_i`` (integers in element units):

#. ``t = r * r + sign * (a_r * a_r + a_i * a_i)`` (exact)
#. a downdate with ``t < L * L`` or ``16 t <= r * r`` is clamped (above)
#. ``y = isqrt(float(t))``, which becomes the row's reciprocal
#. ``R_ii = satu(rnd(M_t * M_y, -(E_t + E_y)), 17)``
#. ``c = sat(rnd(r * M_y, -(E_y + 15)), 18)``
#. ``s_r = sat(rnd(a_r * M_y, -(E_y + 15)), 18)`` and ``s_i`` alike

``c``, ``s_r`` and ``s_i`` are Q2.15. These are the seven multiplies of the
boundary: three before the inverse square root and four after it.

Internal rotation
~~~~~~~~~~~~~~~~~

For each element j > i, with ``R = R_ij`` and ``v = v_j`` (complex, 18-bit
element units) and ``s* = s_r - j s_i``:

* update: ``R' = c R + s* v``
* downdate: ``R' = c R - s* v``
* both: ``v' = c v - s R``

Each result is the exact sum of exact products, then ``sat(rnd(X, 15), 18)``
for the real and imaginary parts. The order of the products does not change
the result. ``v'`` goes to row i+1.

Solver
~~~~~~

``R_kj`` enter the solver as ``float`` of their integer parts and the
reciprocals ``d_i`` as stored. The steering element ``a_i`` enters as
``norm`` of its Q1.15 parts with E = -15 (that is, ``float(a) * 2^-15``). Every
step below is one ``fmul`` followed by one ``fadd`` or ``fsub``, in the order
given, each rounded.

Forward, i = 1 to 8, with ``acc = a_i``, for k = 1 to i-1 ascending:
``acc_r -= R_kr u_kr``, ``acc_r -= R_ki u_ki``, ``acc_i -= R_kr u_ki``,
``acc_i += R_ki u_kr`` (here ``R_k = R_ki`` in the matrix, ``R_kr`` and
``R_ki`` its real and imaginary parts); then ``u_i = acc d_i`` (two
``fmul``).

Back, i = 8 down to 1, with ``acc = u_i``, for k = i+1 to 8 ascending, with
``R_k = R_ik``: ``acc_r -= R_kr w_kr``, ``acc_r += R_ki w_ki``,
``acc_i -= R_kr w_ki``, ``acc_i -= R_ki w_kr``; then ``w_i = acc d_i``.

Norm: ``n = 0``, then for i = 1 to 8: ``n += u_ir u_ir``, ``n += u_ii u_ii``.
Then ``y = isqrt(n)``, ``g = fmul(y, y)`` and ``w_i = w_i g`` (two ``fmul``).
A zero ``n`` (a zero steering vector) gives zero weights with ``e = 0``.

Scaling: ``e_max`` is the largest ``E + 17`` over the sixteen non-zero parts
of ``w``. ``e = max(e_max, OUT_SHIFT - 31)``. The partition shift is
``s = OUT_SHIFT - e``; if that is negative, s is 0 and the sticky flag
``STATUS.SHIFT_LIMIT`` is set. Each weight is sent as
``{fix(-w_ii, 15 - e, 16), fix(w_ir, 15 - e, 16)}``, the conjugate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - port 0
     - port 1
   * - ``u_window0`` to ``u_window2``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 256-snapshot window
     - oldest read, new write
     - BIST only
   * - ``u_codebook``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 32 directions by 8 antennas
     - ring write, solver read
     - BIST only
   * - ``u_weights``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - solved weights, last 8 solves
     - solver write, ring read
     - BIST only

All functional traffic uses port 0, so the ports never meet on one address.
Each macro stands behind a wrapper (``sram_512x32``, ``sram_256x32``) and a
collar (``sram_collar``) placed at its pins. The collar holds the input
multiplexers between function and BIST and the registers that capture read
data at the first rising edge after the read. The macros give read data after
the falling edge of their clock, so only the test-mode multiplexer may stand
before the capture register. In test mode the capture registers take the XOR of the macro's address, data and control inputs, so the logic around each SRAM is observable in scan, and both ports are deselected. The port-0 register then takes ``din0 ^ {we0, en0, 0, addr0}`` and the port-1 register ``{en1, 0, addr1}``, with the enables taken before the deselect.

The top instantiates the five collars as ``u_window0`` to ``u_window2``, ``u_codebook`` and ``u_weights``, and each collar holds its wrapper and macro (``u_sram/u_macro``). Each port has one capture register, without enable or reset, so the data of an access enabled in cycle c is valid in cycle c + 2 only. The BIST select in the collar (``bist_sel``) is a register, one cycle behind the controller's select.

The macros have a typical Liberty view only. Their timing at ss and ff rests on
that view with a 10% derate and is an estimate. Standard cells slow down about
2.1 times from typical to ss at 1.60 V and 100 C, so the half-cycle read path
must also close with the macro's typical clock-to-output scaled by 2.1.

A codebook direction is written through an eight-word staging buffer. Ring
writes to antennas 0 to 7 of a direction fill the buffer. The write to antenna
7 commits the whole buffer to the codebook in eight consecutive cycles, with
the solver's read held off, so a steering vector is always read whole, either
old or new. The codebook and weights SRAMs are shared by solver and ring
through an arbiter that gives the solver priority and holds the ring's
request until it is served.

Memory BIST
-----------

One controller (``mbist``) tests all five macros in parallel at the core clock.
A run is March C- (10N) on port 0, ``{up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0)}`` with all-zero and all-one words, then a
read-port pass (6N) that writes through port 0 and reads through port 1:
``{up(w 0x55555555); up(r1 0x55555555); up(w 0xAAAAAAAA); up(r1 0xAAAAAAAA);
down(w address); down(r1 address)}``, where bit i of the address pattern is bit i mod 9 (or mod 8) of the word
address. The 512-word macros take 16 x 512 = 8,192 operations; the 256-word ones finish earlier and wait. BIST is busy for 16N + 3 = 8,195 cycles. The select is high from the first busy cycle through the last operation, the collars release one cycle later and busy falls one cycle after that, so a function access in the first cycle with busy low reaches the macro. A run is started from the ring and ends
with a pass/fail bit for each port of each macro and a done bit.

At the start of a run the codebook is marked invalid, snapshot acceptance
stops and the array drains, any solve is aborted, and the shadow-complete
flags are cleared, so no swap marker is sent and the partitions keep their
weights. Ring accesses to macro contents during a run complete with the error
status. After the run the window is cleared, the factor gets a drained clear,
and the solver waits until the codebook is reloaded and marked valid.

Clock gating
------------

Eleven clock gates (``clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) take
their clock from the ``clk`` tree, and each takes its enable from a register
of the symbol timing (``timing``). Each enable register samples its gate's
conditions at every edge, or where the idle time is above 1 a count of the
quiet cycles since the last condition, and the gate passes the next edge
after each sample that is high. The conditions are chosen so that the gate
passes every edge that the gated registers need.

.. list-table::
   :header-rows: 1

   * - gate
     - gated registers
     - conditions
     - idle time
   * - ``u_gate_beam0`` to ``u_gate_beam3``
     - partitions ``u_beam0`` to ``u_beam3``
     - ``t1_valid``, ``t1_swap``, ``wl_valid``, ``wl_pending``
     - 12
   * - ``u_gate_qr``
     - QR array
     - ``qr_offer``, ``qr_empty`` low, ``solver_busy``, ``solve_req``
     - 1
   * - ``u_gate_solver``
     - solver
     - ``solver_busy``, ``wl_pending``, ``wl_valid``, ``solve_start``,
       ``solve_req``, ``t1_swap``, ``swap_sent``, ``bist_rise``,
       ``solver_abort``
     - 1
   * - ``u_gate_broadcast``
     - T2 and T3 of the sample broadcast
     - ``samp_valid``, ``sym_strobe``, ``wl_pending``, ``wl_valid``
     - 3
   * - ``u_gate_out``
     - T4 (``beam_out``)
     - as the partitions
     - 12
   * - ``u_gate_memory``
     - the five SRAM collars (macro clocks, capture registers, BIST select)
       and the snapshot's assembly and oldest-vector registers
     - ``samp_valid``, ``window_busy``, ``memory_request``, ``bist_start``,
       ``bist_busy``
     - 1
   * - ``u_gate_bist``
     - BIST controller
     - ``bus_req``, ``bist_start``, ``bist_busy``
     - 1
   * - ``u_gate_registers``
     - register file
     - ``bus_busy``, ``t1_valid``, ``t1_strobe``, ``en_qr``, ``en_solver``
     - 1

A condition holds in a cycle in which its signal is high, or low for
``qr_empty``. ``wl_valid`` has one bit per partition and holds when any bit is
high. The symbol timing takes ``qr_offer`` and ``qr_empty`` low as one input
(``qr_busy``). The signals are listed below with the block that drives them
and, where it differs, the name of its port.

.. list-table::
   :header-rows: 1

   * - signal
     - driven by
     - meaning
   * - ``samp_valid``
     - pin
     - a valid beat at the pins, one edge ahead of T1
   * - ``sym_strobe``
     - pin
     - a symbol strobe at the pins
   * - ``t1_valid``
     - ``capture``
     - a valid beat at T1
   * - ``t1_strobe``
     - ``capture``
     - a symbol strobe at T1
   * - ``t1_swap``
     - ``timing``
     - a strobe at T1 that sends the swap marker
   * - ``swap_sent``
     - ``timing``
     - the cycle after ``t1_swap``, in which the solver clears its complete
       flags
   * - ``solve_start``
     - ``timing``
     - a strobe at T1 that requests a solve
   * - ``solve_req``
     - ``timing``
     - the solve request into the solver, the cycle after ``solve_start``
   * - ``bist_rise``
     - ``timing``
     - the first cycle of ``bist_busy``
   * - ``solver_abort``
     - ``timing``
     - the abort into the solver, the cycle after ``bist_rise``
   * - ``solver_busy``
     - ``solver`` (``busy``)
     - a solve running or a request held
   * - ``wl_pending``
     - ``solver``
     - a weight load under way, up to its last word
   * - ``wl_valid``
     - ``solver``
     - a weight word on the weight-load bus
   * - ``qr_offer``
     - ``snapshot``
     - a vector arriving that will be offered, a window sequence running,
       the cycle after a transfer into the array, a clear or rebuild pending
       or running
   * - ``qr_empty``
     - ``qr_array`` (``empty``)
     - low for a snapshot in the array or a clear of the array pending or
       running
   * - ``window_busy``
     - ``snapshot``
     - a window sequence starting or running
   * - ``memory_request``
     - ``combiner``
     - a request or grant on either port of the codebook or weights arbiter
   * - ``bist_start``
     - ``reg_file``
     - the BIST start pulse of a command write
   * - ``bist_busy``
     - ``mbist`` (``busy``)
     - a BIST run
   * - ``bus_req``
     - ``ring_bridge``
     - the first cycle of a ring access in the core
   * - ``bus_busy``
     - ``ring_bridge``
     - the synchronized ring request, or an access still active in the bridge
   * - ``en_qr``, ``en_solver``
     - ``timing``
     - the enable registers of the QR and solver gates

The idle time is the number of edges that a gate passes after the edge that
ends the last cycle in which one of its conditions holds. A gate therefore
passes an edge when one of its conditions held in a cycle that ends at one of
the N edges before it, N being its idle time. It also passes every edge during
a core reset and the first edge after the reset, and every edge while
``test_mode`` is high. The partition and T4 enables come from one counter of
quiet cycles in the symbol timing, and the broadcast enable from another. A
counter restarts at 0 in a cycle with a condition and stops when it reaches
the idle time, and the enable register samples whether the counter's next
value is below the idle time. The counters reset to the idle time, which means
these gates pass one edge after a reset rather than their idle time.

A partition gate opens one edge before P1 needs the clock, and its 12 edges
let the pipeline drain before it closes. The T4 gate has the same enable,
because T4 takes only what the partitions send. The QR gate stays open for
the solver's copy request and while an offered vector arrives, so
``snap_ready`` is live when the vector is accepted or dropped. The solver gate
opens one cycle ahead of every pulse into the solver and stays open the cycle
after.

T2 and the snapshot's assembly register take a beat one edge after T1, so the
broadcast enable takes ``samp_valid`` and ``sym_strobe`` at the pins, and the
memory enable ``samp_valid``, in parallel with T1. The broadcast gate stays
open for three quiet cycles, so that T2 and then T3 take the idle values
before it closes. A macro access follows its arbiter request by one cycle and
the capture follows the grant, and a window access follows the start of its
sequence. The register file gate opens on the synchronized ring request, one
edge before ``bus_req``, and stays open while the bridge holds the access
active, so a ring access takes no more core cycles than on a free clock. The
register file's counters take pulses that follow a beat or a strobe at T1 by
one edge, and pulses that the array and the solver launch under their own
enables. The register file enable therefore also samples ``t1_valid``,
``t1_strobe``, ``en_qr`` and ``en_solver``, and its gate passes the edge after
each edge that the QR or solver gate passes. ``bist_start`` follows
``bus_req`` by one edge, so the BIST gate opens on every ring request and
stays open for a run.

Start events for a gated block are held as levels until it takes them, or
the gate opens one cycle ahead of the pulse. The gates move no event by a
cycle, so latency, intervals and the BIST cycle count are those of a free
clock. The registers that see every cycle stay on the free clock: T1 at the
west edge, the symbol timing with the enable registers, the snapshot's
control, the two SRAM arbiters, the core side of the ring bridge and the core
reset synchronizer. Every enable register resets to 1, so the gated registers
see a core reset with a running clock. The test enable of every gate is
``test_mode``, so every register is clocked in scan.

In a downlink slot the gates are closed between these events, each of which
opens them for the edges given by the conditions and idle times above:

* a symbol strobe opens the broadcast gate for 3 edges and the register file
  gate for 1,
* a strobe that sends a swap marker also opens the partition, T4 and solver
  gates,
* a ring request opens the register file gate for the access and the BIST
  gate for 1 edge,
* a ring access to the codebook or weights also opens the memory gate.

The broadcast, T4, memory, BIST and register file gates are an RTL change
after the freeze at commit d1fc546. Its reason is the idle-power check of run
L on the routed netlists, which found the downlink slot at 15.27% of the
uplink slot's standard-cell power, against the limit of 15%. Of the top's
20.66 mW in the downlink slot, 7.68 mW were the internal power of registers
clocked without work and 11.61 mW the clock tree, while the gated partitions
drew 0.16 mW. With the new gates the routed netlists of run M give 2.74% (3.646 mW
against 133.01 mW), those of run N 2.46% (3.284 mW against 133.388 mW), those of run P
2.76% (3.692 mW against 133.818 mW), and those of run V, the release build,
2.82% (3.785 mW against 134.152 mW).

Placement of the gates
~~~~~~~~~~~~~~~~~~~~~~

No flow step holds the gates or their enable registers near the clock root,
and the placer puts them like any other cell. In the released layout (run V)
the ``clk`` pin on the south edge drives a ``clkbuf_16`` beside it
(``final_eco_clk_buffer``), which drives the tree builder's root buffer
(``clkbuf_0_clk``) and the first delay buffer of the register tree. The tree
builder puts ``clkbuf_0_clk`` in the spine at the centre of its sinks, about
750 um east of the channel between ``u_beam1`` and ``u_beam2``, and every
gate takes its clock from the tree below it. The partition gates stand just
above the north edges of their partitions, each within 85 um of its enable
register. The other seven enable registers stay together with the symbol
timing and reach their gates through buffers, over 199 to 1,245 um. The
flow's ECO stage keeps every gate's clock pin, like every clock pin, within
reach of a clock buffer (Top routing, runs U, U2 and V).

.. generated by scripts/clock_gate_table.tcl from run V, build/flow_combiner/results/sky130hd/combiner/base/6_final.odb

Places are cell centres and distances are Manhattan, in um.
The root is ``final_eco_clk_buffer`` (``sky130_fd_sc_hd__clkbuf_16``) at (1,080.5, 23.1), the first clock buffer on the ``clk`` port's net.
The last buffer that every gate's clock path passes is ``clkbuf_0_clk`` at (1,830.3, 809.2).
The clock sinks are the register and macro clock pins below each gate, a partition counting as one.

.. list-table::
   :header-rows: 1

   * - gate
     - x
     - y
     - from the root
     - from ``clkbuf_0_clk``
     - from the enable register
     - clock sinks
   * - ``u_gate_beam0``
     - 264.5
     - 648.7
     - 1,441.6
     - 1,726.3
     - 8.0
     - 1
   * - ``u_gate_beam1``
     - 585.6
     - 651.4
     - 1,123.3
     - 1,402.5
     - 21.6
     - 1
   * - ``u_gate_beam2``
     - 1,139.4
     - 689.5
     - 725.3
     - 810.6
     - 10.3
     - 1
   * - ``u_gate_beam3``
     - 1,738.3
     - 651.4
     - 1,286.1
     - 249.8
     - 84.3
     - 1
   * - ``u_gate_qr``
     - 1,669.8
     - 643.3
     - 1,209.4
     - 326.5
     - 1,244.6
     - 8,329
   * - ``u_gate_solver``
     - 2,996.9
     - 787.4
     - 2,680.7
     - 1,188.3
     - 552.0
     - 3,449
   * - ``u_gate_broadcast``
     - 1,576.9
     - 798.3
     - 1,271.5
     - 264.3
     - 1,142.6
     - 443
   * - ``u_gate_out``
     - 3,451.8
     - 888.1
     - 3,236.3
     - 1,700.4
     - 1,174.8
     - 129
   * - ``u_gate_memory``
     - 1,754.9
     - 890.8
     - 1,542.0
     - 157.0
     - 984.0
     - 715
   * - ``u_gate_bist``
     - 1,970.6
     - 1,252.6
     - 2,119.5
     - 583.7
     - 762.8
     - 144
   * - ``u_gate_registers``
     - 2,634.9
     - 1,124.7
     - 2,655.9
     - 1,120.1
     - 198.8
     - 500

As built, the subtree of each gate is balanced against the free registers to
within about half a nanosecond. On run V's routed netlists and extracted
parasitics in mode func (``scripts/c2_paths.tcl``), the mean clock latency
of the free registers is 6.046 ns (late) at ss and 2.044 ns (early) at ff.
The means of the gated subtrees lie between 0.540 ns below and 0.191 ns
above it at ss, and between 0.224 ns below and 0.013 ns above it at ff, the
solver's subtree being the earliest and ``u_beam3``'s the latest. The paths
between a subtree and the free registers meet setup at ss by at least
0.926 ns (free registers into the QR array) and hold at ff by at least
0.051 ns (T1 to T2, where T2's clock arrives 0.250 ns after T1's).

Test
----

Full scan covers the partitions and the top. In test mode each reset
synchronizer passes its pin's reset straight through, so shifting never
resets the design. Chains are built by clock domain
and never exceed 600 flops, with 550 as the planning limit. Each partition has
six chains on ``scan_in[5:0]`` and ``scan_out[5:0]`` at its north edge. The top's scan ports are 50 bits wide, fixed at the first synthesis from its
flop count of about 13,700 on ``clk``: bits 0 to 23 pass the partitions'
chains through the top, bits 24 to 48 are 25 ``clk`` chains and bit 49 is the
``ring_clk`` chain. No chain ends on the first stage of a synchronizer. The
frozen RTL has 13,880 flops on ``clk``, so its 25 chains hold 555 or 556
flops each, over the planning limit of 550 and under the limit of 600, and
the ``ring_clk`` chain holds 138. Release 1.2 adds two ``clk`` flops (one
behind the QR array's clock gate) and two ``ring_clk`` flops, so two ``clk``
chains hold 556 and 557 and the ``ring_clk`` chain 140. Each partition chain holds 194 or 195. The
floorplan check (``make floorplan-check``) fails on a chain over 600 and
prints the chains over 550 as a note, since the planning limit did its work
when the width was fixed.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period
     - 13.02 ns at ss, 1.60 V, 100 C, and hold at ff
   * - uncertainty
     - 0.39 ns setup, 0.05 ns hold, every clock and mode
   * - sample input delay
     - 5.9 ns
   * - beam output delay
     - 5.2 ns
   * - ``sym_strobe``, ``slot_type`` input delay
     - 5.2 ns
   * - ring in and out
     - 25 ns each way
   * - port driver and load
     - ``sky130_fd_sc_hd__buf_4``, 20 fF
   * - partition ports
     - half the period on each side of the pin, one set for all four placements
   * - static IR drop
     - 2% of the supply at the top and 1% in the partition (3% in all), with
       6 mW for each SRAM macro

Floorplan
---------

The die is a 2:1 rectangle. Samples enter on the west edge and beams leave on
the east edge. Ring, timing and test pins enter on the south edge east of the
partitions, and ``clk`` and ``rst_n`` in the channel between ``u_beam1`` and
``u_beam2``. The four partitions sit in one row along the south edge in
R0 with all pins on their north edge and plain channels of 30 um. The window
SRAMs and the codebook stand in one row along the north edge in R0, with port
0 facing the spine and a strip above them for the port-1 collars. The weights
SRAM stands in the south-east corner, in MX so that port 0 faces the spine,
lifted off the core edge for its port-1 collar strip. The spine between the
partition row and the SRAM row carries the broadcast registers over each
partition's pins, the clock root and gates, and the top logic. Partitions use
met1 to met4 and the top met1 to met5. The partition outline is fixed at RTL freeze from 50% utilization, and the die follows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - partition
     - 500 x 617.44 um
     - 149,034 um2 of synthesized cells at 50% in a core 500 um wide, 223
       rows of 2.72 um
   * - die
     - 3,500 x 1,750 um, core margin 20 um
     - the partition row (4 x 500 um and three 30 um channels from core x =
       20 um) and the weights SRAM east of it; the north SRAM row (2,709 um);
       a spine of 629 um between the two rows for the top's 0.93e6 um2 of
       placed cells, at 27% of the free core of 3.44e6 um2, in the 2:1 shape

The plan's die of 2,840 x 1,420 um held only 1.39e6 um2 of free core, and the
first top synthesis (1.30e6 um2 of cells) did not fit in it. A die of 3,100 x
1,550 um held the placed top, but its spine was 413 um high and the cells
stood at about 60% in it. The wide buses between the QR array's cells, the
factor copy and the solver then overflowed global routing, most of all where
the QR array meets the solver, and the router spilled wires over the macros.
The spine's height sets how many horizontal tracks cross it, so the die grew
in its 2:1 shape until global routing had no overflow.

The RTL is frozen at commit d1fc546. The partition outline is fixed at 500 x
617.44 um from 50% utilization of the partition's synthesized cells at that
commit, and the die is 3,500 x 1,750 um. After the freeze an RTL change needs
a reason from a report, a review or a failing test.

Release 1.2
-----------

Release 1.2 is release 1.0's routed layout with four RTL changes put in as
one functional ECO (``make combiner-eco``):

* ``snapshot`` takes ``SNAP_EN`` once for each vector, into the register
  ``snap_en_vector`` at the end of the cycle in which beat 0 is at T1, and
  both the offer at beat 3 and the QR array's clock request from beat 1 use
  that register (Snapshot window).
* The ring bridge takes the core reset through the synchronizer
  ``u_ring_bridge.u_core_reset_seen``, and an accepted core access that a
  core reset cuts before its start ends in error (interface, Register ring).
* The QR array answers a copy that the solver asks for while a rebuild
  clears or replays the factor as the Rebuild section states.
* A marker clears the timing block's copy of the complete flags at once, and
  a swap is due from the strobe that requests a solve (Solver and weight
  load).

``rtl/`` stays as released, so ``make`` rebuilds release 1.0, and the
changes are patches in ``eco/`` applied to a copy. The two syntheses map
unchanged logic differently, so ``flow/combiner_eco/netlist_patch.py``
matches the nets of the released and the patched synthesis by their values
in simulation. Nets that the patched RTL keeps by name mark where a function
is replaced: the loads of the released net with the old function move to
the new one, or the new logic drives that net in place of its driver. Each
register input that still differs is then served by a released net with the
same values, by its released driver with other inputs, or by copies of the
patched cells. ``flow/combiner_eco/patch_loop.py`` simulates the patched
netlist against the patched synthesis on fresh random patterns, then has a
SAT solver (``flow/combiner_eco/prove_patch.py``, Z3) look for input values
under which any register, macro or output input that the patch reaches
differs; each such value set joins the patterns and the patch is made
again, until every reached input is proved equal. That proof makes the
patch; sign-off's equivalence check judges the layout (Top ECO, release
1.2).

The patch of run Z4 adds four registers (``snap_en_vector``, the two
stages of ``u_ring_bridge.u_core_reset_seen`` and ``u_qr.copy_held``) and 59
cells, moves 28 pins of released cells to other nets, and lets new logic
drive the released copy-request net in place of its driver. Nine ``buf_8``
repeaters serve released nets whose nearest pin lies 100 um or more from
the new cell that they feed (101 to 1,019 um). The registers become scan
flops ahead of a neighbour on their clock leaf and stand beside it: the two
``clk`` chains that take one hold 556 and 557 flops, and the ``ring_clk``
chain 140. With every released cell and net held, the resizer sizes the new
cells and adds 31 buffers on new nets, 20 before the cells are placed and
11 after, and five delay cells go ahead of released register inputs that
new logic now drives (``u_timing.complete`` and ``u_timing.swap_due``).
Each new cell stands in a run of fillers that no other net's met1 crosses,
so 204 fillers give way and no released cell moves. The 187 nets whose
pins change are routed again, 25 antenna diodes join the new wires of two
nets, and the router also moves neighbouring nets to clear its new wires
(Top ECO, release 1.2).

.. generated by flow/combiner_eco/eco_cells.tcl

.. list-table:: Cells added by the ECO
   :header-rows: 1

   * - instance
     - cell
     - x (um)
     - y (um)
   * - ``u_qr.copy_held$_DFFE_PN0P_``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 2437.54
     - 1030.88
   * - ``u_ring_bridge.u_core_reset_seen.sync_q2$_DFF_PN0_``
     - ``sky130_fd_sc_hd__sdfrtp_2``
     - 2642.70
     - 911.20
   * - ``u_ring_bridge.u_core_reset_seen.sync_q1$_DFF_PN0_``
     - ``sky130_fd_sc_hd__sdfrtp_2``
     - 2692.38
     - 745.28
   * - ``u_snapshot.snap_en_vector$_DFFE_PN0P_``
     - ``sky130_fd_sc_hd__sdfrtp_4``
     - 2118.30
     - 1199.52
   * - ``eco_0``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2611.42
     - 1175.04
   * - ``eco_1``
     - ``sky130_fd_sc_hd__inv_1``
     - 2510.22
     - 1088.00
   * - ``eco_2``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2477.56
     - 1036.32
   * - ``eco_3``
     - ``sky130_fd_sc_hd__inv_4``
     - 2467.44
     - 1039.04
   * - ``eco_4``
     - ``sky130_fd_sc_hd__inv_1``
     - 2627.06
     - 919.36
   * - ``eco_5``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2500.56
     - 1009.12
   * - ``eco_6``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2441.68
     - 1020.00
   * - ``eco_7``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2479.40
     - 1063.52
   * - ``eco_8``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2489.52
     - 1009.12
   * - ``eco_9``
     - ``sky130_fd_sc_hd__nand3b_1``
     - 2456.86
     - 1020.00
   * - ``eco_10``
     - ``sky130_fd_sc_hd__inv_1``
     - 2455.48
     - 1020.00
   * - ``eco_11``
     - ``sky130_fd_sc_hd__o21ai_4``
     - 2621.08
     - 780.64
   * - ``eco_12``
     - ``sky130_fd_sc_hd__inv_2``
     - 2610.04
     - 949.28
   * - ``eco_13``
     - ``sky130_fd_sc_hd__inv_2``
     - 2620.16
     - 946.56
   * - ``eco_14``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 2626.60
     - 946.56
   * - ``eco_15``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2640.86
     - 894.88
   * - ``eco_16``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2656.50
     - 919.36
   * - ``eco_17``
     - ``sky130_fd_sc_hd__inv_1``
     - 2640.86
     - 911.20
   * - ``eco_18``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2635.34
     - 913.92
   * - ``eco_19``
     - ``sky130_fd_sc_hd__o21ai_0``
     - 2619.70
     - 954.72
   * - ``eco_20``
     - ``sky130_fd_sc_hd__o21ai_0``
     - 2616.94
     - 954.72
   * - ``eco_21``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2654.20
     - 960.16
   * - ``eco_22``
     - ``sky130_fd_sc_hd__nand3b_1``
     - 2622.00
     - 919.36
   * - ``eco_23``
     - ``sky130_fd_sc_hd__o21a_1``
     - 2657.42
     - 911.20
   * - ``eco_24``
     - ``sky130_fd_sc_hd__nand4_1``
     - 2664.78
     - 911.20
   * - ``eco_25``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2634.88
     - 546.72
   * - ``eco_26``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2646.38
     - 837.76
   * - ``eco_27``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2645.46
     - 884.00
   * - ``eco_28``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2661.10
     - 911.20
   * - ``eco_29``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2634.42
     - 911.20
   * - ``eco_30``
     - ``sky130_fd_sc_hd__inv_2``
     - 2642.70
     - 976.48
   * - ``eco_31``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2643.16
     - 971.04
   * - ``eco_32``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2669.38
     - 946.56
   * - ``eco_33``
     - ``sky130_fd_sc_hd__o21ai_0``
     - 2656.96
     - 960.16
   * - ``eco_34``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2646.38
     - 971.04
   * - ``eco_35``
     - ``sky130_fd_sc_hd__inv_1``
     - 2670.30
     - 949.28
   * - ``eco_36``
     - ``sky130_fd_sc_hd__inv_2``
     - 2618.32
     - 919.36
   * - ``eco_37``
     - ``sky130_fd_sc_hd__inv_2``
     - 2660.64
     - 960.16
   * - ``eco_38``
     - ``sky130_fd_sc_hd__o21ai_1``
     - 2638.10
     - 973.76
   * - ``eco_39``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2664.32
     - 960.16
   * - ``eco_40``
     - ``sky130_fd_sc_hd__o21ai_0``
     - 2671.68
     - 965.60
   * - ``eco_41``
     - ``sky130_fd_sc_hd__inv_2``
     - 2649.14
     - 973.76
   * - ``eco_42``
     - ``sky130_fd_sc_hd__o21ai_1``
     - 2663.40
     - 976.48
   * - ``eco_43``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2681.34
     - 946.56
   * - ``eco_44``
     - ``sky130_fd_sc_hd__inv_1``
     - 2684.10
     - 946.56
   * - ``eco_45``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 2645.46
     - 973.76
   * - ``eco_46``
     - ``sky130_fd_sc_hd__nand3_1``
     - 2638.56
     - 971.04
   * - ``eco_47``
     - ``sky130_fd_sc_hd__o211ai_1``
     - 2640.86
     - 973.76
   * - ``eco_48``
     - ``sky130_fd_sc_hd__nor3_1``
     - 2606.82
     - 919.36
   * - ``eco_49``
     - ``sky130_fd_sc_hd__nor3_1``
     - 2603.14
     - 919.36
   * - ``eco_50``
     - ``sky130_fd_sc_hd__nor3_1``
     - 2599.00
     - 919.36
   * - ``eco_51``
     - ``sky130_fd_sc_hd__nor3_1``
     - 2595.32
     - 919.36
   * - ``eco_52``
     - ``sky130_fd_sc_hd__nor2_1``
     - 2628.90
     - 1000.96
   * - ``eco_53``
     - ``sky130_fd_sc_hd__a31o_2``
     - 2621.08
     - 1020.00
   * - ``eco_54``
     - ``sky130_fd_sc_hd__inv_1``
     - 2475.26
     - 1036.32
   * - ``eco_55``
     - ``sky130_fd_sc_hd__nand2_1``
     - 2451.80
     - 1020.00
   * - ``eco_56``
     - ``sky130_fd_sc_hd__inv_2``
     - 2579.22
     - 622.88
   * - ``eco_57``
     - ``sky130_fd_sc_hd__a21oi_4``
     - 1598.50
     - 835.04
   * - ``eco_58``
     - ``sky130_fd_sc_hd__a31oi_4``
     - 1638.52
     - 867.68
   * - ``eco_repeater_0``
     - ``sky130_fd_sc_hd__buf_8``
     - 2690.54
     - 720.80
   * - ``eco_repeater_1``
     - ``sky130_fd_sc_hd__buf_8``
     - 2260.90
     - 935.68
   * - ``eco_repeater_2``
     - ``sky130_fd_sc_hd__buf_8``
     - 2536.44
     - 560.32
   * - ``eco_repeater_3``
     - ``sky130_fd_sc_hd__buf_8``
     - 2603.60
     - 949.28
   * - ``eco_repeater_4``
     - ``sky130_fd_sc_hd__buf_8``
     - 1105.38
     - 1101.60
   * - ``eco_repeater_5``
     - ``sky130_fd_sc_hd__buf_8``
     - 2552.54
     - 935.68
   * - ``eco_repeater_6``
     - ``sky130_fd_sc_hd__buf_8``
     - 2689.16
     - 1068.96
   * - ``eco_repeater_7``
     - ``sky130_fd_sc_hd__buf_8``
     - 1098.94
     - 1101.60
   * - ``eco_repeater_8``
     - ``sky130_fd_sc_hd__buf_8``
     - 2563.58
     - 952.00
   * - ``wire29418``
     - ``sky130_fd_sc_hd__buf_8``
     - 2173.50
     - 1117.92
   * - ``wire29419``
     - ``sky130_fd_sc_hd__buf_12``
     - 2345.08
     - 1039.04
   * - ``wire29420``
     - ``sky130_fd_sc_hd__buf_6``
     - 2068.62
     - 1169.60
   * - ``wire29421``
     - ``sky130_fd_sc_hd__buf_6``
     - 2156.94
     - 1139.68
   * - ``wire29422``
     - ``sky130_fd_sc_hd__buf_4``
     - 2031.82
     - 881.28
   * - ``wire29423``
     - ``sky130_fd_sc_hd__buf_12``
     - 1588.84
     - 952.00
   * - ``wire29424``
     - ``sky130_fd_sc_hd__buf_16``
     - 1374.02
     - 1039.04
   * - ``wire29425``
     - ``sky130_fd_sc_hd__buf_12``
     - 1558.48
     - 965.60
   * - ``wire29426``
     - ``sky130_fd_sc_hd__buf_16``
     - 1351.48
     - 1020.00
   * - ``wire29427``
     - ``sky130_fd_sc_hd__buf_12``
     - 2270.10
     - 935.68
   * - ``wire29428``
     - ``sky130_fd_sc_hd__buf_12``
     - 2311.04
     - 913.92
   * - ``wire29429``
     - ``sky130_fd_sc_hd__buf_8``
     - 2374.52
     - 916.64
   * - ``wire29430``
     - ``sky130_fd_sc_hd__buf_16``
     - 2200.18
     - 1098.88
   * - ``wire29431``
     - ``sky130_fd_sc_hd__buf_16``
     - 2380.50
     - 1131.52
   * - ``max_length29432``
     - ``sky130_fd_sc_hd__buf_12``
     - 2135.32
     - 1224.00
   * - ``wire29433``
     - ``sky130_fd_sc_hd__buf_12``
     - 2315.18
     - 976.48
   * - ``wire29434``
     - ``sky130_fd_sc_hd__buf_16``
     - 2413.16
     - 1039.04
   * - ``wire29435``
     - ``sky130_fd_sc_hd__buf_6``
     - 2631.20
     - 870.40
   * - ``wire29436``
     - ``sky130_fd_sc_hd__buf_6``
     - 2640.40
     - 617.44
   * - ``load_slew29437``
     - ``sky130_fd_sc_hd__clkbuf_8``
     - 2702.96
     - 750.72
   * - ``wire29449``
     - ``sky130_fd_sc_hd__buf_12``
     - 2262.28
     - 1039.04
   * - ``wire29450``
     - ``sky130_fd_sc_hd__buf_8``
     - 2274.24
     - 960.16
   * - ``wire29451``
     - ``sky130_fd_sc_hd__clkbuf_2``
     - 2656.04
     - 976.48
   * - ``wire29452``
     - ``sky130_fd_sc_hd__clkbuf_2``
     - 2659.72
     - 976.48
   * - ``wire29453``
     - ``sky130_fd_sc_hd__buf_8``
     - 2622.00
     - 726.24
   * - ``wire29447``
     - ``sky130_fd_sc_hd__buf_12``
     - 1586.08
     - 905.76
   * - ``wire29448``
     - ``sky130_fd_sc_hd__buf_16``
     - 2226.40
     - 1082.56
   * - ``wire29443``
     - ``sky130_fd_sc_hd__buf_6``
     - 2049.30
     - 848.64
   * - ``wire29444``
     - ``sky130_fd_sc_hd__buf_4``
     - 1649.10
     - 878.56
   * - ``wire29445``
     - ``sky130_fd_sc_hd__buf_4``
     - 1634.84
     - 867.68
   * - ``wire29446``
     - ``sky130_fd_sc_hd__buf_16``
     - 2352.90
     - 881.28
   * - ``eco_hold_029459``
     - ``sky130_fd_sc_hd__clkdlybuf4s15_1``
     - 2618.78
     - 894.88
   * - ``eco_hold_129460``
     - ``sky130_fd_sc_hd__clkdlybuf4s15_1``
     - 2634.42
     - 894.88
   * - ``eco_hold_229461``
     - ``sky130_fd_sc_hd__clkdlybuf4s15_1``
     - 2622.46
     - 894.88
   * - ``eco_hold_329462``
     - ``sky130_fd_sc_hd__clkdlybuf4s15_1``
     - 2627.98
     - 894.88
   * - ``eco_hold_429463``
     - ``sky130_fd_sc_hd__clkdlybuf4s15_1``
     - 2610.96
     - 987.36
