Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner (ss, 1.60 V, 100 C) with 5% OCV and the 0.39 ns setup uncertainty,
hold at the fast corner. The record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 117,748 cells (Yosys, tt)
     - ``first_synthesis.rst``
   * - top at the plan's die
     - combiner
     - macro placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 199,830 cells, 1.30e6 um2, stopped (MPL-0065)
     - ``first_synthesis.rst``
   * - partition placement
     - beam
     - placement
     - +0.99
     - 0
     - +0.07 (ideal clock)
     - not routed
     - not routed
     - 27,790 cells, 159,786 um2, 500 x 617.44 um
     - ``beam_place.rst``
   * - top placement
     - combiner
     - placement
     - +0.90
     - 0
     - -0.28 (ideal clock)
     - not routed
     - not routed
     - 82,161 cells, 856,773 um2, 3,100 x 1,550 um
     - ``combiner_place.rst``
