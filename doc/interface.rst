Interface
=========

This document specifies what is seen at the ports of ``combiner`` and
``beam`` and through the register ring, fully enough to verify the block from
outside. The arithmetic behind the beam samples and the weights is in the
specification.

Top ports
---------

Every input is registered at its pin in the domain of its clock, and every
output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 13.02 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``samp_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample beat valid
   * - ``samp_first``
     - in
     - 1
     - ``clk``
     - west
     - beat 0 of a vector
   * - ``samp_data``
     - in
     - 48
     - ``clk``
     - west
     - beat k: ``{q[2k+1], i[2k+1], q[2k], i[2k]}``
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - south
     - symbol boundary, on the idle cycle before beat 0
   * - ``slot_type``
     - in
     - 2
     - ``clk``
     - south
     - 0 downlink, 1 guard, 2 uplink data, 3 uplink pilot; sampled with
       ``sym_strobe``
   * - ``beam_valid``
     - out
     - 1
     - ``clk``
     - east
     - one-cycle pulse per beam sample vector
   * - ``beam_data``
     - out
     - 128
     - ``clk``
     - east
     - beam b at bits ``32b+31:32b``, ``{Q[15:0], I[15:0]}``
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 50 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring beat valid
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - south
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - forwarded beat valid
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - south
     - forwarded beat
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan and collar test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 50
     - ``clk``, ``ring_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 50
     - ``clk``, ``ring_clk``
     - south
     - scan chain outputs

Sample timing
~~~~~~~~~~~~~

A vector is four beats on consecutive cycles followed by at least one idle
cycle, one vector every 5 cycles at full rate. ``sym_strobe`` may be high only
on an idle cycle. The vector whose beat 0 follows the strobe is the first
vector of the symbol, and it and every later vector use the weights swapped at
that strobe.

With ``samp_data`` beat 3 of a vector presented in cycle n, its beam sample
is on ``beam_data`` with ``beam_valid`` high in cycle n + 10. ``beam_data``
holds its value between pulses. All four beams change in the same cycle.

Partition ports
---------------

All partition ports are on the north edge. Every input is registered at the
pin (P1) and every output comes from a register (P6).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``samp_valid``, ``samp_first``, ``samp_data``
     - in
     - 1, 1, 48
     - sample beats as at the top
   * - ``samp_swap``
     - in
     - 1
     - swap marker, on the idle cycle before beat 0
   * - ``wload_valid``
     - in
     - 1
     - weight-load write strobe for this partition
   * - ``wload_addr``
     - in
     - 4
     - 0 to 7 antenna weight, 8 output shift
   * - ``wload_data``
     - in
     - 32
     - ``{w_q, w_i}`` Q1.15, or the shift in bits 4:0
   * - ``beam_valid``
     - out
     - 1
     - beam sample valid, one cycle
   * - ``beam_data``
     - out
     - 32
     - ``{y_q, y_i}``
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - six scan chains

A vector whose beat 3 is registered in P1 at edge E gives ``beam_valid`` right
after edge E + 5.

Register ring
-------------

The ring is a 16-bit daisy chain on ``ring_clk``. A frame is four beats with
``ring_in_valid`` high, and frames are separated by at least one idle beat.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:12
     - node, 1 for this block
   * - 0
     - 11:10
     - operation: 0 none, 1 write, 2 read request, 3 read fetch
   * - 0
     - 9:8
     - status: sent as 0; 1 done, 2 busy, 3 error
   * - 0
     - 7:0
     - tag, returned unchanged
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - data bits 31:16
   * - 3
     - 15:0
     - data bits 15:0

The node forwards every beat with a latency of two ring cycles: a beat on
``ring_in_data`` in cycle n leaves on ``ring_out_data`` in cycle n + 2. A frame
for another node leaves unchanged. A frame for this node leaves with its
status set and, for a fetch, with the read data in beats 2 and 3.

The core registers are reached through a request and acknowledge bridge, so
an access takes longer than a frame. Writes are posted and reads are split:

* A write is accepted with status 1 when the bridge is idle and executed after
  the frame leaves. With the bridge busy it returns status 2 and is not
  executed.
* A read request is accepted with status 1 when the bridge is idle and starts
  the read. With the bridge busy it returns status 2.
* A fetch returns status 1 and the data of the last accepted read once that
  read has completed, status 2 while it is still in progress, and status 3 if
  it ended in error or no read was accepted since the ring reset. The node
  answers a fetch itself, during a core reset too.

A host polls with fetch frames until a read completes. Registers in the ring
domain (addresses ``0xFF00`` and above) complete at once.

Further rules of the node:

* The node takes the status of beat 0 from the address on the pins in the
  next cycle, so it knows whether the access is for a ring-domain register.
  Ring-domain registers always answer status 1, even while the bridge is busy
  or the core is in reset, so ``RING_STATUS`` can be read during a core reset.
* A frame for this node with operation 0 gets status 1 and does nothing.
* A fetch ignores its address. Beats 2 and 3 carry read data only with status
  1; with status 2 or 3 they pass unchanged.
* A core access starts only after beat 3, so a frame cut short by a ring reset
  is never executed, even though its beat 0 already left with status 1.
* A refused access changes nothing: after a read request refused with status
  2 or 3, a fetch still returns the earlier read. A read accepted while an
  earlier core read is still in flight becomes the last accepted read, and the
  earlier result is discarded.
* A write refused with status 3 does not set ``WRITE_ERROR``. An accepted
  write that fails (read-only or unmapped address, a memory during BIST, or
  cut short by a core reset) does.

After a ring reset the node forwards beats but decodes nothing until a beat
that follows an idle beat. An idle beat in the last cycle of the reset counts,
so with the two-stage reset synchronizer a frame can start two ring cycles
after ``ring_rst_n`` rises.

Core reset
~~~~~~~~~~

The ring side takes the core reset through one two-flop synchronizer on
``ring_clk``, so it sees an assertion one or two ring cycles late, however
short the pulse. The status of beat 0, the ``RING_STATUS`` bits and the
bridge all follow this sampled copy:

* A read or write of a core register whose beat 0 meets the sampled copy
  asserted returns status 3 and is not executed.
* An accepted core access is cut when the sampled copy is asserted after its
  status has left with beat 0 and before the bridge starts it. A cut write
  is dropped and sets ``WRITE_ERROR``, and the fetch after a cut read returns
  status 3.
* An access that the bridge has started ends in error when the reset is seen
  before the core's acknowledge. A write that ends so sets ``WRITE_ERROR``,
  even if the core had executed it.
* After ``rst_n`` rises, the core reset synchronizer releases on the second
  ring edge and the sampled copy two edges later, so the bridge accepts core
  accesses again within four ring cycles.

Register map
------------

Addresses are 16-bit word addresses of 32-bit registers. The mapped addresses
are ``0x0000`` to ``0x0006``, ``0x0008`` to ``0x000B``, ``0x0010`` to
``0x001A``, ``0x0100`` to ``0x02FF`` and ``0xFF00``. Bits not listed read 0
and ignore writes. A write to a read-only or unmapped address has no effect
and sets ``RING_STATUS.WRITE_ERROR``, and a read of an unmapped address ends
in error. No read has a side effect in the core. ``RING_STATUS`` is reset by
the ring reset, and every other register by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 7 14 44

   * - address
     - name
     - access
     - bits
     - reset
     - meaning and side effects
   * - ``0x0000``
     - ``CAPABILITY``
     - RO
     - 32
     - ``0x0001_0842``
     - None. Bits 3:0 follow ``ROT_CELLS`` (2 in this build).
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 2
     - 0
     - ``SNAP_EN`` is taken with beat 0 of each vector (below).
       ``SOLVE_EN`` is sampled at each strobe of an uplink symbol.
   * - ``0x0002``
     - ``COMMAND``
     - WO
     - 5
     - reads 0
     - each bit written as 1 acts once (below)
   * - ``0x0003``
     - ``SNAP_DECIM``
     - RW
     - 8
     - 0
     - The first vector of each guard or pilot symbol is offered, then every
       (``SNAP_DECIM`` + 1)-th. A new value, raised or lowered, takes effect
       at the next vector to complete (specification, Snapshot window).
   * - ``0x0004``
     - ``DIAG_LOAD``
     - RW
     - 17
     - 256
     - ``L`` in element units, taken whole when an initialization of the
       factor starts. A value of 0 is taken as 1.
   * - ``0x0005``
     - ``REBUILD_PERIOD``
     - RW
     - 16
     - 4096
     - Accepted snapshots between rebuilds, 0 for none. A value written at
       or below the count since the last initialization requests a rebuild at
       the next accepted snapshot.
   * - ``0x0006``
     - ``OUT_SHIFT``
     - RW
     - 5
     - 15
     - nominal partition output shift, taken at the start of each solve
   * - ``0x0008`` to ``0x000B``
     - ``BEAM_DIR0`` to ``BEAM_DIR3``
     - RW
     - 5
     - 0
     - codebook direction of beam b, taken at the start of each solve
   * - ``0x0010``
     - ``STATUS``
     - RO
     - 10
     - 0
     - bits 1 and 2 are sticky and cleared by ``CLEAR_FLAGS``
   * - ``0x0011``
     - ``BIST_RESULT``
     - RO
     - 17
     - 0
     - cleared when a BIST run starts
   * - ``0x0012``
     - ``ACCEPT_COUNT``
     - RO
     - 32
     - 0
     - snapshots accepted from the samples (replays not counted)
   * - ``0x0013``
     - ``DROP_COUNT``
     - RO
     - 32
     - 0
     - snapshots offered and dropped
   * - ``0x0014``
     - ``SWAP_MISS_COUNT``
     - RO
     - 32
     - 0
     - strobes at which a due swap found a shadow bank incomplete
   * - ``0x0015``
     - ``CLAMP_COUNT``
     - RO
     - 32
     - 0
     - clamped downdates
   * - ``0x0016``
     - ``SOLVE_COUNT``
     - RO
     - 32
     - 0
     - completed solves
   * - ``0x0017``
     - ``SOLVE_SEQ``
     - RO
     - 16
     - 0
     - m of the last completed solve
   * - ``0x0018``
     - ``WINDOW``
     - RO
     - 24
     - 0
     - 8:0 ``WRITTEN`` (0 to 256), 23:16 slot pointer
   * - ``0x0019``
     - ``BEAM_SHIFT``
     - RO
     - 29
     - 0
     - shift sent in the last solve, beam b at bits 8b+4:8b
   * - ``0x001A``
     - ``BIST_CYCLES``
     - RO
     - 16
     - 0
     - core cycles of the last BIST run, counting during a run (8,195 for
       a full run)
   * - ``0x0100`` to ``0x01FF``
     - ``CODEBOOK``
     - RW
     - 32
     - none
     - Address ``{direction[4:0], antenna[2:0]}``, word ``{a_q, a_i}``
       Q1.15. A read returns the SRAM word. A write fills the staging buffer,
       and a write to antenna 7 commits the buffer (below).
   * - ``0x0200`` to ``0x02FF``
     - ``WEIGHTS``
     - RO
     - 32
     - none
     - Address ``{solve[2:0], beam[1:0], antenna[2:0]}``, word ``{w_q, w_i}``
       as sent to the partition.
   * - ``0xFF00``
     - ``RING_STATUS``
     - RW1C
     - 3
     - 0
     - Bits 0 and 1 are cleared by writing 1. A read becomes the last
       accepted read of the ring node (see Register ring).

The five counters are 32 bits wide, saturate at their maximum and are
cleared only by a core reset.

.. list-table:: ``CAPABILITY``
   :header-rows: 1

   * - bits
     - field
     - value
   * - 3:0
     - ``ROT_CELLS``
     - rotation cells of the QR array (2 in this build)
   * - 7:4
     - partitions
     - 4
   * - 11:8
     - antennas
     - 8
   * - 15:12
     - none
     - 0
   * - 31:16
     - version
     - 1

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - bit
     - field
     - meaning
   * - 0
     - ``SNAP_EN``
     - snapshot acceptance enabled
   * - 1
     - ``SOLVE_EN``
     - a solve is requested at each strobe of an uplink symbol

``SNAP_EN`` is taken once for each vector, at the end of the cycle in which
the vector's beat 0 is at T1, and that value decides whether the vector can
be offered to the QR array. A ``CONTROL`` write reaches the register a bridge
delay after its frame (Register ring), so its effect depends on the T1 cycle
in which the new value is first seen. This holds for a write that sets the
bit and for one that clears it.

.. list-table:: ``SNAP_EN`` write against the vector in flight
   :header-rows: 1

   * - new value first seen at T1 in the cycle of
     - vector in flight
     - later vectors
   * - the idle cycle, or beat 0
     - new value
     - new value
   * - beat 1, 2 or 3
     - old value
     - new value

In release 1.0 the offer took ``SNAP_EN`` at beat 3, so the vector in flight
followed a value first seen at beat 1, 2 or 3. A value first seen at beat 3
with the array idle decided the offer while the QR array's clock was stopped.

.. list-table:: ``COMMAND``
   :header-rows: 1

   * - bit
     - field
     - action of a 1
   * - 0
     - ``WINDOW_CLEAR``
     - Stops acceptance, drains the array, then reinitializes the factor and
       clears the slot pointer, the fill flag and ``WRITTEN``. Ignored during
       BIST.
   * - 1
     - ``BIST_START``
     - Marks the codebook invalid and starts a BIST run. Ignored during
       BIST.
   * - 2
     - ``REBUILD``
     - Requests a rebuild at the next strobe of an uplink data symbol.
       Ignored during BIST, a clear or a rebuild.
   * - 3
     - ``CODEBOOK_VALID``
     - Marks the codebook valid. Ignored during BIST and when bit 1 is set in
       the same write.
   * - 4
     - ``CLEAR_FLAGS``
     - Clears ``STATUS`` bits 1 and 2, also during BIST.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - codebook valid (set by ``CODEBOOK_VALID``, cleared by a core reset and
       by ``BIST_START``)
   * - 1
     - clamp, sticky
   * - 2
     - shift limit, sticky
   * - 3
     - BIST busy
   * - 4
     - BIST done (the last run has ended; cleared when a run starts)
   * - 5
     - window full (``WRITTEN`` is 256)
   * - 6
     - rebuild busy
   * - 7
     - solve busy
   * - 8
     - clear busy (a clear or rebuild is draining the array or
       reinitializing the factor)
   * - 9
     - rebuild pending

.. list-table:: ``BIST_RESULT``, one pass/fail pair per macro
   :header-rows: 1

   * - macro
     - port 0 fail
     - port 1 fail
   * - ``u_window0``
     - 0
     - 8
   * - ``u_window1``
     - 1
     - 9
   * - ``u_window2``
     - 2
     - 10
   * - ``u_codebook``
     - 3
     - 11
   * - ``u_weights``
     - 4
     - 12
   * - done
     - 16
     -

A fail bit is set at the first mismatch on its port and stays set to the end
of the run, so the fail bits are final only when bit 16 is set. A macro has
passed when both its bits are 0 in a result with bit 16 set. A result of 0
means that no run has ended since the core reset.

.. list-table:: ``RING_STATUS``
   :header-rows: 1

   * - bit
     - field
     - meaning
   * - 0
     - ``CORE_RESET``
     - Sticky. Set in every ring cycle in which the sampled copy of the core
       reset (Core reset) is asserted, cleared by writing 1.
   * - 1
     - ``WRITE_ERROR``
     - Sticky. Set when an accepted write fails or a write reaches an
       unmapped ring-domain address, cleared by writing 1.
   * - 2
     - core in reset
     - The sampled copy of the core reset, read only.

The ring-domain page is ``0xFF00`` to ``0xFFFF``. Every access to it answers
status 1, but only ``0xFF00`` is mapped. A write elsewhere in the page sets
``WRITE_ERROR``, and a read elsewhere makes the next fetch return status 3.
A read of ``RING_STATUS`` takes its value at the last beat of the read request
frame, and the fetch returns that value.

Reads of ``CODEBOOK`` return the SRAM contents. A write fills the staging
buffer word of its antenna, and the write to antenna 7 commits the buffer to
the direction of that write in eight consecutive core cycles. The buffer has
no reset, so software writes antennas 0 to 6 of a direction before antenna 7.
The write to antenna 7 completes only after the commit, so the bridge stays
busy through it. During a BIST run every access to ``CODEBOOK`` or ``WEIGHTS``
ends in error, and a codebook write leaves the buffer unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - solver and ring request the codebook or weights SRAM in one cycle,
       neither holding the grant
     - The solver goes first. The ring's request is held and served when the
       solver's request falls after its burst.
   * - one side requests the codebook or weights SRAM while the other holds
       the grant
     - The grant is kept while its request stays high, so a ring commit
       finishes its eight writes before a solver burst starts, and the
       reverse.
   * - ring write to a direction that the solver is reading
     - The eight-word commit and the solver's eight reads are each one
       burst, so the solver reads the whole old or the whole new vector.
   * - ring read of a weights word that a solve is writing
     - Order free: the old or the new word.
   * - window read and write of one slot
     - The oldest vector is read before the new one is written.
   * - BIST and any function on a macro
     - BIST wins. Ring accesses to ``CODEBOOK`` and ``WEIGHTS`` end in error,
       acceptance stops and a solve is aborted.
   * - swap copy and a shadow write in one cycle
     - The copy takes the shadow contents before the write.
   * - symbol strobe during a solve
     - The new solve is held, one deep, and starts when the running one ends.
   * - ``WINDOW_CLEAR``, ``REBUILD`` or ``BIST_START`` during BIST
     - Ignored.
   * - ``REBUILD`` or a due rebuild during a clear
     - Ignored. A clear or BIST cancels a pending rebuild.
   * - ``WINDOW_CLEAR`` and ``REBUILD`` in one write
     - The clear runs and the rebuild request is dropped.
   * - ``WINDOW_CLEAR`` and ``BIST_START`` in one write
     - Both start. The clear drains the array while the BIST run goes on, and
       the end of the run clears the window again.
   * - ``REBUILD`` and ``BIST_START`` in one write
     - The BIST run starts and cancels the rebuild request.
   * - ``CODEBOOK_VALID`` and ``BIST_START`` in one write
     - The BIST run starts and the codebook stays invalid.
   * - ``CLEAR_FLAGS`` and a new clamp or shift limit in one cycle
     - The flag stays set.
   * - ``DIAG_LOAD`` write and the start of an initialization
     - Order free: the factor takes the whole old or the whole new value.
   * - ``BEAM_DIR`` or ``OUT_SHIFT`` written during a solve
     - The running solve keeps the values that it took at its start, and a
       held solve takes the values current when it starts.
   * - ring access to a core register during a core reset
     - Status 3, and the sticky ``CORE_RESET`` is set.
   * - writing 1 to ``CORE_RESET`` while the core is in reset
     - The bit stays set.
   * - a failed write and a write of 1 to ``WRITE_ERROR`` in one ring cycle
     - The bit stays set.
   * - read of a ring-domain register while a core read is in flight
     - The ring-domain read becomes the last accepted read, and the core
       read's result is discarded when it completes.
   * - ring reset with a bridge request pending
     - The core completes the access and its result is discarded. The ring
       side issues no new request until the core has dropped its
       acknowledge.
