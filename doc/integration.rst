Integration
===========

The combiner is delivered as one hard block, ``combiner``, of 3,500 x 1,750 um
in sky130hd. It contains four hardened instances of the ``beam`` partition
(``u_beam0`` to ``u_beam3``, 500 x 617.44 um each), five SRAM macros with their
collars, and the top's own logic in the spine between the partition row and
the SRAM row. The block has one core clock (``clk``, 76.8 MHz) and one ring
clock (``ring_clk``, 20 MHz), a register ring for control and status, memory
BIST reached through the ring, and full scan on 50 chains.

Layout and timing figures come from run V, the build of release 1.0: one
``make signoff`` on a clean checkout of commit c3a9867, from the RTL of
commit 9207d7f to GDS at both levels, with the sign-off in release mode of
the partition at commit 6e58090 and of the top at commit 291e385, whose
changes to c3a9867 touch no file that the flow reads. Both levels give SIGNOFF PASS, and the
project's own checks pass on the same build. The pins, macros, clock gates
and roots, boundary slacks, SRAM paths and scan chains below are all taken
from run V, and each generated table is named with the command that wrote
it. Commit 9207d7f added five clock gates at the top (section Clocks).

Release 1.2 is release 1.0's layout with one functional ECO in the
snapshot, the ring bridge, the QR array's copy control and the timing block
(specification, Release 1.2): four registers, their logic, repeaters,
the buffers and delay cells of its timing repair and antenna diodes, with
no pin, macro or released cell moved. The pins, macros and
clock roots below hold for it unchanged; two top ``clk`` scan chains hold
556 and 557 flops instead of 555 and 556, and the ``ring_clk`` chain 140
instead of 138.

``make handoff`` writes the views of each level under ``build/handoff``, those
of release 1.2 in ``build/handoff/combiner_eco``: GDS, LEF, Liberty at ss, tt
and ff, the netlist with its antenna diodes, SPEF for each corner and one SDC
for each mode. Each SDC stands alone. Its port delays name the register clock
pin nearest the mean arrival of the routed tree as their reference pin, and
it sources no script. The target times the views in a plain ``sta`` session
that reads only them and the kit's Liberty, and fails unless that session
gives no warning and the sign-off's worst setup and hold in every mode and
corner within 5 ps.

Ports, ring protocol and registers are specified in the interface document.

Outline and pins
----------------

The block routes on met1 to met5 and each partition on met1 to met4. The core
area is 20.24 to 3,479.90 um in x and 21.76 to 1,729.92 um in y. Every signal
pin of the top is on the west, east or south edge, and the supply pins are the
met5 straps at the west and east edges (section Power grid).

The pin and macro tables are written by ``scripts/integration_tables.tcl``
from run V's final database. No stage after the floorplan moves a pin or
a macro.

.. list-table:: Top pins in run V (coordinates in um)
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position along the edge
   * - ``samp_valid``, ``samp_first``, ``samp_data[47:0]``
     - west
     - met3
     - y = 659.26 to 1,248.14, in that order, bits ascending
   * - ``beam_valid``, ``beam_data[127:0]``
     - east
     - met3
     - y = 483.14 to 1,267.18, in that order, bits ascending
   * - ``clk``, ``rst_n``
     - south
     - met2
     - x = 1,080.31 and 1,090.43
   * - ``sym_strobe``, ``slot_type[1:0]``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - south
     - met2
     - x = 2,140.15 to 2,975.05, in that order, bits ascending
   * - ``test_mode``, ``scan_en``, ``scan_in[49:0]``, ``scan_out[49:0]``
     - south
     - met2
     - x = 2,985.17 to 3,475.07, in that order, bits ascending

The ``clk`` and ``rst_n`` pins stand in the channel between ``u_beam1`` and
``u_beam2``, and the scan pins under the weights SRAM.

Pins on met2 are 0.28 x 1.0 um and pins on met3 are 1.0 x 0.3 um, each on a
routing track of its layer.

.. list-table:: Macros in run V (lower-left and upper-right corners in um)
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left
     - upper right
   * - ``u_beam0``
     - ``beam``
     - R0
     - 40.48, 21.76
     - 540.48, 639.20
   * - ``u_beam1``
     - ``beam``
     - R0
     - 570.40, 21.76
     - 1,070.40, 639.20
   * - ``u_beam2``
     - ``beam``
     - R0
     - 1,100.32, 21.76
     - 1,600.32, 639.20
   * - ``u_beam3``
     - ``beam``
     - R0
     - 1,630.24, 21.76
     - 2,130.24, 639.20
   * - ``u_window0.memory.u_sram.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 70.91, 1,268.35
     - 754.01, 1,684.89
   * - ``u_window1.memory.u_sram.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 813.35, 1,268.35
     - 1,496.45, 1,684.89
   * - ``u_window2.memory.u_sram.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 1,556.71, 1,268.35
     - 2,239.81, 1,684.89
   * - ``u_weights.memory.u_sram.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - 2,980.83, 66.11
     - 3,460.61, 463.61
   * - ``u_codebook.memory.u_sram.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R0
     - 2,300.03, 1,287.39
     - 2,779.81, 1,684.89

Every macro is fixed (FIRM) in the database. Soft placement blockages cover
the three 30 um channels between the partitions and the channels between the
north-row SRAMs. They keep standard cells out and leave room for repair
buffers. Every SRAM and partition has a 2 um halo in which the power grid
places no straps. Between each SRAM's port-1 edge and the core edge a strip of
at least 40 um holds the port-1 collar registers (45.03 um above the north row
and 44.35 um below the weights SRAM). The partition's abstract obstructs li1
to met4 over the whole partition, so only the top's met5 crosses it.

The block uses every routing layer up to met5, the top metal of sky130, so
the chip cannot route over it.

Partition pins
~~~~~~~~~~~~~~

All partition pins are on met2 on the north edge (y = 616.94 um in the
partition, 0.28 x 1.0 um), facing the broadcast registers in the spine. The
x positions below are partition coordinates of the signed-off partition.

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
   * - ``samp_valid``, ``samp_first``, ``samp_swap``
     - 9.89, 13.57, 17.25
   * - ``samp_data[47:0]``
     - 20.47 to 200.79
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 204.01, 207.69, 211.37, 214.59
   * - ``wload_valid``, ``wload_addr[3:0]``, ``wload_data[31:0]``
     - 225.17 to 359.49
   * - ``beam_valid``, ``beam_data[31:0]``
     - 363.17 to 490.13
   * - ``scan_in[k]``, ``scan_out[k]``
     - pairs at 49.0 and 52.2, 133.6 and 136.8, 218.3 and 221.9, 296.0 and
       299.2, 373.8 and 377.0, 451.0 and 454.7 (k = 0 to 5)

The partition's supply pins are its met4 straps, 18 for ``VDD`` and 18 for
``VSS``.

Partition port budgets
----------------------

One set of budgets serves all four placements. Every partition port has half
the period on each side of the pin, counted from the mean clock arrival at the
partition's own registers. The partition was signed off against these
budgets with a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each
output.

.. list-table::
   :header-rows: 1

   * - ports
     - func and bist
     - shift (40 ns)
   * - inputs ``samp_valid``, ``samp_first``, ``samp_swap``, ``samp_data``,
       ``wload_valid``, ``wload_addr``, ``wload_data``
     - input delay 6.51 ns max (0.5 T), 0 min
     - 20 ns max (0.5 T), 0 min
   * - outputs ``beam_valid``, ``beam_data``
     - output delay 6.51 ns max, 0 min
     - 20 ns max, 0 min
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - 6.51 ns max, 0 min
     - 20 ns max, 0 min
   * - ``rst_n`` to the partition's reset pins
     - 6.51 ns max delay, no hold check
     - 20 ns max delay, no hold check

The partition has no reset synchronizer and no clock gate of its own. Its
``rst_n`` must come from a synchronizer on the same clock, and its ``clk``
from the top's gate (section Clocks). At its sign-off (commit 1ba690e) the
partition met these budgets with +0.948 ns setup at ss and +0.083 ns hold at
ff, and its registers on port paths lay within 0.095 ns of their mean clock
arrival at ss.

The tables below give, for each placement in run V, the worst slack of the
whole path through the partition's pins, from the top's launching register or
port to the partition's capturing register or the reverse. They are written by
``make flat-boundary`` (``scripts/boundary_slack.tcl``), which times the routed
netlists and extracted parasitics of both levels that ``make flat-timing``
uses, with the same constraints, and splits the boundary paths by instance and
port group. The worst entry of each mode and corner must equal the flat-timing
summary's worst boundary path over all four instances, or the command fails.
In run V these are +2.316 ns setup at ss and +0.261 ns hold at ff. Setup is
worst at ss and hold at ff in every entry. The bist mode gives the func
figures to the picosecond.

.. list-table:: Boundary slack in func, setup at ss / hold at ff (ns), run V
   :header-rows: 1

   * - ports
     - ``u_beam0``
     - ``u_beam1``
     - ``u_beam2``
     - ``u_beam3``
   * - samples and swap marker
     - 8.523 / 0.339
     - 8.916 / 0.362
     - 8.418 / 0.507
     - 8.115 / 0.403
   * - weight load
     - 4.703 / 0.400
     - 7.619 / 0.261
     - 8.254 / 0.406
     - 7.862 / 0.298
   * - ``rst_n`` (recovery / removal)
     - 4.069 / 1.431
     - 4.666 / 1.259
     - 5.478 / 1.005
     - 5.637 / 0.886
   * - beam outputs
     - 4.040 / 1.357
     - 6.731 / 1.036
     - 5.630 / 0.947
     - 6.479 / 0.948
   * - ``scan_in``
     - 2.423 / 1.329
     - 2.988 / 1.310
     - 4.158 / 0.928
     - 4.634 / 0.727
   * - ``scan_out``
     - 2.316 / 1.813
     - 2.657 / 1.441
     - 3.538 / 1.451
     - 4.285 / 1.185

.. list-table:: Boundary slack in shift, setup at ss / hold at ff (ns), run V
   :header-rows: 1

   * - ports
     - ``u_beam0``
     - ``u_beam1``
     - ``u_beam2``
     - ``u_beam3``
   * - samples and swap marker
     - 35.503 / 0.339
     - 35.896 / 0.362
     - 35.398 / 0.507
     - 35.095 / 0.403
   * - weight load
     - 31.683 / 0.400
     - 34.599 / 0.261
     - 35.234 / 0.406
     - 34.842 / 0.298
   * - ``rst_n``
     - 32.065 / not checked
     - 32.621 / not checked
     - 33.468 / not checked
     - 33.451 / not checked
   * - beam outputs
     - 31.020 / 1.357
     - 33.711 / 1.036
     - 32.610 / 0.947
     - 33.459 / 0.948
   * - ``scan_in``
     - 22.663 / 1.329
     - 23.228 / 1.310
     - 24.398 / 0.928
     - 24.874 / 0.727
   * - ``scan_out``
     - 22.556 / 1.813
     - 22.897 / 1.441
     - 23.778 / 1.451
     - 24.525 / 1.185

Every boundary path of every placement has positive slack in every mode at
ss and ff. The lowest setup margins are at ``u_beam0``, the placement farthest
from the solver and from the east edge, on its scan ports (+2.316 ns to
``scan_out[2]``, +2.423 ns from ``scan_in``), its beam outputs (+4.040 ns),
its reset (+4.069 ns) and its weight-load inputs (+4.703 ns) at ss. The lowest
hold margin is +0.261 ns on the weight-load inputs of ``u_beam1`` at ff. In shift, ``test_mode`` connects
``rst_n`` straight to the pin, and the hold check from an asynchronous pin is
not made.

Run V has no failing setup endpoint at ss. The worst setup to an output port
is +2.316 ns (``scan_out[2]``, from ``u_beam0/load_valid_p1``) in func at ss,
and the worst hold to an output port +0.226 ns (``beam_data[46]``) at ff.
Both figures come from ``make flat-boundary``.

Top port budgets
~~~~~~~~~~~~~~~~

The top's own budgets are those of the specification, section Budgets. For
the chip they count from the mean clock arrival at the block's registers,
which in run V's sign-off is 5.462 ns after the ``clk`` pin and 1.864 ns after
the ``ring_clk`` pin at ss. The scan ports take a quarter of the core period
(3.26 ns) in func and bist and 10 ns in shift, which leaves the rest of each
partition chain's half-period budget to the wire across the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and bist
     - shift
     - registers
   * - ``clk``
     - 13.02 ns
     - 40 ns
     - partitions, sample capture and broadcast, snapshot window, QR array,
       solver, SRAMs and collars, BIST, register file, core side of the ring
       bridge
   * - ``ring_clk``
     - 50 ns, asynchronous to ``clk``
     - 40 ns
     - ring node and ring side of the bridge

Both clocks carry a setup uncertainty of 0.39 ns and a hold uncertainty of
0.05 ns in every mode. The only crossing between them is the ring bridge, a
request and acknowledge handshake through two-stage synchronizers. Its paths
carry a maximum delay of one core period (13.02 ns, or 40 ns in shift) and no
hold check.

The roots of the two trees are written by ``scripts/integration_tables.tcl``
from run V's final database:

.. list-table:: Clock roots in run V (cell centers in um)
   :header-rows: 1

   * - instance
     - master
     - at
     - port
     - port at
     - from the port
   * - ``clkbuf_0_clk``
     - ``sky130_fd_sc_hd__clkbuf_16``
     - 1,830, 809
     - ``clk``
     - 1,080.31, 0.50
     - 750 east, 809 north
   * - ``clkbuf_0_ring_clk``
     - ``sky130_fd_sc_hd__clkbuf_16``
     - 2,607, 594
     - ``ring_clk``
     - 2,205.93, 0.50
     - 401 east, 594 north

The ``clk`` root stands in the spine, 750 um east of the ``clk`` pin, and the
``ring_clk`` root 401 um east of the ``ring_clk`` pin. The mean clock arrival
at the registers of both levels is 5.547 ns at ss and 2.019 ns at ff on
``clk`` (flat timing of run V), and at the top's registers 1.864 ns at ss on
``ring_clk`` (run V's sign-off). Inside each partition its own tree adds
1.816 ns at ss (partition sign-off at commit 1ba690e). The chip's clock tree
must balance against these insertion delays.

From run U on, the ``clk`` pin's only load is a ``clkbuf_16``
(``final_eco_clk_buffer``) beside the pin, near (1,080, 23) um, which drives the
root buffer and the first delay buffer of the register tree; before, the
pin's driver drove 1,554 um of wire to them (1.341 ns of slew at ss with the
SDC's buf_4 as the driving cell, run S).

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper on
``sky130_fd_sc_hd__sdlclkp_4``, with its enable from a register in
``u_timing`` that resets to 1, so every gate is open during a core reset. The
gate's test enable is ``test_mode``, so every register is clocked in scan.

The RTL from commit 9207d7f has eleven gates, as the specification, section
Clock gating, gives them:

.. list-table::
   :header-rows: 1

   * - gate
     - gated registers
     - enable register
     - before commit 9207d7f
   * - ``u_gate_beam0`` to ``u_gate_beam3``
     - partitions ``u_beam0`` to ``u_beam3``
     - ``en_beam[0]`` to ``en_beam[3]``
     - yes
   * - ``u_gate_qr``
     - QR array
     - ``en_qr``
     - yes
   * - ``u_gate_solver``
     - solver
     - ``en_solver``
     - yes
   * - ``u_gate_broadcast``
     - T2 and T3 of the sample broadcast
     - ``en_broadcast``
     - no
   * - ``u_gate_out``
     - T4 at the east edge (``u_beam_out``)
     - ``en_out``
     - no
   * - ``u_gate_memory``
     - the five collars with their macros, and the snapshot's assembly and
       oldest-vector registers
     - ``en_memory``
     - no
   * - ``u_gate_bist``
     - BIST controller
     - ``en_bist``
     - no
   * - ``u_gate_registers``
     - register file
     - ``en_registers``
     - no

The conditions that open each gate and its idle time are given in the
specification. The gates move no event by a cycle, so latency, intervals and
the BIST cycle count are those of a free clock. In a downlink slot with the
ring running every gate is closed, except the register file's gate during a
core register access.

The specification places the gates beside the ``clk`` root above the channel
between ``u_beam1`` and ``u_beam2``, with each enable register beside its
gate. No flow script places them. The table gives where they stand in run V
(``scripts/integration_tables.tcl`` on run V's final database).

.. list-table:: Clock gates and enable registers in run V (cell centers in um)
   :header-rows: 1

   * - gate
     - gate at
     - enable register at
     - enable register
     - gate to register
     - gate to clock root
   * - ``u_gate_beam0``
     - 264, 649
     - 267, 654
     - ``u_timing.en_beam[0]$_DFF_PN1_``
     - 6
     - 1,574
   * - ``u_gate_beam1``
     - 586, 651
     - 578, 665
     - ``u_timing.en_beam[1]$_DFF_PN1_``
     - 16
     - 1,255
   * - ``u_gate_beam2``
     - 1,139, 690
     - 1,132, 687
     - ``u_timing.en_beam[2]$_DFF_PN1_``
     - 8
     - 701
   * - ``u_gate_beam3``
     - 1,738, 651
     - 1,659, 657
     - ``u_timing.en_beam[3]$_DFF_PN1_``
     - 79
     - 183
   * - ``u_gate_bist``
     - 1,971, 1,253
     - 2,646, 1,166
     - ``u_timing.en_bist$_DFF_PN1_``
     - 681
     - 465
   * - ``u_gate_broadcast``
     - 1,577, 798
     - 2,594, 923
     - ``u_timing.en_broadcast$_DFF_PN1_``
     - 1,025
     - 254
   * - ``u_gate_memory``
     - 1,755, 891
     - 2,649, 981
     - ``u_timing.en_memory$_DFF_PN1_``
     - 899
     - 111
   * - ``u_gate_out``
     - 3,452, 888
     - 2,497, 668
     - ``u_timing.en_out$_DFF_PN1_``
     - 980
     - 1,623
   * - ``u_gate_qr``
     - 1,670, 643
     - 2,588, 970
     - ``u_timing.en_qr$_DFF_PN1_``
     - 974
     - 231
   * - ``u_gate_registers``
     - 2,635, 1,125
     - 2,586, 975
     - ``u_timing.en_registers$_DFF_PN1_``
     - 157
     - 864
   * - ``u_gate_solver``
     - 2,997, 787
     - 2,635, 978
     - ``u_timing.en_solver$_DFF_PN1_``
     - 409
     - 1,167

The partition gates stand above their partitions' clock pins, each within
80 um of its enable register. Six of the other gates stand over 300 um from
their enable registers, and ``u_gate_out`` sits at the east edge beside its
registers, 1,623 um from the clock root. In run V the gates' enable checks
have +5.554 ns (``u_gate_qr``) to +9.136 ns of setup slack at ss in func
(``make flat-boundary``).

Synchronizers and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - kind
     - clock
     - carries
   * - ``u_core_reset``
     - ``reset_sync``
     - ``clk``
     - ``rst_n`` to the core registers and to every partition's ``rst_n``
   * - ``u_ring_reset``
     - ``reset_sync``
     - ``ring_clk``
     - ``ring_rst_n`` to the ring node and the ring side of the bridge
   * - ``u_ring_bridge.u_core_reset_sync``
     - ``reset_sync``
     - ``ring_clk``
     - ``rst_n`` into the ring domain
   * - ``u_ring_bridge.u_core_reset_seen``
     - ``sync_bit``
     - ``ring_clk``
     - the ring side's sampled copy of the core reset (``RING_STATUS`` bits 0
       and 2, status 3, the bridge)
   * - ``u_ring_bridge.u_request_sync``
     - ``sync_bit``
     - ``clk``
     - the bridge request, ring to core
   * - ``u_ring_bridge.u_ack_sync``, ``u_ring_bridge.u_active_sync``
     - ``sync_bit``
     - ``ring_clk``
     - acknowledge and access-active, core to ring

Each is two flops. A ``reset_sync`` clears both flops at once on its pin and
releases its output on the second edge of its clock after the pin rises. In
test mode it passes the pin straight through, so shifting never resets the
design. ``rst_n`` has a maximum delay of 13.02 ns from the pin to the core
synchronizers and ``ring_rst_n`` one of 50 ns, with no hold check on either.

A core reset alone returns the core registers, the QR array, the solver, the
BIST controller and the partitions to their reset state, and samples presented
meanwhile are ignored. The ring keeps forwarding frames. Ring-domain registers
stay readable, core accesses complete with status 3, and
``RING_STATUS.CORE_RESET`` records the reset however short it was. The ring
side sees a core reset one or two ring cycles after it is asserted, and sees
the core leave reset four ``ring_clk`` edges after ``rst_n`` rises.

A ring reset alone returns the ring node and the ring side of the bridge to
their reset state. ``ring_out_valid`` is low during it and the core keeps
running. A core access in flight completes in the core and its result is
discarded. A frame can start two ring cycles after ``ring_rst_n`` rises. Both
cases are exercised by the bench runs ``test=core_reset`` and
``test=ring_reset``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
     - offset (um)
   * - top
     - met1
     - cell rails
     - 0.48
     - 5.44
     - 0
   * - top
     - met4
     - vertical straps
     - 1.6
     - 27.14
     - 13.57
   * - top
     - met5
     - horizontal straps to the west and east die edges, the supply pins
     - 1.6
     - 27.2
     - 13.6
   * - partition
     - met1
     - cell rails
     - 0.48
     - 5.44
     - 0
   * - partition
     - met4
     - vertical straps, the supply pins
     - 1.6
     - 27.14
     - 13.57

The top's met5 straps pass over the SRAMs and the partitions and connect to
their met4 supply pins. The chip feeds the block at both ends of every met5
strap on the west and east die edges. Run V has 62 ``VDD`` straps at y = 48.96
to 1,708.16 um and 63 ``VSS`` straps at y = 35.36 to 1,721.76 um, which gives
124 ``VDD`` and 126 ``VSS`` feed points at x = 1.0 and 3,499.0 um. The IR-drop
figures below assume an ideal supply at every one of them.

The static IR-drop limit of 3% per rail is shared out as 2% for the top and 1%
for the partition, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - worst point
     - source
   * - top
     - 2%
     - 0.691% (12.4 mV)
     - 0.672% (12.1 mV)
     - ``VDD`` over ``u_beam2`` at (1,363, 330) um, ``VSS`` over ``u_beam3``
       at (1,880, 330) um
     - run V sign-off
   * - partition
     - 1%
     - 0.0057% (0.102 mV)
     - 0.0062% (0.111 mV)
     - clock buffers in the partition's north half
     - partition sign-off at commit 1ba690e

The two levels together drop at most 0.70% of the supply. The top's analysis
takes each partition at the 18.59 mW of its own workload run and each SRAM at
6 mW, and the partition's analysis takes ideal supplies at its 18 met4 pin
shapes. The SRAM power is an estimate, so both IR-drop figures are estimates.

SRAMs and collars
-----------------

Each macro stands behind a wrapper (``sram_512x32`` or ``sram_256x32``) inside
a collar (``sram_collar``), and the top instantiates the collars. The collar
holds the input multiplexers between the function and BIST sides and one
capture register per port, placed at the macro pins.

.. list-table::
   :header-rows: 1

   * - collar
     - wrapper
     - macro
     - function on port 0
     - fail bits in ``BIST_RESULT``
   * - ``u_window0``
     - ``u_window0.memory.u_sram``
     - ``u_window0.memory.u_sram.u_macro``
     - window bits 63:0 of each vector
     - 0 (port 0), 8 (port 1)
   * - ``u_window1``
     - ``u_window1.memory.u_sram``
     - ``u_window1.memory.u_sram.u_macro``
     - window bits 127:64
     - 1, 9
   * - ``u_window2``
     - ``u_window2.memory.u_sram``
     - ``u_window2.memory.u_sram.u_macro``
     - window bits 191:128
     - 2, 10
   * - ``u_codebook``
     - ``u_codebook.memory.u_sram``
     - ``u_codebook.memory.u_sram.u_macro``
     - ring write, solver read
     - 3, 11
   * - ``u_weights``
     - ``u_weights.memory.u_sram``
     - ``u_weights.memory.u_sram.u_macro``
     - solver write, ring read
     - 4, 12

Port 1 of every macro is used only by BIST. The capture registers are
``capture0[31:0]`` and ``capture1[31:0]`` in each collar, without reset or
enable. The BIST select of each collar is the register ``bist_sel``, one cycle
behind the controller's select ``u_mbist.b_sel``. The top is synthesized flat,
and in run V synthesis merged the five equal select registers into one,
``u_window0.bist_sel``, which drives all five collars.

In test mode both chip selects are held off and the capture registers take an
observation word instead of the read data, so that the logic around each SRAM
is observable in scan. The enables are taken before the deselect.

.. list-table::
   :header-rows: 1

   * - macro
     - ``capture0`` in test mode
     - ``capture1`` in test mode
   * - 512 x 32
     - ``din0 ^ {we0, en0, 21'b0, addr0[8:0]}``
     - ``{en1, 22'b0, addr1[8:0]}``
   * - 256 x 32
     - ``din0 ^ {we0, en0, 22'b0, addr0[7:0]}``
     - ``{en1, 23'b0, addr1[7:0]}``

SRAM timing
~~~~~~~~~~~

The macros have a typical Liberty view only (``TT_1p8V_25C``). Their timing at
ss and ff rests on that view with a 10% derate, so every SRAM figure here is an
estimate. The macros drive read data after the falling edge of their clock,
which leaves half a cycle to the capture register.

.. list-table:: SRAM paths in run V, func and bist (ns)
   :header-rows: 1

   * - path
     - setup at ss
     - hold at ff
   * - read data to the capture registers
     - +2.571 (``u_window2`` ``dout0``)
     - +6.745
   * - into the macro pins
     - +4.230 (``u_window2`` ``din0``, from
       ``u_mbist.depth[0].addr_q[0]$_DFF_PN0_``)
     - +0.075 (``u_weights`` ``din0``)

Both rows are written by ``make flat-boundary`` from run V's flat-timing
files. The read-data row is the SRAM figure of flat timing itself. The
input-hold figure is func's, from ``u_solver.wl_data[8]``; in bist the
collars' select blocks that path, and the worst input hold at ff is +0.220 ns
(``u_weights`` ``addr1[5]``, from ``u_mbist.depth[1].addr_q[5]``). The other
figures are the same in both modes.

Standard cells slow down about 2.1 times from typical to ss at 1.60 V and
100 C, and the macro's view has no such corner. ``make sram-capture`` therefore
times the read data of every macro into its capture registers on run V at ss
with the macros' clock-to-output scaled by 2.1 in place of the derate. The
typical clock-to-output on the falling edge is 0.383 to 0.529 ns for the
512-word macro and 0.339 to 0.484 ns for the 256-word one.

.. list-table:: Read data at ss with clock-to-output x2.1, run V (ns)
   :header-rows: 1

   * - macro
     - worst slack
     - path
   * - ``u_window0``
     - +2.642
     - ``dout1[4]`` to ``capture1[4]``
   * - ``u_window1``
     - +3.488
     - ``dout0[28]`` to ``capture0[28]``
   * - ``u_window2``
     - +2.149
     - ``dout0[25]`` to ``capture0[25]``
   * - ``u_codebook``
     - +3.678
     - ``dout1[7]`` to ``capture1[7]``
   * - ``u_weights``
     - +2.641
     - ``dout0[30]`` to ``capture0[30]``

All 320 read paths pass. The macros' input setup and hold times are typical
values with the 10% derate, and no scaled check covers them.

Memory BIST
-----------

One controller (``u_mbist``) tests all five macros in parallel at the core
clock, with March C- on port 0 and then a pass that writes through port 0 and
reads through port 1. A run takes 8,195 core cycles (about 107 us at
76.8 MHz) in the bench run ``test=bist``. BIST is run from the ring with
``test_mode`` low, because test mode deselects the macros.

#. Write ``0x0000_0002`` (``BIST_START``) to ``COMMAND`` (``0x0002``). The
   frame is ``0x14tt``, ``0x0002``, ``0x0000``, ``0x0002`` with a tag ``tt``,
   and it returns with status 1 when the bridge took the write. With status 2
   it is sent again.
#. Send a read request of ``BIST_RESULT`` (``0x0011``), frame ``0x18tt``,
   ``0x0011``, ``0x0000``, ``0x0000``, then fetch frames (``0x1Ctt`` and three
   beats of any value) until one returns status 1 with the data in beats 2
   and 3. Repeat until bit 16 (done) is set.
#. Read the fail bits. Bits 4:0 are port 0 and bits 12:8 port 1 of
   ``u_window0``, ``u_window1``, ``u_window2``, ``u_codebook`` and
   ``u_weights`` in that order. A macro passes when both its bits are 0.
   ``BIST_CYCLES`` (``0x001A``) gives the length of the run.
#. Reload the codebook and write ``CODEBOOK_VALID`` (``0x0000_0008``) to
   ``COMMAND``.

``STATUS`` bit 3 is high during the run and bit 4 once it has ended. The fail
bits collect during the run and are final only with the done bit. A core reset
clears the result, so ``BIST_RESULT`` reads 0 until the first run ends.

BIST is safe during traffic. At the start the codebook is marked invalid,
snapshot acceptance stops, a running solve is aborted and no swap marker is
sent, so the partitions keep forming beams with the weights they hold. Ring
accesses to ``CODEBOOK`` and ``WEIGHTS`` end in error during the run, and the
other registers stay accessible. After the run the window is cleared and the
factor reinitialized. March data is left in every macro, so the codebook must
be reloaded and ``WEIGHTS`` reads March data until new solves are written. The
solver waits until ``CODEBOOK_VALID`` is written.

The bist mode is the func mode with the collars' select held at 1. In run V
it has the func figures at both corners except the SRAM input hold (section
SRAM timing): +0.089 ns setup at ss and +0.005 ns hold at ff in sign-off,
+0.091 and +0.003 ns in flat timing over both levels. The gate-level runs of
sign-off include the bench run ``test=bist`` on the routed top, in which
BIST passes on every macro.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func and bist
     - 0
     - 0
     - ``clk`` 13.02 ns, ``ring_clk`` 50 ns
   * - shift
     - 1
     - 1
     - both 40 ns (25 MHz)
   * - capture
     - 1
     - 0
     - no constraint mode

``test_mode`` is static. ``scan_en`` is held by case analysis in every timed
mode, so it must change only while the clocks are stopped. With ``test_mode``
high, every clock
gate passes its clock, each reset synchronizer passes its pin, and the
collars hold their macros deselected and capture the observation words. The
chains are built by clock domain, so none needs a lockup latch. Bits 0 to 48
shift on ``clk`` and bit 49 on ``ring_clk``. Both clocks can run together in
shift because no chain crosses between them. ``rst_n`` and ``ring_rst_n`` reset
the registers directly in test mode and must be held high while shifting.

The longest chain has 556 flops, so a load takes 556 shift cycles (22.24 us at
25 MHz). In run V the shift mode has +10.065 ns setup at ss and +0.003 ns
hold at ff over both levels (flat timing), and ``make scan-shift`` passes a pattern
through all 56 chains of the routed netlists of both levels (656 shift cycles
of 40 ns). No mode constrains the capture cycle, and the project generates no
test patterns, so capture timing and fault coverage are not measured.

Partition chains
~~~~~~~~~~~~~~~~

Each partition has six chains of 194 or 195 flops, 1,168 flops in all. The
chains are the same in all four placements. Names are those of the signed-off
partition netlist, with the cell suffix that synthesis gives them.

The chain tables of this section are written by ``make scan-chain-tables``
(``scripts/scan_chain_tables.py``) from the chains that ``make scan-shift``
traces through the routed netlists of both levels of run V. The command fails
if a chain fails the shift test, if a partition chain does not pass straight
through the top at its bits, or if a chain ends on a synchronizer's first
stage.

.. list-table:: Partition chains in run V
   :header-rows: 1

   * - chain
     - flops
     - first register
     - last register
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 194
     - ``data_p1[7]$_DFF_P_``
     - ``even_ii_p2[17]$_DFF_P_``
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 195
     - ``data_p1[38]$_DFF_P_``
     - ``data_p1[42]$_DFF_P_``
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 195
     - ``data_p1[27]$_DFF_P_``
     - ``load_valid_p1$_DFF_PN0_``
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 194
     - ``load_data_p1[24]$_DFF_P_``
     - ``load_data_p1[3]$_DFF_P_``
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 195
     - ``load_data_p1[18]$_DFF_P_``
     - ``acc_i_p4[23]$_DFFE_PP_``
   * - ``scan_in[5]`` to ``scan_out[5]``
     - 195
     - ``beam_valid$_DFF_PN0_``
     - ``beam_data[27]$_DFFE_PN0P_``

Top chains
~~~~~~~~~~

Bits 0 to 23 of the top's ``scan_in`` and ``scan_out`` pass straight through
to the partitions. Bit 6n + k is chain k of ``u_beam<n>``, with the length,
first and last register given above, under the instance name.

.. list-table:: Partition chains at the top in run V
   :header-rows: 1

   * - bits
     - instance
     - flops
   * - 0 to 5
     - ``u_beam0``
     - 194, 195, 195, 194, 195, 195
   * - 6 to 11
     - ``u_beam1``
     - the same
   * - 12 to 17
     - ``u_beam2``
     - the same
   * - 18 to 23
     - ``u_beam3``
     - the same

Bits 24 to 49 are the top's own chains, stitched by placement in strips from
west to east. Bits 24 to 48 hold the 13,892 ``clk`` flops of the top, reached
through the clock gates, and bit 49 holds the 138 ``ring_clk`` flops.

.. list-table:: Top chains in run V
   :header-rows: 1

   * - bit
     - clock
     - flops
     - first register
     - last register
   * - 24
     - ``clk``
     - 555
     - ``u_window0.capture0[14]$_DFF_P_``
     - ``u_window0.capture1[11]$_SDFF_PP0_``
   * - 25
     - ``clk``
     - 556
     - ``u_window0.capture1[9]$_SDFF_PP0_``
     - ``u_window0.capture1[7]$_DFF_P_``
   * - 26
     - ``clk``
     - 556
     - ``u_qr.buffer_new[1][86]$_DFFE_PP_``
     - ``u_window0.capture1[16]$_SDFF_PP0_``
   * - 27
     - ``clk``
     - 555
     - ``u_window0.capture1[28]$_SDFF_PP0_``
     - ``u_window0.capture1[26]$_SDFF_PP0_``
   * - 28
     - ``clk``
     - 556
     - ``u_window1.capture1[0]$_DFF_P_``
     - ``u_window1.capture1[12]$_SDFF_PP0_``
   * - 29
     - ``clk``
     - 556
     - ``u_window1.capture1[28]$_SDFF_PP0_``
     - ``u_window1.capture1[30]$_SDFF_PP0_``
   * - 30
     - ``clk``
     - 555
     - ``u_window1.capture1[23]$_SDFF_PP0_``
     - ``u_window2.capture1[13]$_SDFF_PP0_``
   * - 31
     - ``clk``
     - 556
     - ``u_window2.capture1[4]$_DFF_P_``
     - ``u_window2.capture1[28]$_SDFF_PP0_``
   * - 32
     - ``clk``
     - 556
     - ``u_qr.copy_factor[6][28]$_DFFE_PP_``
     - ``u_qr.copy_factor[10][29]$_DFFE_PP_``
   * - 33
     - ``clk``
     - 555
     - ``u_qr.copy_factor[35][29]$_DFFE_PP_``
     - ``u_qr.rotation[1].u_cell.row[0].present.element[5].stored.value[29]$_SDFFE_PP0P_``
   * - 34
     - ``clk``
     - 556
     - ``u_qr.rotation[1].u_cell.row[0].present.element[5].stored.value[27]$_SDFFE_PP0P_``
     - ``u_qr.rotation[1].u_cell.row[0].present.element[4].stored.value[29]$_SDFFE_PP0P_``
   * - 35
     - ``clk``
     - 556
     - ``u_qr.rotation[1].u_cell.row[0].present.element[5].stored.value[28]$_SDFFE_PP0P_``
     - ``u_mbist.depth[0].addr_q[4]$_DFF_PN0_``
   * - 36
     - ``clk``
     - 555
     - ``u_snapshot.win_addr[6]$_DFFE_PN0P_``
     - ``u_qr.rotation[0].u_cell.group[0]$_DFFE_PN0N_``
   * - 37
     - ``clk``
     - 556
     - ``u_qr.rotation[1].u_cell.groups_done$_DFFE_PN1P_``
     - ``u_qr.buffer_state[0][0]$_DFF_PN0_``
   * - 38
     - ``clk``
     - 556
     - ``u_mbist.fail[7]$_DFFE_PN0P_``
     - ``u_reg_file.staging[5][1]$_DFFE_PP_``
   * - 39
     - ``clk``
     - 555
     - ``u_reg_file.staging[2][3]$_DFFE_PP_``
     - ``u_reg_file.staging[1][15]$_DFFE_PP_``
   * - 40
     - ``clk``
     - 556
     - ``u_codebook.capture0[8]$_DFF_P_``
     - ``u_codebook.capture1[8]$_SDFF_PP0_``
   * - 41
     - ``clk``
     - 556
     - ``u_codebook.capture1[28]$_SDFF_PP0_``
     - ``u_codebook.capture1[16]$_SDFF_PP0_``
   * - 42
     - ``clk``
     - 555
     - ``u_codebook.capture1[2]$_DFF_P_``
     - ``u_codebook.capture1[14]$_SDFF_PP0_``
   * - 43
     - ``clk``
     - 556
     - ``u_mbist.depth[1].addr_capture[3]$_DFF_PN0_``
     - ``u_solver.beam_exponent[3][5]$_DFFE_PP_``
   * - 44
     - ``clk``
     - 556
     - ``u_solver.u_add.aligned_low_1[18]$_SDFF_PP0_``
     - ``u_solver.u_add.aligned_low_1[2]$_DFF_P_``
   * - 45
     - ``clk``
     - 555
     - ``u_solver.u_add.total_2[2]$_SDFF_PP0_``
     - ``u_solver.u_add.total_2[25]$_DFF_P_``
   * - 46
     - ``clk``
     - 556
     - ``u_solver.u_add.top_3[8]$_DFF_P_``
     - ``u_solver.vector_real[6][19]$_DFFE_PP_``
   * - 47
     - ``clk``
     - 556
     - ``u_solver.vector_real[0][21]$_DFFE_PP_``
     - ``u_solver.vector_real[10][18]$_DFFE_PP_``
   * - 48
     - ``clk``
     - 556
     - ``u_solver.vector_real[12][18]$_DFFE_PP_``
     - ``u_solver.vector_real[24][21]$_DFFE_PP_``
   * - 49
     - ``ring_clk``
     - 138
     - ``u_ring_bridge.payload_wdata[31]$_DFFE_PP_``
     - ``u_ring_bridge.payload_addr[4]$_DFFE_PP_``

The 25 ``clk`` chains of 555 or 556 flops are over the planning figure of 550
and under the limit of 600. No chain ends on the first stage of a
synchronizer.

Open items
----------

Run V is signed off at both levels, and its sign-off leaves nothing open.
Three margins are thin: hold at ff is +0.005 ns in sign-off (+0.003 ns in
flat timing, ``u_snapshot.old_vector[96]`` to the scan-data pin of
``u_qr.buffer_new[0][91]``), setup at ss +0.089 ns inside the QR array, and
the SRAM input hold +0.075 ns rests on the macros' typical view.

The SRAM figures rest on a typical-only view and are estimates. The capture
cycle of scan is not timed.
