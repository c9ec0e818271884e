Design review
=============

The plan was reviewed twice from the requirements and the plan alone, before
design work. Each finding below has its failing case, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs; flow runs by their stage in the runs table.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last uplink vector ends 1 to 5 cycles before a downlink strobe, and
       a gate that closes on the slot type stops the partitions with the
       vector in P1 to P3, losing its beam or repeating a stale one.
     - high
     - Partition gates follow the data: open on a valid beat, a swap marker or
       a pending weight load at T1, close after 12 idle cycles at T1.
     - bench ``test=symbols``: beam samples counted per symbol across uplink,
       downlink, guard and uplink, with the last vector 1 to 5 cycles before
       a downlink strobe
   * - R2
     - A swap marker on beat 0 loads the bank one edge late, so antennas 0
       and 1 of that sample use the old weights.
     - high
     - The marker rides on the idle cycle before beat 0; the bank loads at the
       edge that registers beat 0.
     - bench ``test=symbols``: every beam sample checked against the bank that
       must be active, across swaps with changed directions, in all four beams
   * - R3
     - Update rounding is not removed by the matching downdate, so the
       factor drifts without bound; a clamp only at zero misses diagonals
       below L.
     - high
     - Clamp at L and skip the row; rebuild every ``REBUILD_PERIOD``
       snapshots and after a clamp.
     - model long run of 120,000 snapshots (specification, Rebuild); bench
       ``test=interferer``, in which a strong interferer stops
   * - R4
     - A clear lands with a snapshot half way through the array, and rows 5
       to 8 apply its rotated vectors to the fresh factor.
     - high
     - Every clear stops acceptance and drains the array first.
     - bench ``test=clear``: clear in a pilot symbol with a strong interferer
       and the array busy
   * - R5
     - BIST during traffic spans a strobe; the solver reads March data as a
       steering vector and the partitions swap to bad weights.
     - high
     - BIST start marks the codebook invalid, drains the array, aborts the
       solve and clears the shadow-complete flags; ring access to macro
       contents gets the error status.
     - bench ``test=bist_traffic``: BIST started mid-uplink with strobes
       during the run
   * - R6
     - A ring reset released mid-frame leaves the node out of step; one with a
       bridge request pending lets the core act on cleared payload.
     - high
     - Frames are separated by an idle beat and the node decodes only after
       one; payload registers have no reset and change only while idle.
     - bench ``test=ring_reset``: ring reset released at each beat position and
       swept through a pending request, each followed by an access
   * - R7
     - Copying each row when it finishes the snapshot in flight mixes
       snapshots in a pilot burst and copies nothing in a data symbol.
     - high
     - Latch m at the request; copy each row when it has finished m, or at
       once.
     - bench ``test=workload``: solves in a pilot burst checked against the
       model after exactly ``SOLVE_SEQ`` snapshots, and a solve in a data
       symbol
   * - R8
     - A plain complex rotation takes 12 multiplies, 196 cycles a snapshot at
       4 cells; the 10-multiply form needs 19-bit operands.
     - high
     - A pre-adder and a 19x18 multiplier in each cell.
     - figure ``bench_qr_interval_cycles`` of ``test=workload``
   * - R9
     - Solver and ring share port 0 of the codebook and weights SRAMs; a ring
       write between two solver reads gives a mixed steering vector.
     - high
     - Arbiter with solver priority; a steering vector is read in one burst.
     - bench ``test=collide``: codebook commits swept around a strobe, weight
       and codebook readback during solves
   * - R10
     - In MX the weights SRAM's port-1 pins face the core edge, with no rows
       near most of ``dout1``.
     - high
     - The macro is lifted 40 um for a port-1 collar strip.
     - placed top: collar registers beside the pins, no capacitance
       violation on ``dout1`` (runs table)
   * - R11
     - The north macro row leaves 11 um, with ``u_window0``'s clock and
       control pins at the core edge.
     - medium
     - Die widened to 2,840 x 1,420 um, row starting at x = 70 um.
     - floorplan check script on the placed top
   * - R12
     - At 5 or 6 cells whole rows cannot meet 768/N because row 1 alone
       costs 154 cycles.
     - medium
     - Whole-row groupings for 2 to 4 cells; row 1 split at 5 and 6 (not
       built: the array accepts 2 to 4).
     - figure ``bench_qr_interval_cycles`` at the chosen ``ROT_CELLS``
   * - R13
     - The SRAMs' typical view with a 10% derate does not show the 2.1 times
       slowdown of the cells at ss.
     - medium
     - SRAM timing marked as an estimate; the half-cycle read path must close
       with the typical clock-to-output scaled by 2.1.
     - slack on the read-data capture paths at ss (runs table)
   * - R14
     - A core reset shorter than two ring cycles completes no ring access
       with an error, so software cannot see it.
     - low
     - Sticky ``CORE_RESET`` bit in the ring domain, cleared by writing 1.
     - bench ``test=core_reset``: a 5 ns core reset, then a ring read of the bit

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partition sums ``w^T x`` while the MVDR weight satisfies
       ``w^H a = 1``; a steering vector with complex elements then cancels
       the wanted signal.
     - high
     - The solver sends ``conj(w)``; the array takes ``x^H`` as its input
       row; the codebook holds the unconjugated response.
     - bench ``test=workload``: every weight and beam sample checked against the
       model, which conjugates; the solver model's check against a
       double-precision MVDR weight
   * - S2
     - A rebuild that resets the slot pointer and fill flag leaves the
       overwritten slot's vector in the factor.
     - high
     - A rebuild keeps the pointer, the fill flag and ``WRITTEN`` and replays
       only the written slots; a clear, reset or BIST cancels a pending
       rebuild.
     - bench ``test=interferer`` and ``test=clamp`` (rebuild after clamps)
   * - S3
     - An interferer close to the beam direction gives weights beyond
       Q1.15.
     - high
     - The weights are scaled by a common power of two, and the shift is
       loaded with the bank (address 8) and swapped with it.
     - solver unit test with ``e > 0`` and a shift-limit case
   * - S4
     - A ring rewrite of a direction, one word per frame, is half done when a
       solve reads it.
     - high
     - Eight-word staging buffer committed in one burst after antenna 7.
     - bench ``test=collide``
   * - S5
     - Back-to-back ring frames reach a busy bridge with no backpressure.
     - high
     - Busy status without execution; reads are split into a request and a
       fetch.
     - ring unit test (busy on back-to-back accesses, fetch before completion)
   * - S6
     - The sample that starts a symbol is not defined relative to
       ``sym_strobe``.
     - medium
     - The strobe is on the idle cycle before beat 0 of the symbol's first
       vector; a due swap is sent at a strobe without samples too.
     - bench ``test=symbols``

Findings on the top clock gates
-------------------------------

The five gates added to the top after the freeze were checked against the
requirements from the change alone. The status of each finding is given in its fix column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The gates are justified by the idle-power check of run L (15.27%
       against the 15% limit), but no idle-power figure is given for the
       gated RTL, so the ratio that the change was made for is not known.
     - high
     - Resolved. The routed netlists of run M give 2.74% (3.646 mW against
       133.01 mW), stated in the clock gating section.
     - ``make idle-power IDLE_POWER_STAGE=final`` on run M
   * - C2
     - ``samp_valid`` now runs from its west-edge pin to the broadcast and
       memory enable registers at the root, about 1,400 um across the
       2,840 um die, with 13.02 - 5.9 - 0.39 = 6.73 ns before setup. The
       gated branches also meet free leaves on paths without logic (T1 to T2,
       T1 to the assembly register, collar capture to the window sequence),
       where hold at ff depends on how the tree balances each gate's subtree.
     - medium
     - Resolved on run V, where every one of these paths meets setup at ss
       and hold at ff. The enable registers stand with the symbol timing,
       about 2,600 um east of the ``samp_valid`` pin, and the paths from the
       pin meet setup by 1.337 ns to the broadcast enable and 2.136 ns to the
       memory enable, and hold by 1.019 ns and 0.655 ns. T1 to T2 meets setup
       by 9.192 ns and hold by 0.051 ns, with T2's clock 0.250 ns after T1's,
       and T1 to the assembly register meets by 4.225 ns and 0.306 ns. The
       collar capture reaches the window sequence only through the
       oldest-vector register, which is on the memory gate like the capture,
       and meets by 8.963 ns and 0.260 ns. No path runs from the capture to
       the sequence's control registers. Every path between a gate's subtree
       and the free registers meets, by at least 0.926 ns for setup and
       0.051 ns for hold. The balance of the subtrees against the free
       registers is stated in the specification (Clock gating).
     - ``scripts/c2_paths.tcl`` in one ``sta`` session at ss and one at ff
       (``C2_CORNER``) on run V's flat-timing netlists and parasitics, mode
       func. Its T1 to T2 hold at ss (+0.220 ns) is the worst hold path of
       ``make flat-timing`` at ss on run V. With the hold uncertainty raised
       to 0.15 ns it fails at ff (T1 to T2 at -0.049 ns).
   * - C3
     - The specification says that every gate is closed in a downlink slot
       with the ring running, except the register file's gate during an
       access. In the RTL each symbol strobe opens the broadcast gate for 3
       edges and the register file gate for 1, every ``bus_req`` opens the
       BIST gate for 1, and a strobe with a swap due opens the partition and
       solver gates, so a clock-stop assertion written from that sentence
       fails.
     - medium
     - Resolved in the specification (Clock gating): the downlink events
       that open each gate are listed with the edges they pass.
     - none yet (a clock-stop assertion in the top bench across a downlink
       slot with strobes and ring accesses)
   * - C4
     - The conditions table names signals in prose, and the same words mean
       different signals. "A BIST start" for the solver gate is the first
       cycle of ``bist_busy``, while "the BIST start pulse" for the memory
       and BIST gates is the register file's ``bist_start``, and "an open QR
       or solver gate" means ``en_qr`` or ``en_solver`` high, one edge ahead
       of the register file gate.
     - low
     - Resolved in the specification (Clock gating): each gate's conditions
       are the signals that its enable register or quiet-cycle counter
       samples, listed with their drivers and meanings, and a gate passes an
       edge when a condition held in a cycle ending at one of the idle-time
       edges before it, during a core reset and at the first edge after it,
       and while ``test_mode`` is high.
     - the tables compared by reading against the enable equations and
       quiet-cycle counters of the symbol timing and the top's wiring of
       their inputs; nothing simulated (the clock-stop assertion of C3 is
       still to be written)
   * - C5
     - Glue assertions 17 and 18 restate the enable equations of the timing
       block, so they catch a wrong equation but not a missing condition,
       and ``memory_request``, ``bist_start``, ``bus_req`` and ``bus_busy``
       are random there. No assertion checks that the codebook and weights
       collars, the BIST controller or the register file's event inputs get
       the edges that they need, and the ring unit test clocks the register
       file from a stub enable whose events are placed by the stub.
     - medium
     - Partly resolved in glue unit test A. Its testbench now also places
       the BIST and register file gates on the kit's cell model, and at every
       edge that a consumer needs it requires an edge on that consumer's
       gated clock. The needs come from models of the consumers rather than
       from the enable equations: the codebook and weights ports behind their
       arbiters, ring accesses from the synchronized request through
       ``bus_ack`` with command writes that raise ``bist_start`` one edge
       after ``bus_req``, and the solver's ``solve_done`` after its last
       weight word. Each assertion fails on a copy of the timing block with
       one condition removed: ``memory_request`` from the memory enable
       fails 20, ``bist_start`` or ``bist_busy`` from it fails 21,
       ``bus_req``, ``bist_start`` or ``bist_busy`` from the BIST enable
       fails 22, ``en_qr`` or ``en_solver`` from the register file enable
       fails 23, and ``bus_busy`` fails 24. Removing ``t1_valid`` or
       ``t1_strobe`` from the register file enable fails only assertion 18.
       Assertion 23 already requires the register file edge after every
       accept, drop and swap miss, but by reading the specification no
       sequence within it leaves that edge to either term. The QR gate is
       open while an offered vector arrives (Clock gating), so every accept
       and drop follows a cycle with ``en_qr`` high. A swap is due only from
       a solve request until its marker (Solver and weight load). Up to the
       last weight word the solver is busy or loading weights, and the
       marker decision sees the flags one cycle late, so every swap miss
       follows a cycle with ``en_solver`` high. Neither term is therefore
       checked by a need in this bench. Two probes outside the
       specification were run on copies of the testbench and not kept.
       Raising ``snap_en`` in the T1 cycle of beat 3 with no ring access
       fails assertion 23 on the copy without ``t1_valid``, and it fails
       assertion 11 on the unmodified timing block as well. A solver model
       that loses a request, so that a swap stays due with the solver idle,
       fails assertion 23 on the copy without ``t1_strobe`` at the strobes
       that follow. The first probe also shows a gap in the QR gate. A
       ``CONTROL`` write that sets ``SNAP_EN`` in that cycle is within the
       interface, and with the array idle its offer is decided with the QR
       gate closed, against the rule in Clock gating. In the top the write
       keeps the register file gate open through ``bus_busy``, and the
       effect on ``snap_ready`` has not been simulated with the real array.
       The specification did not say that a BIST run cancels a due swap, as
       the timing block does, and read literally the strobes after a run
       would then count misses with the solver idle, clocked only by
       ``t1_strobe``. Solver and weight load now states the cancel.
       Removing ``samp_valid`` or ``window_busy`` fails
       assertion 15, which checks the window accesses against
       ``en_memory`` rather than the gated clock. The real arbiters, ring
       bridge, register file and BIST controller are not in this bench, and
       the ring unit test still clocks the register file from its stub
       enable, so the same checks on the top bench remain open.
     - glue unit test A, assertions 20 to 24 (hit counts in its log), each
       seen to fail once with one enable condition removed from a copy of
       the timing block, and the two probes above on copies of its testbench
   * - C6
     - The broadcast gate passes the first weight word only if
       ``wl_pending`` was high in the cycle before it. That is a property of
       the solver, asserted only on the glue test's solver model, which this
       change altered to have it.
     - low
     - Resolved in the solver unit test. At every weight word (``wl_valid``
       not zero) the testbench requires ``wl_pending`` or a weight word in
       the cycle before, and the run fails if it checked no weight word. The
       check fails on a copy of the solver that raises ``wl_pending`` with
       its first word. The top bench has no such assertion yet.
     - solver unit test (weight word after a cycle without ``wl_pending``),
       under Icarus and Verilator
   * - C7
     - Found by the first probe of C5, not by reading the change. A
       ``CONTROL`` write that sets ``SNAP_EN`` in the T1 cycle of beat 3,
       with the array idle, makes the snapshot decide an offer while the QR
       gate is closed, because the gate opened only for offers raised from
       beat 1. The probe's copy of glue test A fails assertion 11 (accept or
       drop decided with the array clock stopped) and its offer counts on
       the unmodified timing block.
     - medium
     - Resolved in release 1.1 (specification, Release 1.1). The snapshot
       takes ``SNAP_EN`` once for each vector, in the cycle of its beat 0 at
       T1, for the offer and the QR clock request alike, and the interface
       gives the outcome of a write in each beat. On release 1.0 the offer
       is accepted and the weights and beams match the model, since the
       array had stopped while ready. The change was reviewed once more
       (findings E1 to E8 below).
     - bench run ``test=clear,then=snap_enable`` with the offer assertion in
       ``combiner`` (``eco/assertion.patch``): ``SNAP_EN`` rising and falling
       on each beat and the idle cycle, with the array busy and idle. It
       fails on release 1.0 at ``SNAP_EN`` rising on beat 3 with the array
       idle (``make eco-fault``) and passes on release 1.1 (run record
       Snapshot enable across the beats)

Findings on the release 1.1 change
----------------------------------

The change to the snapshot and the offer assertion were reviewed from the
specification, the interface and the patches alone, with probes on copies
of the RTL: a unit bench of the snapshot with the real timing block and a
stub array, and a top bench that drives the ring. The first draft of the
change followed ``SNAP_EN`` while no vector was in flight; the change as
released takes it in the cycle of beat 0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In the first draft, a vector cut short after three beats leaves
       ``in_vector`` set, so ``SNAP_EN`` stays frozen until the next beat 3.
       After a downlink symbol and a ``CONTROL`` write of 0, the next pilot
       vector is accepted with ``SNAP_EN`` at 0, and a vector that restarts
       with a new beat 0 takes the cut vector's value.
     - medium
     - Resolved. The change as released takes ``SNAP_EN`` whenever beat 0
       is at T1 (``t1_valid`` and ``t1_first``), a restart included. The
       probe gives the right counts on it.
     - the review's top-bench probe (its scenarios S3 and S4), not kept; no
       bench run drives a vector cut short at the snapshot
   * - E2
     - The assertion is not guarded from synthesis, and Icarus cannot run
       ``$past``.
     - medium
     - Resolved. The flow's synthesis drops assertions, and the patched
       synthesis has exactly one register more than release 1.0's
       (``flow/combiner_eco/netlist_diff.py``). The four-state check builds
       with ``-gno-assertions``, since assertions belong to the bench runs.
     - ``make eco-synth`` and the netlist difference of ``make
       combiner-eco``; ``make four-state-eco``
   * - E3
     - A strobe on a cycle with ``samp_valid`` high changes the slot type
       or clears the decimation count between beats 2 and 3, so the offer
       is decided with the QR gate closed. This was so in release 1.0 too.
     - low
     - Open. The input is outside the specification (Samples in). Taking
       the whole offer decision at beat 0 would close it, with one register
       as the released change has.
     - the review's probe (scenario S2), not kept
   * - E4
     - The words "``SNAP_EN`` gates each offer as it is decided" no longer
       hold, and the register samples at the end of the cycle of beat 0 at
       T1, one edge after the edge that registers beat 0.
     - low
     - Resolved. The interface (Register map) and the specification
       (Snapshot window, Release 1.1) give the cycle and the outcome of a
       write in each beat.
     - bench run ``test=clear,then=snap_enable``
   * - E5
     - The assertion checks the edge after the decision only. ``snap_ready``
       in the decision cycle comes from the array's edge before it, which
       release 1.0 also stops for a write landing on beat 2; no consequence
       was seen at the ports, and the array was not read.
     - low
     - Open. With the released change the gate passes both edges in every
       case of the probes; the assertion could also require ``en_qr`` two
       cycles before the decision.
     - the review's probes, which count both edges (release 1.0: 5 and 9
       decisions with the gate closed in its scenario S1; release 1.1: 0)
   * - E6
     - The new register adds a flop on ``clk`` that must sit on a scan
       chain.
     - low
     - Resolved. It is a scan flop ahead of ``u_snapshot.decim_count[1]``,
       whose chain holds 557 flops (specification, Test).
     - ``make scan-shift-eco`` on release 1.1's database
   * - E7
     - "A lowered ``SNAP_DECIM`` takes effect at once" does not say whether
       the vector that completes after the write is offered. This was so in
       release 1.0 too.
     - low
     - Resolved in the specification (Snapshot window) and the interface
       (``SNAP_DECIM``). The count is compared with the ``SNAP_DECIM``
       current when a vector completes at T1, so a raised or lowered value
       takes effect at the next vector to complete.
     - the review's unit probe (its scenario D), not kept
   * - E8
     - Two beats with ``samp_first``, idle cycles, then two beats without it
       are assembled into one vector and offered, and the QR gate stays
       open meanwhile in a guard or pilot symbol. This was so in release
       1.0 too.
     - low
     - Open. The specification describes cut vectors for the partitions
       only.
     - the review's probe, not kept

