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
    # the delay cell of the stage's own hold pass, as release 1.0's ECO
    # stage has it (flow/combiner/final_eco.tcl), and the setup slack that
    # a pin must keep beside it
    variable hold_cell sky130_fd_sc_hd__clkdlybuf4s15_1
    variable hold_pin_margin 0.05
    variable hold_setup_room 1.0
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

# The released wires' parasitics, extracted from the released database in a
# session of its own (flow/combiner/final_eco_extract.tcl): extraction in
# the session that routes rewrote the wires that it read, and the router
# then stopped with DRT-1010 on non-orthogonal wires (the first run of this
# stage, which extracted in its own session). Every net is estimated on its
# pins' tree first, so the new nets keep their estimates. The nets of the
# list estimated (those whose pins the ECO changed) are left out of the
# SPEF (flow/combiner_eco/spef_without.py): run Z2 read a released net that
# had gained a far load with its released wires only, saw no slew fault,
# and sign-off then read 1.309 ns at ss on it (limit 1), and 1.358 ns on a
# new net that it fed.
proc eco_timing::parasitics {{estimated {}}} {
    variable extracted
    set dir $::env(RESULTS_DIR)/eco_spef
    # once in each run of the stage, whatever an earlier run left
    if {![info exists extracted]} {
        set extracted 1
        file delete -force $dir
        file mkdir $dir
        set ::env(ODB) $::env(START_ODB)
        set ::env(SPEF_DIR) $dir
        set log $::env(REPORTS_DIR)/eco_extract.log
        say "extraction of the released database in its own session, log [file tail $log]"
        exec [info nameofexecutable] -no_init -no_splash -exit flow/combiner/final_eco_extract.tcl >& $log
        foreach corner {slow fast} {
            if {![file exists $dir/$corner.spef]} {
                error "eco: no $corner.spef from the extraction session"
            }
        }
    }
    set_wire_rc -signal -resistance $::route_eco::wire_resistance -capacitance $::route_eco::wire_capacitance
    set_wire_rc -clock -resistance $::route_eco::wire_resistance -capacitance $::route_eco::wire_capacitance
    estimate_parasitics -placement
    set list $dir/estimated.list
    set out [open $list w]
    puts $out [join $estimated "\n"]
    close $out
    foreach corner {slow fast} {
        say [exec $::env(PYTHON) flow/combiner_eco/spef_without.py $dir/$corner.spef $list $dir/${corner}_kept.spef]
        read_spef -corner $corner $dir/${corner}_kept.spef
    }
}

# names of the nets whose pins the ECO changed so far (route_eco's
# snapshot in the global state)
proc eco_timing::changed_nets {block} {
    return [lmap net [dict values [route_eco::dirty_nets $block $::state]] {$net getName}]
}

proc eco_timing::report {label} {
    say [format "timing %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    say "timing $label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min],\
slew pins over [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
    if {[sta::endpoint_violation_count min] > 0} {
        report_checks -path_delay min -group_path_count 5 -format end
    }
}

# Released cells are do-not-touch but for the loads of the free nets, where
# a buffer may go in before them; every released net but the free ones too.
# Returns each instance's master, to find what the repair added or resized.
proc eco_timing::hold_released {block new free_nets} {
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
    return $before
}

# the instances that the repair added; a released cell that it resized all
# the same gets its master back
proc eco_timing::release {block new before} {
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

# new: sorted instance names of the patch's cells; free_nets: sorted names
# of the nets that the resizer may change. Returns the instances that the
# repair added.
proc eco_timing::repair {block new free_nets} {
    variable slew_margin
    variable cap_margin
    variable setup_margin
    variable hold_margin
    variable max_wire_length
    read_sdc $::env(ECO_SDC)
    # slew and capacitance on the estimates alone: reading a SPEF drops the
    # estimates of the nets that it lacks, so with the released SPEF read
    # the new nets had no wire, and run Z3's sign-off found eco_25's new
    # net at 1.351 ns of slew at ss (1.615 ns estimated, 0.434 ns with the
    # SPEF read)
    set before [hold_released $block $new $free_nets]
    set_wire_rc -signal -resistance $::route_eco::wire_resistance -capacitance $::route_eco::wire_capacitance
    set_wire_rc -clock -resistance $::route_eco::wire_resistance -capacitance $::route_eco::wire_capacitance
    estimate_parasitics -placement
    report "estimated, before repair"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    report "estimated, after repair_design"
    parasitics [changed_nets $block]
    report "before timing repair"
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning -skip_pin_swap \
        -skip_buffer_removal -max_passes 20
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    report "after repair_timing"
    return [release $block $new $before]
}

# hold repair again once the cells stand where they go
proc eco_timing::hold_pass {block new free_nets} {
    variable hold_margin
    set before [hold_released $block $new $free_nets]
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    report "after the second hold repair"
    return [release $block $new $before]
}

# The resizer's hold repair stops at the released endpoints that it may not
# touch, which stand at +0.005 ns at ff, so new endpoints came out of it no
# better than that, and u_timing.swap_due's input read -0.002 ns once the
# cells stood in their places. Here each endpoint on a free net (new_nets,
# a dict) with less than hold_pin_margin of hold slack gets a delay cell
# ahead of it, while its setup slack leaves hold_setup_room; up to three
# rounds. Returns the delay cells.
proc eco_timing::hold_pins {block new_nets} {
    variable hold_cell
    variable hold_pin_margin
    variable hold_setup_room
    set added {}
    for {set round 1} {$round <= 3} {incr round} {
        # names and slacks first: the path ends go stale once a cell goes in
        set wanted {}
        foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_pin_margin] {
            set name [get_full_name [$end pin]]
            set slash [string last / $name]
            if {$slash < 0} {
                continue
            }
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set load [$block findInst $inst_name]
            if {$load eq "NULL"} {
                # the database keeps some names with escaped brackets
                set load [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$load eq "NULL"} {
                error "eco: no instance $inst_name in the database"
            }
            set iterm [$load findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $new_nets [[$iterm getNet] getName]]} {
                continue
            }
            # the path end's slack is in seconds
            lappend wanted [list $name $load [expr {[$end slack] * 1e9}]]
        }
        set inserted 0
        foreach item $wanted {
            lassign $item name load slack
            # in ns; a setup search makes the path ends above stale too
            set setup [get_property [get_pins [string map {[ \\[ ] \\]} $name]] slack_max]
            if {$setup < $hold_setup_room} {
                say [format "hold: %s at %.3f ns, setup slack %.3f ns leaves no room for a delay cell" $name $slack $setup]
                continue
            }
            set index [llength $added]
            lassign [route_eco::centre $load] x y
            set pin [get_pins [string map {[ \\[ ] \\]} $name]]
            set result [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
            # the command appends a number to the names that it is given, so
            # the new cell is found as the load's driver
            set out [[$load findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
            set cell NULL
            foreach other [$out getITerms] {
                if {[$other isOutputSignal]} {
                    set cell [$other getInst]
                }
            }
            if {$cell eq "NULL" || [[$cell getMaster] getName] ne $hold_cell} {
                error "eco: no delay cell drives $name after insert_buffer (it returned '$result')"
            }
            lappend added $cell
            dict set new_nets [$out getName] 1
            incr inserted
            say [format "hold: %s at %.3f ns (setup %.3f ns) gets %s" $name $slack $setup [$cell getName]]
        }
        if {!$inserted} {
            break
        }
    }
    return $added
}

# slew and capacitance again on the estimates alone, once the cells stand
# where they go
proc eco_timing::design_pass {block new free_nets} {
    variable slew_margin
    variable cap_margin
    variable max_wire_length
    set before [hold_released $block $new $free_nets]
    estimate_parasitics -placement
    report "estimated, placed"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    report "estimated, after the second repair_design"
    return [release $block $new $before]
}
