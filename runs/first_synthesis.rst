First synthesis and the choice of ROT_CELLS
===========================================

The whole RTL was synthesized with Yosys and ABC against the typical
sky130hd library (``synth``, ``dfflibmap``, ``abc -D 6500``), once with
``ROT_CELLS`` at 4 and once at 2. The SRAM macros were black boxes and the
clock gate a kit cell. The counts include buffers and inverters.

.. list-table::
   :header-rows: 1

   * - unit
     - ``ROT_CELLS`` 4
     - ``ROT_CELLS`` 2
   * - ``combiner`` with four partitions
     - 126,747
     - 117,748
   * - one ``beam`` partition
     - 11,837
     - 11,866
   * - top's own cells
     - 79,399
     - 70,284
   * - flip-flops in the whole design
     - 19,072
     - 18,389

Per unit, at ``ROT_CELLS`` 4 and the same mapping, the unit tests' own
syntheses gave: solver 11,719 plus its inverse square root unit of 3,967,
ring node, bridge and register file 2,132, sample path and snapshot window
2,329, collars, BIST and arbiters 2,000. The QR array (four rotation cells,
vector buffers, factor copy, inverse square root) is the rest, about 56,000.

The ORFS synthesis of the top with ``SYNTH_ARGS = -noabc`` and
``ABC_AREA = 1`` gave 199,830 cells and 1.30e6 um2 at ``ROT_CELLS`` 4, which
did not fit the free core of the planned die: the macro placer stopped with

::

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Decision
--------

``ROT_CELLS`` is set to 2, the value that brings the top nearest its planned
size. The top is still about 3.9 times the plan's 18,000 cells, because the
vector buffers between the rows (4,608 flip-flops), the factor copy for the
solver (1,496), the solver's vector store (1,664) and two floating-point
units were not in the plan's estimate. The planned size in the
specification is corrected to 70,000 cells of the top's own, the die grows to
3,100 x 1,550 um to hold them, and the scan ports widen to 50 bits from the
flop count. The size check of sign-off, which allows 1.5 times the locked
36,000, stays open with this figure.
