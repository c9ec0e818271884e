Top placement
=============

The top was synthesized, floorplanned and placed by ``make combiner-place``
with the flow in ``flow/combiner``, on the RTL of commit d1fc546 and the
partition abstract written from the partition's ``4_cts`` database. Slack
was read by ``flow/report_placed.tcl`` on ``3_place.odb`` with placement
parasitics, an ideal clock and the mode constraints of sign-off. The picture
is ``combiner_placed.png`` (macros blue, flip-flops green, other cells grey,
soft blockages red).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,100 x 1,550 um, core margin 20 um
   * - placed cells
     - 82,161 without taps, 856,773 um2
   * - utilization
     - 73% of the core, macros included
   * - scan
     - 14,018 scan flip-flops in 25 ``clk`` chains of 555 or 556 and one
       ``ring_clk`` chain of 138
   * - setup, ``func`` and ``bist``, ss
     - +0.90 ns
   * - hold, ``func``, ff
     - -0.28 ns, before the clock tree and hold repair
   * - setup, ``shift``, ss
     - +23.95 ns on ``clk``, +10.59 ns on ``ring_clk``

Report lines::

   cells 82161 (scan flops 14018), cell area 856773 um2
   -- func slow
   clk                                     0.90
   u_solver.vector_real[23][10]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)   11.60   10.71    0.90 (MET)
   -- func fast
   clk                                    -0.28

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - result
   * - plan's die, ``ROT_CELLS`` 4
     - ``-noabc``, hierarchical
     - 199,830
     - stopped at macro placement (MPL-0065)
   * - 3,100 x 1,550 um, ``ROT_CELLS`` 2
     - ABC, flat, half-period target
     - 82,161 placed
     - +0.90 ns at ss

Synthesis keeps the hierarchy out: with it kept, constants stopped at module
ports left 6,400 tie cells and 1.4 times the area. The placer's routability
mode counted every net that spans a macro as overflow, packed the cells to
0.8 and failed legalization west of the first window SRAM, so it is off. A
setup repair runs after resizing (``place_repair.tcl``), because the write
paths into the solver's copy of the factor were about 2.7 ns short before it.

Checks
------

``signoff --early`` on the placed top gave SIGNOFF PARTIAL, with lock,
constrained, exceptions, sdc and the tap rule passing. The floorplan check
gave 19 passed and 1 failed: the ``clk`` chains are 555 or 556 flops long,
over the planning limit of 550 and under the limit of 600, because the 50-bit
scan ports were fixed before the final flop count of 14,018.

Open
----

Hold is read with an ideal clock. The clock tree, hold repair, routing and
the SRAM read-data capture paths (review findings R10 and R13) are not
judged yet.
