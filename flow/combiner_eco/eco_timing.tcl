# Timing of the ECO's new logic, sourced by flow/combiner_eco/eco.tcl.
#
# Run Z put the patch's cells in with the masters of the patched synthesis
# and no repair: one o21ai_0 drove 36 enables over 340 x 510 um (setup
# -21.033 ns at ss), a nor2_1 drove the copy request's released tree root
# (257 fF against 63), and the four u_timing.complete inputs, which had
# left their hold buffers on the released nets, missed hold by 0.044 ns at
# ff. Here every released net is marked do-not-touch, and every released
# cell but the loads of new nets, so that the resizer may change only the
# new cells and the nets that they drive, and repair_design, then setup and
# hold repair, run at both corners of the flow on the released wires as
# extracted and the new nets' estimates.
#   ECO_SLOW_LIBS, ECO_FAST_LIBS  the flow's Liberty lists of each corner
#   ECO_SDC                       release 1.0's final constraints

namespace eval eco_timing {
    variable slew_margin 20
    variable cap_margin 20
    # the estimate of a new net is its pins' tree; sign-off reads routed
    # wires, which run longer
    variable setup_margin 0.3
    variable hold_margin 0.1
    variable max_wire_length 400
}

proc eco_timing::say {text} {
    puts "eco: $text"
}

# Liberty is read before the database, so that the timer links its cells
proc eco_timing::libraries {} {
    define_corners slow fast
    foreach lib $::env(ECO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(ECO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc eco_timing::report {label} {
    say [format "timing %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    say "timing $label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min],\
slew pins over [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
}

# new: sorted instance names of the patch's cells; free_nets: sorted names
# of the nets that the resizer may change. Released cells are do-not-touch
# but for the loads of those nets, where a buffer may go in before them; a
# released cell that the repair resizes all the same gets its master back.
# Returns the instances that the repair added.
proc eco_timing::repair {block new free_nets} {
    variable slew_margin
    variable cap_margin
    variable setup_margin
    variable hold_margin
    variable max_wire_length
    read_sdc $::env(ECO_SDC)
    # released wires as extracted, new ones on their pins' tree
    # (flow/combiner/route_eco.tcl)
    route_eco::extract eco
    set before [dict create]
    set loads [dict create]
    foreach name $free_nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            dict set loads [[$iterm getInst] getName] 1
        }
    }
    set held_insts 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before $name [[$inst getMaster] getName]
        if {[lsearch -exact -sorted $new $name] < 0 && ![dict exists $loads $name]} {
            $inst setDoNotTouch 1
            incr held_insts
        }
    }
    set held_nets 0
    foreach net [$block getNets] {
        if {[lsearch -exact -sorted $free_nets [$net getName]] < 0} {
            $net setDoNotTouch 1
            incr held_nets
        }
    }
    say "timing: $held_insts released instances and $held_nets nets do-not-touch; [llength $new] instances\
and [llength $free_nets] nets free"
    report "before repair"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    report "after repair_design"
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning -skip_pin_swap \
        -skip_buffer_removal -max_passes 20
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    report "after repair_timing"
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
        } elseif {[lsearch -exact -sorted $new $name] < 0 && [dict get $before $name] ne [[$inst getMaster] getName]} {
            say "timing: $name, released, resized to [[$inst getMaster] getName]; its master goes back"
            $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
        }
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    return $added
}
