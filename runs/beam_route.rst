Partition routing and sign-off
==============================

The ``beam`` partition was taken from its clock tree to GDS by ``make
beam-final`` with the flow in ``flow/beam``, on the partition RTL of commit
d1fc546, and its views were written one corner a session from the routed
database by ``make beam-abstract``. Global routing derates met1 to met4 by
0.6, 0.45, 0.2 and 0.15, and antennas are repaired again after the stock
pass with a margin of 30%. The figures below are from ``signoff run
signoff/beam.toml`` on the second routed database (run 2). The picture is
``beam_routed.png`` (met1 to met4 and their vias).

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - cells (buffers and ties aside)
     - not read
     - 27,067 of at most 42,000
   * - cell area
     - 169,588 um2 with taps and diodes
     - 164,660 um2
   * - setup, ss
     - +0.66 ns (flow)
     - +0.95 ns
   * - hold
     - +0.09 ns (flow)
     - +0.08 ns
   * - static IR drop
     - not run
     - 0.006% on each rail
   * - power, workload at tt
     - not run
     - 18.6 mW
   * - DRC, LVS, antennas
     - clean, LVS passed
     - clean, LVS passed
   * - sign-off
     - FAIL, nine checks
     - FAIL, three checks

Run 1
-----

Yosys could not read the routed netlist, so every check that starts from
it (rtl, structure, crossings, equiv, power, ir, and gate-level simulation
of the final netlist) ended in an error::

   ERROR: Cannot add cell `\port_buffer_scan_en' because a signal with the
   same name was already created

The scan stitching script named the net behind a new port buffer after the
buffer itself, which Verilog does not allow. The parasitics check failed on
the same five nets. The script now appends ``_out`` to the net's name, and
the partition was placed and routed again from global placement.

Gate-level simulation of the synthesized netlist failed every run from every
start at time 1 ns: the testbench's own arithmetic check read eight points
past the end of its list, because the list ended at the first empty entry
and the gate-level runs fill uninitialized memory at random. The testbench
now clears both point lists before reading them.

Run 2
-----

Slack, electrical checks, routing, DRC, LVS, antennas, IR drop, power,
equivalence, crossings, coverage and mutants pass. Three checks failed:

* ``gatesim``: every run from the all-ones start failed at time 0 with a
  beam sample and no vector outstanding. The testbench's output monitor
  flag was itself uninitialized, so the all-ones start switched the monitor
  on before reset. The monitor flags now start at 0.
* ``structure``: ``test_mode`` is read by nothing inside the partition,
  whose clock is gated at the top and whose reset arrives synchronized. The
  port stays in the partition's test interface and is listed under
  ``[[allow]]`` with that reason.
* ``record``: no row for the partition in ``runs/signoff.csv`` yet.

``make scan-shift`` shifts a pattern through all six chains (194 and 195
flops, 1,168 scan flops) of the routed netlist and passes.
