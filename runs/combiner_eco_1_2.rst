Top ECO, release 1.2
====================

Release 1.2 puts four RTL changes into release 1.0's routed top as one
functional ECO: release 1.1's snapshot enable and three repairs (the ring
bridge against a core reset, a solve during a rebuild, the swap miss at
close strobes). The release 1.1 layout (run W) is not a starting point; the
ECO starts again from release 1.0, so the layout is made once.

The defects
-----------

Each repair has a phase in the top bench that fails on release 1.1 and
passes on release 1.2 (``make eco-repairs-fault``, ``make
eco-repairs-bench``). The first error of each on release 1.1:

* ``test=core_reset,then=cut_access``: a read cut by a 27 ns core reset
  93.75 ns before the edge that registers beat 3 runs on the freshly reset
  core (fetch status 1, the register's reset value); later places of the
  pulse leave every later core access at status 2, the bridge hung.
* ``test=clamp,then=rebuild_solve+reset_rebuild``: the solve requested 599
  cycles into a rebuild reports ``SOLVE_SEQ`` 4 instead of 40, with weights
  of the partly replayed factor.
* ``test=symbols,then=close_strobes``: a strobe one cycle after the marker
  counts no swap miss and sends the marker again.

On release 1.2 the cut read fetches status 3 and the cut write sets
``WRITE_ERROR`` at every place of the pulse between beat 0 and the start,
``SOLVE_SEQ`` stays 40 with the weights of the copy from before the rebuild,
and strobes one, two and three cycles after the marker each count a miss.

The rebuild repair of runs Z to Z3 left one case, found after run Z3: the
QR array answered every copy request made during a rebuild's clear or
replay without a copy, and its copy registers have no reset, so after a
core reset with no copy taken since, the solve used the copy from before
the reset (undefined after power-up), reported ``SOLVE_SEQ`` 0, and the
next strobe swapped its weights into the partitions. The bench phase
``reset_rebuild`` (second phase of the rebuild run) takes 30 snapshots and
a solve that is swapped in, resets the core, takes 20 snapshots, starts a
rebuild and requests a solve at a pilot strobe during the replay; then a
second core reset and a solve of the first m snapshots of the same window,
with the same steering and ``OUT_SHIFT``, give the reference. On release
1.2 without ``eco/copy_held.patch`` (``make eco-held-fault``) it fails with
``SOLVE_SEQ`` 0 and the weights of the solve before the reset. The patch
adds ``copy_held``, which the core reset clears and a completed copy sets.
A request during the rebuild is answered without a copy only with
``copy_held`` set; otherwise it waits for the rebuild's end and copies the
rebuilt factor. With it the solve reports ``SOLVE_SEQ`` 19 (the twentieth replayed
snapshot was still on its way into the array when the rebuild ended), and
its 32 weights and four shifts equal the reference's. The patch adds one
register on the QR array's gated clock, so the stage now finds a scan
neighbour by the net that a clock gate drives (commit 2377c35).

The causes, read in the RTL: the ring side took the core reset's assertion
unsampled, so registers that the core reset does not reset took it at
different edges, and the bridge neither looked at the reset when it started
an access nor recorded one between the status and the start; the QR array
let a copy request through as soon as the factor's initialization ended,
with no rebuild state reaching it; and the timing block's copy of the
complete flags stayed set for two cycles after a marker, while the due swap
was set one cycle after the requesting strobe.

Finding the patch
-----------------

The synthesis of the patched RTL differs from release 1.0's in 42,015 of
76,208 cells when nets are compared by structure, although the change is a
few dozen gates: ABC maps the whole top at once. So the patch is found by
function (``flow/combiner_eco/netlist_patch.py``): both netlists are
simulated on the same random patterns, with register outputs and ports
matched by name, and nets with equal values stand for each other. Nets kept
by name in the patched RTL mark where a function is replaced. For the copy
request the new function drives the released net in place of its driver,
so its 948 loads need no new wire; for the core reset the ten loads of the
released net move to the new synchronizer.

Random values alone let a net pass for another that differs only where a
wide condition holds. The first patch took the released copy request,
which lacks the factor initialization's start term, for the patched one;
a second simulation with other patterns told them apart in three of 1,024.
``patch_loop.py`` now simulates each patch against the patched synthesis on
12 x 1,024 fresh patterns and makes the patch again with every pattern
that tells a register input apart. Run Z's patch took five rounds::

   patch_loop: round 1: 1 pins told apart (u_ring_node.core_access$_DFFE_PN0P_/D), 1 patterns added
   patch_loop: round 2: 32 pins told apart (u_qr.copy_active$_DFFE_PN0P_/D ...), 32 patterns added
   patch_loop: round 3: 32 pins told apart (u_qr.copy_active$_DFFE_PN0P_/D ...), 32 patterns added
   patch_loop: round 4: 1 pins told apart (u_ring_bridge.request$_DFFE_PN0P_/D), 10 patterns added
   patch_loop: round 5: no pin told apart on 12 x 1024 fresh patterns

The result: 3 registers and 57 cells added, 64 pins of released cells
moved, one driver moved, one released cell mended. A Yosys
``equiv_simple`` run of an earlier patch against the patched synthesis was
stopped after about 40 minutes, with 6,927 of its 95,835 pairs proved and
1,548 not (among them the copy registers of the QR array); why those
failed was not read, and the check is not kept. Run Z's sign-off then
showed that the five rounds of simulation were not enough (below).

Proving the patch
-----------------

``flow/combiner_eco/prove_patch.py`` writes the logic cone of each
register, macro and output input that the patch reaches, in the patched
released synthesis and in the patched synthesis, as a Z3 formula over the
nets that no logic cell drives (shared by name), and asks the solver for
values under which the two differ. On run Z's patch it found 2,859 such
pins, all in the copy request's fan-out, the registers that sign-off's
equivalence check had marked, in 88 s. The released net that the patch had
taken for the old copy request differs from the patched ``copy_asked``, for
instance with ``copy_req`` and ``copy_wait`` high, ``clear_seen`` high,
``clear_req`` low and the factor's initialization idle (the solver's
values; which gate of the released net makes the difference was not read).
``patch_loop.py`` now ends only on that proof; the
solver's values join the patterns, and the patch is made again. On the same
two syntheses, round 5 found the 2,859 pins and round 6 proved all 5,164
reached pins equal::

   patch_loop: round 5: no pin told apart on 12 x 1024 fresh patterns
   patch_loop: round 5: 2377 pins proved equal, 2859 differ, 0 undecided
   patch_loop: round 6: no pin told apart on 12 x 1024 fresh patterns
   patch_loop: round 6: 5164 pins proved equal, 0 differ, 0 undecided

That patch has 3 registers and 56 cells, moves 28 pins of released cells
and one driver, and mends one released cell. The row-4 copy enables of run
Z's patch are gone. A wider run of the prover on it, over every input of
every register of the ring bridge, the ring node, the timing block and the
snapshot, and of the QR array's copy and control registers
(``--registers``), proved 6,675 pins equal and found none that differs. A
first wider run that also took the solver's registers was stopped after 18
minutes, unfinished.

Routing with other nets held
----------------------------

The router moves neighbouring wires to clear new ones (release 1.1, run
W). ``held_nets.py`` turns every other net into a special net with the
same shapes, so that the router can only go round them, and splices the
routed nets back. On partition test data (20 nets stripped of their wires
in a dense area) the first round left faults and a second round, with the
eleven held nets in them free, closed in four iterations. On trial Z0
(release 1.0's filled database before its last repair stage, the same
patch) the first round left 15 faults after 12 iterations, and the second,
with the ten held nets in them free to change, 58. It did not close, so it
is off by default (``ECO_HELD_ROUTING``), and run Z routes the changed nets
with their neighbours free, as run W did.

Run Y and run Z
---------------

Run Y is release 1.0 built again from the committed files on an empty
build folder (``make beam-final beam-abstract combiner-final``, the
partition on 8 threads, the top on 12): 1,065 s for the partition, 47 s for
its views and 12,806 s for the top, with other work beside it. Run V's
files are not kept, so run Y's database was not compared with run V's, and
run Y's top was not signed off again. The partition's sign-off on run Y,
made after run Z's sign-off had checked LVS: SIGNOFF PASS, 29 passed.

Run Z is the ECO on run Y's database, at the commits of this record. A
``make combiner-eco`` run found the patch and stopped at the diode step
(DPL-0036: 18 of 35 diodes found no free site, with the fillers in every
gap); with the fillers removed before the diodes, ``flow/combiner_eco/eco.tcl``
ran again on the same patch by its command (31 minutes on 8 threads), then
the flow's report and GDS steps (7 minutes)::

   eco: patch: 3 registers, 57 cells, 64 pins moved, 1 drivers moved, 1 released cells mended
   eco: u_ring_bridge.u_core_reset_seen.sync_q2$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_ring_node.ring_out_data\[10\]$_DFF_PN0_ ...; chain of 139 flops, 138 before
   eco: u_ring_bridge.u_core_reset_seen.sync_q1$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_ring_node.ring_out_data\[3\]$_DFF_PN0_ ...; chain of 140 flops, 139 before
   eco: u_snapshot.snap_en_vector$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_snapshot.decim_count\[5\]$_DFFE_PN0P_ ...; chain of 557 flops, 556 before
   eco: net25702 repeated by eco_repeater_0 from 966.8 um off its new load
   eco: net29271 repeated by eco_repeater_1 from 794.3 um off its new load
   eco: _014790_ repeated by eco_repeater_2 from 335.0 um off its new load
   eco: fillers removed: 98 (...)
   eco: 146 nets to route: ...
   eco: antenna: 12 nets break the rule after routing
   eco: diodes, round 1: 44 cells added
   eco: antenna: 0 nets break the rule after routing

The detailed router went from 689 faults to none in five passes on the
changed nets, and from 1,247 to none in five on the diodes' nets.

Sign-off of run Z (``signoff run signoff/combiner_eco.toml -j 8 --record``)
fails. Lines from its report::

   PASS  frozen       8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   ERROR lvs          12 of 13 items passed
           error inside/beam: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  electrical   10 of 28 items passed
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst eco_9/Y 445.8 fF (at most 26.56), eco_3/Y 257.1 fF (at most 63.18)
   FAIL  slack        62 of 69 items passed
           fail setup/func/ss_100C_1v60: -21.033 ns (at least 0), u_qr.rotation[0].u_cell.slot_4[1]$_DFF_P_/Q to u_qr.copy_factor[4][24]$_DFFE_PP_/DE; 2895 of 37004 endpoints miss
           fail hold/func/ff_n40C_1v95: -0.043967 ns (at least 0), u_solver.shadow_complete[3]$_DFF_PN0_/Q to u_timing.complete[3]$_DFF_PN0_/D; 4 of 36771 endpoints miss

   FAIL  equiv        5 of 6 items passed
           fail registers: 1551 of 14036 registers' next states differ from the synthesised netlist: u_qr.copy_active, u_qr.copy_factor[0][0], ... and 1546 more
           note: 2 registers of the final netlist have no partner: u_qr.tail_old[4], u_qr.tail_old[6]
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed

Frozen, placement, crossings, structure, routing, antenna, drc, power,
IR drop, coverage, mutants and all 24 gate-level runs on the final netlist
pass. The equivalence check finds 1,551 registers, most of them the QR
array's copy registers, whose next state differs from the patched
synthesis. Two registers that the two syntheses merge differently
(``u_qr.tail_old[4]`` and ``[6]`` in the released one) have no partner
there. The check's list of points marks all 1,551 as differing, not as
unproved, and every one of them lies in the fan-out of the copy request
(``u_qr.copy_active``, ``copy_wait``, ``copy_target``, ``occupied_copy``,
``copy_factor``, ``copy_recip``, ``float_tag``): the released net that the
patch took for the old copy request, and gave the new function, differs
from the patched synthesis's in input states that the simulation's random
patterns did not reach. Whether those states are reachable from reset was
not read. The gate-level bench passes on the final netlist, which is not a
proof. The fix is to prove each substitution and each reused net by SAT
before the patch uses it, or to take the copy request from the patched
synthesis's own cells. The RTL check fails alike, and wider: 4,164 registers' next states and
174 of 691 macro inputs (among them the address of ``u_window2``'s SRAM)
differ from the patched RTL; which of them the patch causes, and which
follow from the copy request's fan-out, was not read. The levels check
fails because no sign-off of the partition had judged its GDS when it
ran. The verdict::

   SIGNOFF FAIL combiner_eco (not signed off): 23 passed; failed: equiv, rtl, lvs, slack, clocks, electrical, levels; open: goals; not applicable: rebuilt, faults, record

``--record`` wrote run Z's figures into ``runs/signoff.csv``; they are not
committed, since run Z is not a release, so the file keeps run W's rows.

The clock check fails too: 163.35 ps of slew at tt on the clock pin of
``u_snapshot.snap_en_vector`` (at most 150), 20 pins over, because the new
flop stands 156 um from the scan neighbour whose clock leaf it joins; the
stage places a register at the mean of its data pins, not near its leaf.

The setup miss and the slew and capacitance faults come from two new nets
that the stage neither sizes nor buffers. ``eco_9``, an ``o21ai_0``, drives
the enable of the 36 copy registers of row 4 of the QR array, spread over
339 x 508 um; the patch had to give that row a new enable, while the other
rows keep theirs. ``eco_3``, a ``nor2_1``, drives the released copy-request
net, whose loads include four placement buffers. The hold misses are the
four ``u_timing.complete`` flops: their D pins left the hold buffers of the
released nets for the new logic. The LVS error asks for the partition's
sign-off on the same build, which run Y had not made when it ran. The goal
on nets routed again is 417 against the 161 planned (``signoff/pending``).

Own checks on run Z: scan shift passes (50 chains, 140 to 557 flops), the
SRAM read check passes (+2.152 ns), four-state passes; flat timing fails
as the sign-off does (setup -21.032 ns at ss, hold -0.044 ns at ff) and
adds one unconstrained endpoint in shift, ``u_core_reset_seen.sync_q1/D``,
whose data comes from the reset pin in test mode. Idle power on run Z
ended after the record's first commit: 2.84% (3.806 / 134.212 mW).

Timing of the new logic
-----------------------

``flow/combiner_eco/eco_timing.tcl`` marks every released net
do-not-touch, and every released cell but the loads of the new nets, reads
the released wires' parasitics at ss (maximum rules) and ff (minimum
rules), estimates the new nets on their pins' tree, and runs
``repair_design`` and setup and hold repair on what is left free; a
released cell that the repair resizes all the same would get its master
back (none did). New registers stand beside their scan neighbour, on its
clock leaf. The resizer's hold repair stops at the released endpoints that
it may not touch, which stand at +0.005 ns at ff, so a new endpoint came
out no better than that; ``eco_timing::hold_pins`` then puts a delay cell
ahead of each endpoint on a new net with less than 0.05 ns of hold slack,
while its setup slack keeps 1 ns. The shift constraints give ``rst_n`` an
arrival from the ring clock, so that the new synchronizer's data input,
which comes from the pin in test mode, is constrained.

The first ``make combiner-eco`` with this stage extracted the released
wires in the session that routes. The router then stopped at once with
DRT-1010 (non-orthogonal wires on dozens of released nets): the fault that
``flow/combiner/route_eco.tcl`` records for release 1.0, where extraction
in the router's session rewrote the wires that it read. The stage now
extracts the released database once, in a session of its own
(``flow/combiner/final_eco_extract.tcl``), and reads the SPEF back. A dry
run (``ECO_DRY=1``) on the proved patch gave the same timing lines as run
Z2 below up to placement.

Run Z2
------

Run Z2 is ``make combiner-eco`` from end to end on run Y's database, with
the flow files of commit e5ea5c6 (72 minutes on 8 threads: the patch loop
9, the stage 50, the flow's report and GDS steps 12)::

   patch_loop: round 6: 5164 pins proved equal, 0 differ, 0 undecided
   eco: patch: 3 registers, 56 cells, 28 pins moved, 1 drivers moved, 1 released cells mended
   eco: u_ring_bridge.u_core_reset_seen.sync_q2$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_ring_node.ring_out_data\[10\]$_DFF_PN0_ ...; chain of 139 flops, 138 before
   eco: u_ring_bridge.u_core_reset_seen.sync_q1$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_ring_node.ring_out_data\[3\]$_DFF_PN0_ ...; chain of 140 flops, 139 before
   eco: u_snapshot.snap_en_vector$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_snapshot.decim_count\[5\]$_DFFE_PN0P_ ...; chain of 557 flops, 556 before
   eco: timing before repair: worst setup slack 0.089 ns, worst hold slack -0.097 ns
   eco: timing before repair: setup endpoints failing 0, hold 5, slew pins over 0, capacitance 0
   eco: timing after repair_timing: worst setup slack 0.089 ns, worst hold slack 0.005 ns
   eco: timing repair added 12 cells: wire29418 ... wire29425 hold29426 ... hold29429
   eco: timing placed again: worst setup slack 0.089 ns, worst hold slack -0.002 ns
   eco: hold: u_timing.swap_due$_DFFE_PN0P_/D at -0.002 ns (setup 8.797 ns) gets eco_hold_029431
   eco: timing with delay cells: worst setup slack 0.089 ns, worst hold slack 0.005 ns
   eco: timing with delay cells: setup endpoints failing 0, hold 0, slew pins over 0, capacitance 0
   eco: fillers removed: 126 (...)
   eco: 149 nets to route: ...
   eco: antenna: 2 nets break the rule after routing
   eco: diodes, round 1: 18 cells added
   eco: antenna: 0 nets break the rule after routing
   eco: released cells whose pins meet other nets at the end: 33 (...)

The estimates before repair read release 1.0's own worst slacks (+0.089 ns
setup, as run V's sign-off; +0.005 ns hold) everywhere but on the new
nets. The detailed router went from 534 faults to none in ten passes on the
changed nets, and from 307 to none in four on the diodes' nets. In all 93
cells are added: 3 registers, 56 cells, 3 repeaters, 8 buffers and 5 delay
cells of the timing repair, 18 diodes. The frozen list and the goals of
``signoff/combiner_eco.toml`` follow this run.

Sign-off of run Z2 (``signoff run signoff/combiner_eco.toml -j 8
--record``, 88 minutes) fails on slew alone. Its first start stopped at
the frozen netlist check, whose list the stage had printed by pin nets
rather than by drivers (two loads of the copy-request net missing, the
moved driver listed); with the list corrected (commit cd68a09) it ran
through. Lines from its report::

   PASS  frozen       8 of 8 items passed
   FAIL  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 8 pins over; worst eco_25/Y 1.358 ns (at most 1), eco_26/C 1.358 ns (at most 1)
   PASS  slack        69 of 69 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        6 of 7 items passed
           fail nets_rerouted: 317 (at most 154)
   SIGNOFF FAIL combiner_eco (not signed off): 29 passed; failed: electrical; open: goals; not applicable: rebuilt, faults, record

Setup is +0.102 ns at ss and hold +0.008 ns at ff. Equivalence with the
patched synthesis and with the patched RTL both pass: the proved patch
holds on the layout. The eight slew pins are two nets at ss: the new net
of ``eco_25`` (a ``nor3_1``, 1.358 ns) and a released net whose driver
``_072452_`` now also feeds the new ``eco_11`` (1.309 ns). The stage's
timing had read the released SPEF for every released net, so the released
net kept its released wires without the new branch, and the new net's
input slew came from it; the estimate of the routed database shows both
(1.62 ns on ``eco_25/Y``). The goal on nets routed again reads 317
against the 154 whose pins change.

Own checks on run Z2: scan shift passes (50 chains, 140 to 557 flops),
flat timing passes in func, shift and bist at ss and ff (setup +0.103 ns,
hold +0.006 ns, shift setup +9.978 ns, no unconstrained endpoint), the
SRAM read check passes (+2.151 ns), four-state passes, idle power passes
(2.83%, 3.797 against 134.219 mW).

The next run leaves every net whose pins change out of the SPEF that the
stage reads (``flow/combiner_eco/spef_without.py``), so that those nets
are estimated with their new branches, and gives a new load on a released
net a repeater from 100 um instead of 300 (commit 9d3dc20).

Run Z3
------

Run Z3 is ``make combiner-eco`` from end to end on run Y's database at
commit 9d3dc20 (73 minutes: the patch loop 11, the stage 48, the report
and GDS steps 14). The patch is run Z2's, proved in the same six rounds.
With the changed nets estimated, the timing lines before repair show six
hold endpoints, and repair_design sees and mends the slew of the new
logic; nine released nets now feed new cells through a repeater::

   eco: net22465 repeated by eco_repeater_0 from 105.4 um off its new load
   eco: net22465 repeated by eco_repeater_1 from 103.6 um off its new load
   eco: _015690_ repeated by eco_repeater_2 from 272.0 um off its new load
   eco: u_ring_node.beat\[1\] repeated by eco_repeater_3 from 210.6 um off its new load
   eco: u_ring_node.beat\[0\] repeated by eco_repeater_4 from 210.6 um off its new load
   eco: net29168 repeated by eco_repeater_5 from 148.6 um off its new load
   eco: net25702 repeated by eco_repeater_6 from 966.8 um off its new load
   eco: net29271 repeated by eco_repeater_7 from 794.3 um off its new load
   eco: _014790_ repeated by eco_repeater_8 from 335.0 um off its new load
   eco: timing before repair: worst setup slack 0.089 ns, worst hold slack -0.064 ns
   eco: timing after repair_design: setup endpoints failing 0, hold 5, slew pins over 0, capacitance 0
   eco: timing repair added 12 cells: wire29418 ... wire29425 hold29426 ... hold29429
   eco: hold: u_timing.swap_due$_DFFE_PN0P_/D at -0.049 ns (setup 8.797 ns) gets eco_hold_029432
   eco: timing with delay cells: worst setup slack 0.089 ns, worst hold slack -0.000 ns
   eco: 155 nets to route: ...
   eco: diodes, round 1: 23 cells added
   eco: released cells whose inputs have other drivers at the end: 34 (...)

The hold endpoint left at -0.000 ns on the estimate is a released one
(``u_reg_file.bus_rdata[1]``'s scan input), which the stage may not
change; which of its nets' estimates moved it was not read. The first two repeaters feed the
new synchronizer's reset: the stage judged their distance from the
registers' logic target, before it placed them beside their scan
neighbours, where the reset net passes; the reset needs no repeater there.
The detailed router went from 506 faults to none in six passes, and from
339 to none in four on the diodes' nets. In all 104 cells are added: 3
registers, 56 cells, 9 repeaters, 8 buffers and 5 delay cells, 23 diodes.
The goals of ``signoff/combiner_eco.toml`` follow this run.

Sign-off of run Z3 (``signoff run signoff/combiner_eco.toml -j 8
--record``, 94 minutes beside the own checks and a CI run) fails on slew
alone::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst eco_31/A2 1.351 ns (at most 1), eco_42/B1 1.351 ns (at most 1)
   OPEN  goals        6 of 7 items passed
           fail nets_rerouted: 296 (at most 160)
   SIGNOFF FAIL combiner_eco (not signed off): 29 passed; failed: electrical; open: goals; not applicable: rebuilt, faults, record

Setup is +0.101 ns at ss and hold +0.007 ns at ff; equivalence with the
patched synthesis and with the patched RTL, frozen, LVS, DRC, clocks and
the 24 gate-level runs pass. The released net of run Z2's slew fault is
mended by its repeater; the four pins left are the new net of ``eco_25``
(a ``nor3_1``, 1.351 ns).

Why the stage missed it, read on run Z3's database in a session of its
own: with every net estimated on its pins' tree, ``eco_25/Y`` reads 1.615
ns at ss; with the stage's SPEF of the released wires read over those
estimates, 0.434 ns, and no slew fault anywhere. Reading the SPEF drops the
estimates of the nets that it lacks, so in runs Z2 and Z3 the stage's
repair saw the new nets without their wires, and the filter of commit
9d3dc20 mended only the released net.

Commit aa88a12 runs repair_design on the estimates alone, before the cells
are placed and again once they stand in their spots (a placed cell that it
sizes up takes a new spot), and keeps the SPEF of the released wires for
the setup and hold repair and the reports. A dry run of it on run Z3's
patch (``ECO_DRY=1``, stopped before routing) sized ``eco_25`` from
``nor3_1`` to ``nor3_4`` and ``eco_31`` up, added 14 buffers, left no new
net over the slew or capacitance limit on the estimates (the 44 pins over
are released nets, which the estimate reads longer than their extracted
wires), and gave five new endpoints delay cells; that stage has not been
routed or signed off, so ``make combiner-eco`` at that commit no longer
makes run Z3, which commit 9d3dc20 makes.

Own checks on run Z3: scan shift passes (50 chains, 140 to 557 flops),
flat timing passes in func, shift and bist at ss and ff (setup +0.102 ns,
hold +0.006 ns, shift setup +9.964 ns), the SRAM read check passes
(+2.146 ns), four-state passes; idle power passes (2.83%, 3.795 against
134.218 mW).

Not run or not checked: ``make signoff`` from a clean checkout with the
release 1.2 stage (about five hours); ``make handoff`` on run Z2 or Z3;
``signoff run --release`` at the ECO level, which cannot pass with the goal on nets routed again open; release
1.0's top sign-off on run Y; the prover over the solver's registers
(stopped unfinished).

Run Z4
------

Run Z4 is ``make combiner-eco`` from end to end on run Y's database with
the stage of commit 2377c35 and the patch that adds ``copy_held`` (66
minutes: the patch loop 9, the stage 49, the report and GDS steps 9; a
first start stopped because the new register's clock, ``qr_clk``, is a
clock gate's output, for which the stage then found no scan neighbour, and
a second because a buffer of the second repair_design stood over a
partition, farther than the stage's widest window, from any free run of
fillers; commit 2377c35 mends both). The patch was proved in seven rounds
(5,170 pins equal, none differing). The stage's lines::

   eco: patch: 4 registers, 59 cells, 28 pins moved, 1 drivers moved, 0 released cells mended
   eco: u_qr.copy_held$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_qr.init_pending$_DFFE_PN1P_ on clknet_leaf_516_qr_clk, 11.0 um away; chain of 556 flops, 555 before
   eco: u_snapshot.snap_en_vector$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_1) ahead of u_snapshot.win_addr\[1\]$_DFFE_PN0P_ on final_eco_clknet_1_6, 300.6 um away; chain of 557 flops, 556 before
   eco: timing estimated, after repair_design: setup endpoints failing 593, hold 29, slew pins over 49, capacitance 3
   eco: timing before timing repair: worst setup slack 0.089 ns, worst hold slack -0.097 ns
   eco: timing repair added 20 cells: wire29418 ... load_slew29437
   eco: second repair_design added 11 cells: wire29443 ... wire29453
   eco: hold pass added 5 cells: eco_hold_029459 ... eco_hold_429463
   eco: timing with delay cells: worst setup slack 0.089 ns, worst hold slack -0.000 ns
   eco: 187 nets to route: ...
   eco: antenna: 2 nets break the rule after routing
   eco: diodes, round 1: 25 cells added
   eco: antenna: 0 nets break the rule after routing

The estimated lines count released nets on their pins' tree, which reads
them longer than their extracted wires (the 593 setup endpoints are
released ones); the lines without "estimated" read the released SPEF. The
new ``snap_en_vector`` stands beside its scan neighbour 300.6 um from its
logic target, where run Z3 found one nearer; why the nearest matching
neighbour moved was not read. As in run Z3, the first two repeaters
(``eco_repeater_0`` and ``eco_repeater_1``) feed the new synchronizer's
reset, which needs none beside the scan neighbours. In all 133 cells are
added: 4 registers, 59 cells, 9 repeaters, 31 buffers and 5 delay cells,
25 diodes; 204 fillers give way and no released cell moves. The goals of
``signoff/combiner_eco.toml`` follow this run.

Own checks on run Z4: scan shift passes (50 chains, 140 to 557 flops, 458
s), flat timing passes in func, shift and bist at ss and ff (setup +0.099
ns, hold +0.008 ns, shift setup +9.967 ns), the SRAM read check passes
(+2.147 ns over 320 paths), four-state passes (0 of 52 control bits
unknown) and idle power passes (2.83%, 3.795 against 134.250 mW; 7,676 s
beside the sign-off and a CI run).

Sign-off of run Z4 (``signoff run signoff/combiner_eco.toml -j 8
--record`` on the files of commit 7a3ab23, 116 minutes beside the own
checks and a CI run) leaves only the goal on nets routed again open::

   PASS  electrical   28 of 28 items passed
   PASS  slack        69 of 69 items passed
   PASS  frozen       8 of 8 items passed
   OPEN  goals        6 of 7 items passed
           fail nets_rerouted: 445 (at most 192)
   SIGNOFF OPEN combiner_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Setup is +0.097 ns at ss and hold +0.010 ns at ff; equivalence with the
patched synthesis and with the patched RTL, the RTL check, frozen (4 clock
tree and 143 netlist changes, all listed), LVS, DRC, clocks, IR drop,
crossings, the 12 bench runs and the 24 gate-level runs, mutants and
coverage pass. The slew fault of runs Z2 and Z3 is gone: repair_design on
the estimates before and after placement (commit aa88a12) sized the new
cells and buffered their nets. The router moved 445 nets in all: 835
faults after its first pass over the new wires and 323 after the diodes,
cleared by moving neighbouring wires (``signoff/pending``). The run wrote
its 23 figures to ``runs/signoff.csv`` in place of run W's.

.. image:: combiner_eco_1_2.png

The picture shows the part of the top that holds the new cells (boxes) on
run Z4's GDS.

Not run or not checked on run Z4: ``make handoff``, which needs release
1.0's top sign-off of the same build (not run on run Y); ``make signoff``
from a clean checkout with the release 1.2 stage; ``signoff run
--release`` at the ECO level, which cannot pass with the goal on nets
routed again open.
