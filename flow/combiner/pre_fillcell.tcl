# Before the fillers, in the fill stage's own session (PRE_FILLCELL_TCL):
# every signal net routed again in detail on its stored guides, then diodes
# on the nets that break the antenna rule, routed in turn.
#
# Why: extract_parasitics rewrites every wire of the database in its own
# order and drops the router's patches (the rectangles that meet the
# minimum-area rule), and the ECO stage extracts in the router's session
# after its last route (flow/combiner/route_eco.tcl). In run S the routed
# database had none of the 6,036 patches that the nets' wires held before
# the ECO stage's first extraction, and sign-off's router check found 1,644
# minimum-area markers on met3. A router in a new session stopped on those
# wires with DRT-1010 (non-orthogonal wire) on 62 nets (Top routing, run S).
# The ECO stage's netlist, placement and guides are kept; only the wires are
# laid again, and no extraction runs in this session.
source $::env(COMBINER_FLOW)/route_eco.tcl

set patch_args ""
append_env_var patch_args dbProcessNode -db_process_node 1
append_env_var patch_args OR_SEED -or_seed 1
append_env_var patch_args OR_K -or_k 1
append_env_var patch_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var patch_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var patch_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var patch_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var patch_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append patch_args " -verbose 1"
# route_eco::route reads the router's arguments from here
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt] $patch_args]

set block [ord::get_db_block]
set removed 0
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        incr unguided
    }
    odb::dbWire_destroy $wire
    incr removed
}
if {$unguided > 0} {
    error "pre_fillcell: $unguided routed nets have no stored guide"
}
route_eco::say "fill stage: the wires of $removed signal nets removed, routed again on their guides"

set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
route_eco::route $block

# diodes where the new wires break the antenna rule, every placed cell held
for {set round 1} {$round <= $route_eco::antenna_rounds} {incr round} {
    set nets [route_eco::antenna_nets]
    route_eco::say "fill stage: $nets nets break the antenna rule"
    if {$nets == 0} {
        break
    }
    set state [route_eco::snapshot $block]
    route_eco::say "fill stage, diodes round $round: [route_eco::diodes $block] cells added"
    set dirty [route_eco::dirty_nets $block $state]
    route_eco::say "fill stage, diodes round $round: [dict size $dirty] nets to route, [route_eco::remove_wires $dirty] wires removed"
    route_eco::route $block
}
route_eco::say "fill stage, at the end: [route_eco::antenna_nets] nets break the antenna rule"
if {![design_is_routed]} {
    error "pre_fillcell: the design has unrouted nets after routing again"
}
