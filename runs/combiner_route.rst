Top routing
===========

The top (``combiner``) was taken from its clock tree to GDS by ``make
combiner-final`` with the flow in ``flow/combiner``, on the RTL of commit
d1fc546, with the partition views that ``make beam-abstract`` wrote from the
routed partition. Global routing derates met1 and met2 (0.3 and 0.25 in run
J) and met3 to met5 by 0.1.

Run I: global routing overflowed
--------------------------------

Run I started from the clock tree of run H (``combiner_place.rst``) on the
3,100 x 1,550 um die. Global routing did not converge in its extra
iterations. A trial of the same database with the congestion iterations cut
to five and congestion allowed gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            333925        205910           61.66%            12 /  1 / 23714
   met2            386499        261460           67.65%             1 / 12 / 15775
   met3            416000        242822           58.37%            12 /  1 / 17509
   met4            264998        120728           45.56%             1 /  4 / 8115
   met5             49265         20693           42.00%             3 /  1 / 2176
   Total          1450687        851613           58.70%            29 / 19 / 67289

Three quarters of the overflow lay over the partitions and the SRAMs, where
met1 to met4 have no capacity at all. The nets there run between cells of
the spine, such as ``net19563`` from (1617, 675) to (1993, 677) um, which
the router had pushed 430 um south over a partition. The spine was 413 um
high and its cells stood at about 60% of its area in 100 um bins, with the
worst overflow between x = 1,400 and 2,100 um, where the QR array meets the
solver and the 1,296-bit factor bus and the 4,608-bit rotation bus of the
array cross. Lowering the met1 and met2 derating (0.25 and 0.2, met3 to met5
0.05) cut the overflow only to 40,193.

The fix was more spine. The die grew in its 2:1 shape to 3,500 x 1,750 um,
which makes the spine 629 um high, and the placement density fell from 0.55
to 0.40, so that the cells spread into it.

Run J
-----

Run J placed the top again from floorplanning on the new die (27% of the
free core in cells and taps) and built the tree. Global routing converged
with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            714975        276101           38.62%             0 /  0 /  0
   met2            718152        285662           39.78%             0 /  0 /  0
   met3            649189        184239           28.38%             0 /  0 /  0
   met4            414657         68145           16.43%             0 /  0 /  0
   met5             76657          9902           12.92%             0 /  0 /  0
   Total          2573630        824049           32.02%             0 /  0 /  0

With global-route parasitics, 1,564 endpoints first missed setup, worst
-0.317 ns at ``u_solver.vector_real[5][4]``, where the clock tree's
placement estimate had found none. The flow's repair at global route ended
at +0.001 ns, with hold at +0.101 ns.

.. list-table::
   :header-rows: 1

   * - item
     - run I
     - run J
   * - die
     - 3,100 x 1,550 um
     - 3,500 x 1,750 um
   * - spine height
     - 413 um
     - 629 um
   * - global route overflow
     - 67,289 (five iterations)
     - 0
   * - setup at global route, ss
     - not reached
     - +0.001 ns (flow)
   * - hold at global route
     - not reached
     - +0.101 ns (flow)

Detailed routing of run J
-------------------------

Detailed routing reached no violation after about an hour (83,499 after
the first pass). The antenna check after it then found 329 nets, and the
repair inserted 1,144 diodes; the route that followed ended clean, and the
next check found 74 nets (305 diodes) and then 35 (212 diodes). The
violations of these later routes lay along the north edges of ``u_beam2``
and ``u_beam3`` (y = 600 to 700 um, x = 1,300 to 2,200 um), where the
diodes stand beside the partitions' input pins, and each round took 20 to
60 minutes. The fourth round had not ended when this record was written,
so run J has no routed database yet. Whether the gate area of 0.06 um2
given to every partition input in its abstract asks for more diodes than
the partition's own inputs need was not checked.
