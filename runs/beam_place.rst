Partition placement
===================

The ``beam`` partition was synthesized, floorplanned and placed by ``make
beam-place`` with the flow in ``flow/beam``, on the partition RTL of commit
d1fc546. Slack was read by ``make beam-report`` on ``3_place.odb`` with
placement parasitics, an ideal clock and the mode constraints of sign-off.
The picture is ``beam_placed.png`` (flip-flops green, other cells grey).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 500 x 617.44 um, core 489.88 x 606.56 um
   * - synthesized cells
     - 27,700 cells, 147,269 um2 (49.6% of the core)
   * - placed cells
     - 27,650 cells without taps, 157,740 um2
   * - utilization
     - 54.8% of the core in cells and taps
   * - scan
     - 1,168 scan flip-flops in six chains of 194 or 195
   * - setup, ``func``, ss
     - +1.65 ns
   * - hold, ``func``, ff
     - +0.07 ns
   * - setup, ``shift``, ss
     - +17.98 ns

Report lines::

   cells 27650 (scan flops 1168), cell area 157740 um2
   -- func slow
   clk                                     1.65
   even_ii_p2[26]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.03   10.38    1.65 (MET)
   even_ii_p2[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.14   10.44    1.70 (MET)
   even_ii_p2[25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.97   10.25    1.72 (MET)
   -- func fast
   clk                                     0.07

``scripts/check_floorplan.tcl`` passes all 15 of its checks on this
database.

Worst path
----------

The worst path starts at ``first_p1``, the beat-0 flag of P1, and ends in
the P2 product registers. The flag picks the weight pair of the
multipliers, so it reaches its loads through a ``buf_12`` and a ``buf_4``
(fanouts 31 and 22), and the first logic gate switches 2.2 ns after the
clock. The rest is 29 logic gates of the multiplier at about 0.28 ns each.
The path closes with 1.65 ns to spare, so nothing was changed for it.

The same flow on the partition RTL of commit 1b6d185 ended on the same
path:

.. list-table::
   :header-rows: 1

   * - partition RTL
     - placed cells
     - cell area (um2)
     - setup, ss (ns)
     - hold, ff (ns)
   * - 1b6d185
     - 27,790
     - 159,786
     - +0.99
     - +0.07
   * - d1fc546
     - 27,650
     - 157,740
     - +1.65
     - +0.07

Synthesis
---------

The stock ABC script with the kit's full-adder map gave 9,630 cells, but
ripple carry chains made the worst path 25.1 ns at ss before placement.
Synthesis with ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` and an empty
``ADDER_MAP_FILE`` keeps the adders as prefix trees (28,947 cells and
7.54 ns on the first partition RTL).

Open
----

Hold is read with an ideal clock here. The tree and its hold repair follow
in ``4_cts.odb``, which was not judged for this record, and the partition is
not routed yet.
