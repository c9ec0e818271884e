Top placement
=============

The top (``combiner``) was synthesized, floorplanned and placed by ``make
combiner-place`` with the flow in ``flow/combiner``, on the RTL of commit
d1fc546 with ``ROT_CELLS`` at 2, and with the partition views that ``make
beam-abstract`` wrote from the partition of the same commit. The die is
3,100 x 1,550 um. Slack was read by ``make combiner-report`` on
``3_place.odb`` with placement parasitics, an ideal clock and the mode
constraints of sign-off, slow and fast corners in one session. The figures
below are those of run H. The picture is ``combiner_placed.png`` (macros
blue, flip-flops green, other cells grey, soft blockages red).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells of the top
     - 76,577 cells, 669,635 um2, 14,018 flip-flops and 6 clock gates
   * - placed cells
     - 82,946 cells without taps, 865,702 um2
   * - utilization
     - 42.1% of the free core in cells and taps
   * - scan
     - 14,018 scan flip-flops, 25 ``clk`` chains of 555 or 556 and one
       ``ring_clk`` chain of 138
   * - setup, ``func`` and ``bist``, ss
     - +0.69 ns
   * - setup, ``shift``, ss
     - +9.50 ns
   * - hold, every mode, ff, ideal clock
     - +0.11 ns

Report lines::

   cells 82946 (scan flops 14018), cell area 865702 um2
   -- func slow
   clk                                     0.69
   ring_clk                               19.50
   u_qr.rotation[0].u_cell.t_value[31]$_SDFF_PN0_/D (sky130_fd_sc_hd__sdfxtp_1)   12.16   11.47    0.69 (MET)
   u_qr.rotation[0].u_cell.b_0[2]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.29   11.30    0.99 (MET)
   -- func fast
   clk                                     0.12
   ring_clk                                0.11
   tns max 0.000

``check_placement`` finds no violation and no two macros overlap. ``signoff
run signoff/combiner.toml --early`` on this database gives SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed.
``scripts/check_floorplan.tcl`` passes 20 of its 21 checks and fails
``chain_plan`` (below).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - cells of the top
     - result
   * - A
     - before 6d8ba2e
     - hierarchical synthesis, routability-driven placement
     - 132,381 synthesized, 950,135 um2
     - stopped in global placement, not timed
   * - B
     - 6d8ba2e
     - flat synthesis
     - 90,852 before legalization
     - 119 flip-flops not legalized (DPL-0036); before legalization
       -2.69 ns, TNS -770.8 ns, 840 endpoints
   * - C
     - 6d8ba2e
     - routability mode off, setup repair before legalization
     - 85,083 placed, 873,470 um2
     - legal, +0.27 ns
   * - D
     - d1fc546
     - as C
     - 82,161 placed, 856,773 um2
     - legal, +0.90 ns; 38 slew and capacitance violations, 31 of them at
       ``beam_data`` ports
   * - E
     - d1fc546
     - output registers moved to their pins, repair of slew after the setup
       repair
     - 82,834 placed, 870,407 um2
     - +0.94 ns; 43 violations, the ports still driven from the old place
   * - F, G
     - d1fc546
     - the buffers that drive the ports moved too
     - not read
     - port slew met, but register outputs still ran to buffers 2.5 mm west
       and back (6.05 ns to ``beam_data[39]``)
   * - H
     - d1fc546
     - every buffer after an output register and its hold multiplexer moved
       with it
     - 82,946 placed, 865,702 um2
     - legal, +0.69 ns; 3 violations, port arrival 1.96 ns

Synthesis
---------

Run A kept the module hierarchy. Constants then stop at module ports, such
as the zero rows that a multiplier passes to its carry-save tree and the
tied carry inputs of the prefix adders, so that logic was not simplified:
the floorplan inserted 6,368 tie cells, and the top had 1.4 times the cell
area of the flat synthesis. The top is now synthesized flat with ABC
(``ABC_AREA = 1``, no full-adder map, target 6.5 ns). The broadcast copies of
``capture`` and ``timing`` carry a keep attribute, so flat synthesis does not
merge them.

Placement
---------

The partitions and SRAMs block met1 to met4, so every net whose box spans a
macro reads as overflow in the placer's congestion estimate: 58% to 66% of
the tiles were overflowed in every pass of runs A and B, whatever the
placer did. Its routability mode then raised the target density from 0.59
to 0.93 and kept the snapshot at 0.81, and legalization failed on 119
flip-flops of the snapshot window and the QR vector buffers, packed beside
the first window SRAM at the west core edge. Later runs place with
``GPL_ROUTABILITY_DRIVEN = 0`` at a density of 0.55, and every cell was
legalized. Real congestion is judged by global routing, which has not been
run.

In run D the placer put each beam's output registers (T4) beside its
partition, 2.6 mm from the beam pins, and 31 ``beam_data`` ports broke the
slew limit of 1.0 ns (up to 1.15 ns). Resizing repairs slew at cell pins
only, so a long wire that ends at a port is never split. A fence for the
registers made global placement diverge (GPL-0305). Since run H,
``flow/combiner/output_registers.tcl`` moves them after global placement,
each beside its pin with its hold multiplexer and the buffers after it,
and moves the buffers that drive any other output port beside their pins
(``scan_out[5]`` and ``[7]`` of the second partition had the same fault).
The scan chains are stitched after that. ``check_floorplan.tcl`` now has an
``output_registers`` check, which fails on run D (98 of 129 registers more
than 60 um from the east core edge) and passes on run H.

Timing
------

In run B, 836 of the 840 failing endpoints were the solver's factor copy
(``u_qr.copy_factor``). The path runs from a rotation cell's accumulator
through its round stage (arithmetic shift by ``shift_4`` and saturation) to
``write_data``, then through the decode of ``write_index`` over the 36
elements of the copy, with no register between them. The flow repaired
setup only after the tree, so ``flow/combiner/place_repair.tcl`` now runs
``repair_timing -setup`` after the placement's buffering and before
legalization, followed by another buffering pass for the slew violations
that the repair leaves. On the same RTL, run C then ended at +0.27 ns on
the same endpoints. Commit d1fc546 rewrote that decode as a compare for
each element, and in run D the copy's worst endpoint has +1.72 ns.

The worst path of run H runs from ``acc_re`` of the first rotation cell
through the leading-zero count and the normalizing shift of its t stage
into ``t_value``, 20 logic gates and 6 buffers in 11.47 ns. In run D the
worst was the solver's path from the codebook read register ``cb_word``
through ``fp_from_int`` into ``vector_real`` (+0.90 ns). Both are set by
the RTL, and a register after the copy's round stage would take the copy
path out of the critical range for good.

The flow's own constraints leave ``test_mode`` and ``scan_en`` free, so
that shift paths get hold repair. Every sign-off mode holds both by case
analysis, so ``flow/combiner/combiner.sdc`` now also cuts setup paths from
them. Without that the repair after the tree spent its time on paths
through the ring reset bypass and the scan enables that no mode times,
and stopped at -1.6 ns (``RSZ-0062``). The cut reaches the tree step only,
because the earlier stages read the constraints that synthesis wrote.

Memories
--------

The read-data capture paths close at ss with +2.74 ns when the macros'
own delays are scaled by 2.1 in place of the 10% derate (the half-cycle
read path of the specification's Memories section). The loads of the
weights SRAM's ``dout1`` pins lie within 40.5 um of them, with no
capacitance violation.

Clock tree
----------

``make combiner-cts`` built the tree and ran the post-tree repair on run H
(``4_cts.odb``, 796 hold buffers). Read by ``make combiner-cts-report``
with propagated clocks, setup is +0.42 ns in ``func`` and ``bist``
(``t_value[31]`` again) and +8.55 ns in ``shift``, and hold is +0.10 ns in
every mode. The cells number 86,436 (923,257 um2). The tree step's own
report shows the ``clk`` edge at the register ``u_timing.en_qr`` 6.96 ns
after the port at ss and at the QR clock gate 2.56 ns after it, so that
gate's enable has 4.4 ns less than a period.

Open
----

- ``chain_plan`` fails: 13,880 ``clk`` flip-flops in 25 chains give 555 or
  556 each, over the planning limit of 550 and under the limit of 600. The
  25 chains hold 550 each only up to 13,750 flip-flops.
- The planned 70,000 cells of the top came from a Yosys and ABC mapping
  without the flow's buffering. The flow's synthesis gives 76,577 and the
  placed top 82,946.
- Three electrical violations remain at placement: one net at 1.03 ns of
  slew (limit 1.0 ns) and ``u_weights`` ``dout0[30]`` at its 0.03 pF limit.
- Global routing, detailed routing and the whole sign-off run were not
  run, so congestion, antennas, IR drop and the grid are not judged. The
  power grid gave 87 PDN-0110 warnings (no via between met4 and met5) along
  the partitions' north edges and beside the weights SRAM, not checked
  further.
- Timing was read with slow and fast corners in one session and the
  partitions as abstract views. Flat timing and the SRAMs' and partitions'
  clock arrival against the top's registers were not checked.
