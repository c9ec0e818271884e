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
     - +1.65
     - 0
     - +0.07 (ideal clock)
     - not routed
     - not routed
     - 27,650 cells, 157,740 um2, 500 x 617.44 um
     - ``beam_place.rst``
   * - top placement
     - combiner
     - placement
     - +0.69
     - 0
     - +0.11 (ideal clock)
     - not routed
     - not routed
     - 82,946 cells, 865,702 um2, 3,100 x 1,550 um
     - ``combiner_place.rst``
   * - top clock tree
     - combiner
     - clock tree
     - +0.42
     - 0
     - +0.10
     - not routed
     - not routed
     - 86,436 cells, 923,257 um2
     - ``combiner_place.rst``
   * - partition route, run 1
     - beam
     - GDS, sign-off
     - +0.66 (flow)
     - 0
     - +0.09 (flow)
     - 0
     - 0
     - 169,588 um2 with taps and diodes
     - ``beam_route.rst``
   * - partition route, run 2
     - beam
     - GDS, sign-off
     - +0.95
     - 0
     - +0.08
     - 0
     - 0
     - 27,067 cells, 164,660 um2
     - ``beam_route.rst``
   * - top global route, run I
     - combiner
     - global route
     - not reached
     - not reached
     - not reached
     - 67,289 (five iterations)
     - not routed
     - 3,100 x 1,550 um die
     - ``combiner_route.rst``
   * - top global route, run J
     - combiner
     - global route
     - +0.001 (flow)
     - 0
     - +0.101 (flow)
     - 0
     - not routed
     - 3,500 x 1,750 um die, 27% of the free core
     - ``combiner_route.rst``
   * - top route, run K
     - combiner
     - GDS, sign-off (not recorded)
     - -3.62
     - -54.23
     - +0.088
     - 0
     - 0 (router), deck clean; 308 antenna nets, 25 LVS faults at the partitions' edges
     - 955,110 um2 of cells, 196.39 mW
     - ``combiner_route.rst``
   * - top route, run L
     - combiner
     - GDS, sign-off (recorded)
     - -1.875
     - -60.87
     - +0.058
     - 0
     - 0 (router), deck clean, LVS clean; 308 antenna nets
     - 953,924 um2 of cells, 196.42 mW
     - ``combiner_route.rst``
   * - top route, run M
     - combiner
     - GDS, sign-off (recorded)
     - -2.26
     - -42.6
     - +0.033
     - 0
     - 0 (router), deck clean, LVS clean; 170 antenna nets
     - 975,293 um2 of cells, 186.16 mW; gated RTL
     - ``combiner_route.rst``
   * - top global route, run N
     - combiner
     - global route (flow's estimate)
     - +0.233
     - 0
     - +0.052
     - 0
     - not routed at this stage; 48 antenna nets, 386 slew pins at the flow's report
     - diodes ahead of the flow's global route, small clock trees on their nearest taps
     - ``combiner_route.rst``
   * - top route, run N
     - combiner
     - GDS, sign-off (recorded)
     - -1.147
     - -28.4
     - +0.022
     - 0
     - 0 (router), deck clean, LVS clean; 148 antenna nets
     - 1,031,210 um2 of cells, 186.76 mW
     - ``combiner_route.rst``
   * - top route with the ECO stage, run O
     - combiner
     - GDS, ``signoff --only timing,antenna,ir`` (not signed: two probe cells break the grid)
     - -1.076
     - -2.39
     - +0.046
     - 0
     - 0 (router, both ECO passes); 5 antenna nets
     - run N's global route; ECO stage of commit 3ce0559
     - ``combiner_route.rst``
   * - top route with the ECO stage, run P
     - combiner
     - GDS, sign-off (recorded)
     - -1.039
     - -2.318
     - +0.050
     - 0
     - 0 (router, both ECO passes), deck clean, LVS clean; 5 antenna nets
     - run N's global route; ECO stage of commit e3c7532; 1,034,070 um2 of cells, 187.15 mW
     - ``combiner_route.rst``
   * - top route with the ECO stage, run Q
     - combiner
     - detailed route and ECO stage; stopped (signal 11) in its first repair round's routing
     - +0.207 (the repair's own reading before routing)
     - n/a
     - n/a
     - 0
     - 0 after detailed routing; not routed after the repair
     - run N's global route; ECO stage of commit c849270 (wire estimates on changed nets, detoured repair buffers removed)
     - ``combiner_route.rst``
   * - top global route, run R and trials RM, RG3, RG4
     - combiner
     - global route (post hook's report)
     - R +0.233, RG4 +0.185
     - 0
     - R +0.052, RG4 +0.039
     - 0
     - not routed in detail; slew pins R 424, RG4 11; detoured nets R 220, RG4 141
     - run N's flow rebuilt from an empty build folder (R); SRAM clock buffers, routability placement, root nets' rules off (RG4)
     - ``combiner_route.rst``
   * - top route, ECO stage and fill stage, run S
     - combiner
     - GDS, sign-off (recorded)
     - +0.246
     - 0
     - +0.035
     - 0
     - 0 (router, all passes), router check clean, deck clean, LVS clean; 1 antenna net; first sign-off before the fill stage: 1,644 minimum-area markers
     - RG4's global route (flow of commit 3678326); fill stage of commit 4ef9f7f; 1,044,800 um2 of cells, 187.71 mW
     - ``combiner_route.rst``
   * - top ECO stage after the fill stage, run U
     - combiner
     - GDS, sign-off (recorded, superseded by U2)
     - +0.052
     - 0
     - -0.020 (1 endpoint)
     - 0
     - 0 (router check clean), deck clean, LVS clean; no antenna net; 9 slew pins on one net
     - run S's detailed route before its ECO stage; ECO stage after the fill stage (first form, margins 0.05 / 0.02)
     - ``combiner_route.rst``
   * - top ECO stage after the fill stage, run U2
     - combiner
     - GDS, sign-off (recorded)
     - +0.339
     - 0
     - -0.021 (1 endpoint)
     - 0
     - 0 (router check clean), deck clean, LVS clean; no antenna net; no slew pin over
     - run S's detailed route before its ECO stage; ECO stage of commit fdf48b3; 1,045,197 um2 of cells, 187.53 mW
     - ``combiner_route.rst``
   * - both levels, one clean ``make signoff``, run V (release 1.0)
     - both
     - GDS, sign-off in release mode at both levels (recorded)
     - +0.089
     - 0
     - +0.005
     - 0
     - 0 (router check clean), deck clean, LVS clean; no antenna net; no slew pin over
     - commit c3a9867 from an empty build folder; sign-off at commit 291e385; SIGNOFF PASS at both levels; 1,045,125 um2 of cells, 187.54 mW
     - ``combiner_route.rst``
   * - ``SNAP_EN`` written on each beat, release 1.0 and 1.1
     - combiner
     - RTL, bench run ``test=clear,then=snap_enable``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.0 fails at ``SNAP_EN`` rising on beat 3 with the array idle (``make eco-fault``); release 1.1 passes (``make eco-bench``)
     - ``snapshot_enable.rst``
   * - release 1.1 ECO on run V's database, run W (attempts 1 and 2 before it)
     - combiner
     - ECO to GDS, sign-off (recorded)
     - +0.089
     - 0
     - +0.005
     - 0
     - 0 (router check clean), deck clean, LVS clean; no antenna net; no slew pin over
     - 5 cells added, 0 moved, 23 nets routed again (12 planned, pending); SIGNOFF OPEN on that goal; 1,045,186 um2 of cells, 187.57 mW
     - ``combiner_eco.rst``
   * - both levels and the ECO, one clean ``make signoff``, run X
     - both
     - GDS at both levels, sign-off of all three levels
     - +0.089
     - 0
     - +0.005
     - 0
     - as runs V and W
     - commit 06d7625, pulled to cfbc8c8 before the ECO steps; top DEF equal to run V's, ECO DEF equal to run W's; partition and top SIGNOFF PASS
     - ``combiner_eco.rst``
   * - release 1.0 built again, run Y
     - both
     - RTL to GDS at both levels (``make beam-final beam-abstract combiner-final``)
     - not read
     - not read
     - not read
     - not read
     - not signed off on this build
     - empty build folder; not compared with run V, whose files are not kept
     - ``combiner_eco_1_2.rst``
   * - release 1.2 ECO on run Y's database, run Z (trial Z0 with held routing before it)
     - combiner
     - ECO to GDS, sign-off (recorded)
     - -21.033
     - -13,910 (2,895 endpoints)
     - -0.044 (4 endpoints)
     - 0
     - LVS error (no partition sign-off on run Y); slew and capacitance faults on two new nets
     - 107 cells added, 0 moved, 417 nets routed again (161 planned, pending); SIGNOFF FAIL
     - ``combiner_eco_1_2.rst``
   * - release 1.2 ECO with the proved patch and timing repair, run Z2
     - combiner
     - ``make combiner-eco`` to GDS, sign-off (recorded, not committed)
     - +0.102
     - 0
     - +0.008
     - 0
     - slew at ss, 8 pins on two nets (worst 1.358 ns)
     - 93 cells added, 0 moved, 317 nets routed again (154 planned, pending); equivalence passes; SIGNOFF FAIL on slew
     - ``combiner_eco_1_2.rst``
   * - release 1.2 ECO with the changed nets estimated, run Z3
     - combiner
     - ``make combiner-eco`` to GDS at commit 9d3dc20, sign-off (recorded, not committed)
     - +0.101
     - 0
     - +0.007
     - 0
     - slew at ss, 4 pins on one new net (1.351 ns)
     - 104 cells added, 0 moved, 296 nets routed again (160 planned, pending); equivalence passes; SIGNOFF FAIL on slew
     - ``combiner_eco_1_2.rst``
   * - release 1.2 ECO with the copy's reset flag and repair on estimates, run Z4
     - combiner
     - ``make combiner-eco`` to GDS at commit 2377c35, sign-off (recorded, rows committed)
     - +0.097
     - 0
     - +0.010
     - 0
     - none
     - 133 cells added, 0 moved, 445 nets routed again (192 planned, pending); equivalence passes; SIGNOFF OPEN on the goal alone
     - ``combiner_eco_1_2.rst``
