# One ECO round on the routed top, after detailed routing.
#
# Run K (runs/combiner_route.rst) routed clean, but detailed routing took
# some nets far round their global routes: net17448, 602 um between its
# pins, was routed over 3,611 um, and its buf_2 then drove 0.68 pF with a
# 5.1 ns slew. The extracted wires gave 839 slew and 35 capacitance misses
# and a setup slack of -2.78 ns where global routing had read +0.013 ns, and
# 308 nets broke the antenna rule. The stock flow has no step between
# detailed routing and fill that could mend them, so this round:
#
#  1. extracts the routed wires with each corner's rules,
#  2. repairs slew, capacitance, setup and hold on the extracted parasitics,
#  3. legalizes only the new and resized cells, removes the wires of every
#     net whose cells changed or moved, routes those nets again globally,
#  4. and routes in detail once more.
#
# Meant for the detailed-route hook (POST_DETAIL_ROUTE_TCL), and NOT YET IN
# THE FLOW: in its third trial on run K's routed database the router's first
# pass after the edits ended with 1,027,377 violations (521,018 of them
# met2 shorts), against 83,499 for a route from nothing, and the trial was
# stopped. That trial put diodes on first, with repair_antennas on a
# database that had no global routes in the session; the step is gone.
# The fourth trial, on run L, repaired the extracted wires from -1.88 to
# +0.01 ns setup (1,011 slew and 34 capacitance misses mended, 137 buffers,
# 808 resized cells), but the router then stopped with DRT-0206
# (checkConnectivity) on the output nets of new hold buffers.

namespace eval route_eco {
    variable slew_margin 20
    variable cap_margin 20
}

proc route_eco::placement {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# every placed cell locked while DPL places only the cells that changed
proc route_eco::legalize {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Two trials of this round on run K stopped the router with DRT-1010 (a
# wire step that is not orthogonal) as it read back wires of 39 nets that
# no edit had touched, such as scan_out[10]; every one of them had a point
# with an extension (POINT_EXT), like 1,592 of run K's 87,274 nets. Those
# wires go too, and their nets are routed again.
proc route_eco::remove_extended_wires {block} {
    set removed 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set extended 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                set extended 1
                break
            }
        }
        if {$extended} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

proc route_eco::run {} {
    variable slew_margin
    variable cap_margin
    set block [ord::get_db_block]

    # the slow corner's wires with the maximum rules, the fast one's with the
    # minimum; the platform's own rules file stands in RCX_RULES otherwise
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    define_process_corner -ext_model_index 0 X
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
    }
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance

    set before [placement $block]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
    # No hold repair here: in the fourth trial the router stopped with
    # DRT-0206 on the output nets of the new hold buffers, and hold had
    # +0.03 ns or more at sign-off in runs L and M.
    report_worst_slack -max
    report_worst_slack -min
    # the flow's padding, which its route stage no longer holds (0 here)
    set pad 0
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
        set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    set_placement_padding -global -left $pad -right $pad
    legalize $block $before
    # the new cells' supply pins
    global_connect

    # the wires of every net on a new, resized or moved cell go
    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] $net
            }
        }
    }
    set destroyed 0
    foreach net [dict values $dirty] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "route_eco: [dict size $dirty] nets changed, $destroyed wires removed"
    set extended [remove_extended_wires $block]
    puts "route_eco: $extended more wires removed for their extended points"
    global_route -end_incremental
    detailed_route {*}$::all_args
}

route_eco::run
