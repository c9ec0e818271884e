# The ECO stage of the top, on the routed and filled database, in the
# session of the flow's density-fill step (POST_DENSITY_FILL_TCL; that step
# only copies 5_route.odb to 6_1_fill.odb here, and this stage writes
# 6_1_fill.odb again). It is the flow's only step between detailed routing
# and the final report.
#
# Why here: until run S the ECO stage ran in the detailed router's session,
# and its extractions dropped the router's minimum-area patches, so the
# fill stage had to lay every signal wire again (flow/combiner/route_eco.tcl
# says how that was found). Here no extraction runs in the session that
# routes: each pass writes the database, extracts it in a session of its
# own (flow/combiner/final_eco_extract.tcl) and reads the parasitics back.
#
# What it mends, and why (Top routing, runs T and U):
#  - setup, slew and capacitance misses on the routed wires (run S before
#    its ECO: -0.165 ns, 130 slew pins) and the nets that break the antenna
#    rule (167);
#  - the clk port's net, from its pin on the south edge over 1,554 um to the
#    root buffer and the first delay buffer, driven by the port's driving
#    cell (buf_4 in the SDC): 1.341 ns of slew at ss against 1 ns in run S;
#  - clock nets whose sinks lie far from their driver: in run S the clock
#    gates' clock pins sat on long delay-buffer nets (u_gate_beam0 0.730 ns
#    at ss, 0.452 ns at tt), and the router-session stage's copies of leaf
#    drivers stood at most 100 um from the driver, with the diodes of the
#    pins that moved left on the old net (delaynet_11_clk reached 1,290 um
#    beyond its one gate for three such diodes);
#  - the memory clock's macro-tree net, one clkbuf_16 over 1,224 x 1,632 um
#    to five SRAM clock buffers (1.024 ns at ss), and data nets that
#    repair_design leaves over the limit.
#
# The stage:
#  1. reads the parasitics of the routed database, at ss with the maximum
#     rules and at ff with the minimum rules, each via cut with the kit's
#     resistance; puts diodes on the nets that break the antenna rule;
#  2. clock passes, each routed and extracted before the next: a clock
#     input port whose loads see more than port_slew gets a clkbuf_16
#     beside its pin (the whole tree moves by the same amount, and the
#     SDC's port delays count from the mean clock arrival); the output
#     gate's last delay buffer goes (route_eco::bypass_gate_delay); a diode
#     on a clock net more than diode_reach from every other pin of it goes;
#     each clock net driven by a clock buffer whose register, gate or macro
#     clock pins see more than sink_slew at ss is mended without a new stage:
#     where its sinks fall into two groups further apart than split_gap, a
#     copy of the driver, fed from the driver's input, stands beside the
#     far group and takes it with its diodes; where the driver stands among
#     many sinks, a copy takes the half beyond the median; otherwise the
#     driver moves beside its sinks and the long wire goes to its input
#     net, whose loads are buffer inputs; a net whose buffer inputs see more
#     than other_slew gets a repeater halfway to its far group, since moving
#     that wire up the tree only lengthens the net above (run T's trial on
#     the memory clock's macro tree);
#  3. repair rounds, each routed and extracted: repair_design, a buf_16
#     halfway along each long data net still over other_slew, then setup
#     and hold repair;
#  4. diodes in up to antenna_rounds rounds, and the fillers again.
# A pass places the new and changed cells with every other cell held,
# removes the wires of every net whose pins changed or moved and routes
# those nets globally and in detail.
# FINAL_ECO_DRY=1 stops before the first detailed route and writes nothing.
source $::env(COMBINER_FLOW)/route_eco.tcl

namespace eval final_eco {
    # slew at ss over which a clock net is mended (ns); sign-off's clock
    # slew limit is 150 ps at tt, and the clock pins over it in run S read
    # 1.5 to 1.6 times their tt slew at ss, so 0.21 ns stands for about
    # 135 ps at tt
    variable sink_slew 0.21
    variable other_slew 0.80
    variable port_slew 0.80
    variable diode_reach 30
    variable split_gap 40
    # a driver closer than this to where it would move stays (um)
    variable move_min 20
    # clock passes, each routed and extracted
    variable rounds 4
    variable buffer_master sky130_fd_sc_hd__clkbuf_16
    variable data_master sky130_fd_sc_hd__buf_16
    variable data_span 200
    variable hold_cell sky130_fd_sc_hd__clkdlybuf4s15_1
    variable hold_setup_room 1.0
    variable slew_margin 20
    variable cap_margin 20
    # as the router-session stage of run S had them: in run U, with 0.05 and
    # 0.02, setup came out at +0.053 ns and one hold endpoint, which the
    # repair read as met on its estimate, at -0.020 ns once routed
    variable setup_margin 0.1
    variable hold_margin 0.05
    variable repair_rounds 2
    variable antenna_rounds 3
    variable dry [expr {[info exists ::env(FINAL_ECO_DRY)] && $::env(FINAL_ECO_DRY)}]
}

proc final_eco::say {text} {
    puts "final_eco: $text"
}

# --- parasitics ---------------------------------------------------------

proc final_eco::parasitics {odb tag} {
    set dir $::env(RESULTS_DIR)/final_eco
    file mkdir $dir
    set ::env(ODB) $odb
    set ::env(SPEF_DIR) $dir
    set exe [info nameofexecutable]
    if {[info exists ::env(OPENROAD_EXE)]} {
        set exe $::env(OPENROAD_EXE)
    }
    set log $::env(LOG_DIR)/6_1_eco_extract_$tag.log
    # a trial may read the files of an earlier trial on the same database
    if {$tag eq "before" && [info exists ::env(FINAL_ECO_REUSE_SPEF)] && $::env(FINAL_ECO_REUSE_SPEF)} {
        say "trial: the parasitics of an earlier extraction are read again"
    } else {
        say "extraction of [file tail $odb] in its own session, log [file tail $log]"
        file delete $dir/slow.spef $dir/fast.spef
        exec $exe -no_init -no_splash -exit $::env(COMBINER_FLOW)/final_eco_extract.tcl >& $log
    }
    foreach corner {slow fast} {
        if {![file exists $dir/$corner.spef]} {
            error "final_eco: no $corner.spef from the extraction session"
        }
    }
    # every net on its pins' tree first, which also empties the estimator's
    # list of changed nets (the repair stops with EST-0104 while it holds
    # any), then the extracted wires over those estimates
    set_wire_rc -signal -resistance $route_eco::wire_resistance -capacitance $route_eco::wire_capacitance
    set_wire_rc -clock -resistance $route_eco::wire_resistance -capacitance $route_eco::wire_capacitance
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $dir/$corner.spef
    }
}

# no setup, hold, slew or capacitance miss on the parasitics read
proc final_eco::clean {} {
    return [expr {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

proc final_eco::report {label} {
    say "timing $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    say "$label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
    say "$label: slew pins over [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
    variable sink_slew
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $sink_slew} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    say [format "%s: %d clock pins over %.2f ns at ss, worst %.3f ns at %s" $label $over $sink_slew $worst $worst_pin]
    variable dry
    if {$dry} {
        report_checks -path_delay min -group_path_count 40 -format end -digits 3
        report_checks -path_delay min -digits 3
        if {[info exists ::env(FINAL_ECO_PROBE)]} {
            report_checks -path_delay min -through [get_pins $::env(FINAL_ECO_PROBE)] -format full_clock_expanded -digits 3 -fields {slew cap fanout}
        }
    }
}

# --- pins and places ----------------------------------------------------

proc final_eco::is_diode {iterm} {
    return [string match *diode* [[[$iterm getInst] getMaster] getName]]
}

proc final_eco::pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc final_eco::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the net's loads other than diodes
proc final_eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_diode $iterm]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

proc final_eco::sta_pin {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the slew that a load may see: clock pins of registers, clock gates and
# macros get sink_slew, other inputs (clock buffers, the tree's dummy loads)
# other_slew
proc final_eco::limit {iterm} {
    variable sink_slew
    variable other_slew
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return $sink_slew
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        return $sink_slew
    }
    return $other_slew
}

# the worst ratio of slew to limit over the net's loads, and the load
proc final_eco::worst {net} {
    set worst 0.0
    set at ""
    foreach iterm [loads $net] {
        set pin [sta_pin $iterm]
        if {$pin eq ""} {
            continue
        }
        set ratio [expr {[get_property $pin slew_max] / [limit $iterm]}]
        if {$ratio > $worst} {
            set worst $ratio
            set at $iterm
        }
    }
    return [list $worst $at]
}

proc final_eco::name_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# a new cell on two nets, placed at xy (dbu, its lower-left corner moved
# so that the cell's centre is there)
proc final_eco::new_cell {block master name in out xy} {
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $in
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $out
        }
    }
    place_at $inst $xy
    return $inst
}

proc final_eco::place_at {inst xy} {
    set master [$inst getMaster]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[lindex $xy 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $xy 1] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# --- 2. clock input ports ------------------------------------------------

proc final_eco::port_buffers {block} {
    variable port_slew
    variable buffer_master
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set slew 0.0
        foreach iterm [loads $net] {
            set pin [sta_pin $iterm]
            if {$pin ne ""} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        if {$slew <= $port_slew} {
            say [format "clock port %s: %.3f ns at its loads, left alone" [$bterm getName] $slew]
            continue
        }
        set name [$bterm getName]
        set out [odb::dbNet_create $block final_eco_${name}_buffered]
        $out setSigType CLOCK
        set moved 0
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $out
            incr moved
        }
        set box [$bterm getBBox]
        set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inst [new_cell $block $master final_eco_${name}_buffer $net $out $xy]
        lassign [route_eco::centre $inst] bx by
        set micron [$block getDbUnitsPerMicron]
        say [format "clock port %s: %.3f ns at its loads; %s beside its pin at (%.1f, %.1f) drives its %d loads" \
            $name $slew [$inst getName] [expr {double($bx) / $micron}] [expr {double($by) / $micron}] $moved]
        incr count
    }
    return $count
}

# --- 3. diodes left on clock nets -------------------------------------------

proc final_eco::stray_diodes {block} {
    variable diode_reach
    set reach [expr {$diode_reach * [$block getDbUnitsPerMicron]}]
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set others {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[is_diode $iterm]} {
                lappend diodes $iterm
            } else {
                lappend others [pin_xy $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set gone 0
        foreach diode $diodes {
            set xy [pin_xy $diode]
            set near 0
            foreach other $others {
                if {[distance $xy $other] <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                set inst [$diode getInst]
                $diode disconnect
                odb::dbInst_destroy $inst
                incr gone
            }
        }
        if {$gone > 0} {
            say "clock net [$net getName]: $gone diodes with no pin of the net within $diode_reach um removed"
            incr removed $gone
        }
    }
    return $removed
}

# --- 4. clock nets with slow sinks -----------------------------------------

# the centroid of the pins, and the pin nearest to it (a legal spot: the
# centroid can fall on a macro)
proc final_eco::spot {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        incr sx $x
        incr sy $y
    }
    set centroid [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
    set best ""
    set best_distance -1
    foreach iterm $iterms {
        set d [distance [pin_xy $iterm] $centroid]
        if {$best_distance < 0 || $d < $best_distance} {
            set best_distance $d
            set best [pin_xy $iterm]
        }
    }
    return $best
}

proc final_eco::nearest {iterm places} {
    set xy [pin_xy $iterm]
    set best -1
    foreach place $places {
        set d [distance $xy $place]
        if {$best < 0 || $d < $best} {
            set best $d
        }
    }
    return $best
}

# moves the loads far to the net to, each diode with the pins that it
# stands nearest to; returns the diodes moved
proc final_eco::move_group {net driver loads far to} {
    set stay [list [pin_xy $driver]]
    set go {}
    foreach iterm $loads {
        if {$iterm in $far} {
            lappend go [pin_xy $iterm]
        } else {
            lappend stay [pin_xy $iterm]
        }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm] && [nearest $iterm $go] < [nearest $iterm $stay]} {
            lappend diodes $iterm
        }
    }
    foreach iterm [concat $far $diodes] {
        $iterm disconnect
        $iterm connect $to
    }
    return $diodes
}

proc final_eco::mend_net {block net driver tag repeat {master ""}} {
    variable split_gap
    variable move_min
    set micron [$block getDbUnitsPerMicron]
    set buffer [$driver getInst]
    set loads [loads $net]
    set here [pin_xy $driver]
    # two groups along the longer side of the loads' box, cut at the widest
    # gap between neighbours
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$horizontal ? $x : $y}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set cut 0
    set widest -1
    for {set i 1} {$i < [llength $keyed]} {incr i} {
        set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set split [expr {[llength $loads] >= 2 && $widest > $split_gap * $micron}]
    if {$split || $repeat} {
        set low {}
        foreach item [lrange $keyed 0 [expr {$cut - 1}]] {
            lappend low [lindex $item 1]
        }
        set high {}
        foreach item [lrange $keyed $cut end] {
            lappend high [lindex $item 1]
        }
        set far $high
        if {!$split} {
            set far $loads
        } elseif {[distance [spot $low] $here] > [distance [spot $high] $here]} {
            set far $low
        }
        set copy_net [odb::dbNet_create $block [expr {[$net getSigType] eq "CLOCK" ? "final_eco_clknet_${tag}" : "final_eco_net_${tag}"}]]
        $copy_net setSigType [$net getSigType]
        set xy [spot $far]
        if {$repeat} {
            # a repeater halfway to the far group, fed from the net itself
            set input $net
            set xy [list [expr {([lindex $here 0] + [lindex $xy 0]) / 2}] [expr {([lindex $here 1] + [lindex $xy 1]) / 2}]]
            if {$master eq ""} {
                set master $final_eco::buffer_master
            }
            set copy [new_cell $block [[ord::get_db] findMaster $master] final_eco_rep_${tag} $input $copy_net $xy]
        } else {
            set input [[route_eco::input_iterm $buffer] getNet]
            set copy [new_cell $block [$buffer getMaster] final_eco_clk_${tag}_[$buffer getName] $input $copy_net $xy]
        }
        set diodes [move_group $net $driver $loads $far $copy_net]
        say [format "  %s: %s %s takes %d of %d loads and %d diodes, %.0f um away" [$net getName] [expr {$repeat ? "a repeater" : "a copy"}] [$copy getName] \
            [llength $far] [llength $loads] [llength $diodes] [expr {double([distance $xy $here]) / $micron}]]
        return 1
    }
    set xy [spot $loads]
    set moved [distance $xy $here]
    if {$moved < $move_min * $micron} {
        if {[llength $loads] < 4} {
            say "  [$net getName]: its driver already stands beside its loads; left alone"
            return 0
        }
        # a large leaf with its driver among its loads: a copy takes the
        # half beyond the median along the longer side
        set half [expr {[llength $keyed] / 2}]
        set far {}
        foreach item [lrange $keyed $half end] {
            lappend far [lindex $item 1]
        }
        set copy_net [odb::dbNet_create $block final_eco_clknet_${tag}]
        $copy_net setSigType CLOCK
        set input [[route_eco::input_iterm $buffer] getNet]
        set copy_xy [spot $far]
        set copy [new_cell $block [$buffer getMaster] final_eco_clk_${tag}_[$buffer getName] $input $copy_net $copy_xy]
        set diodes [move_group $net $driver $loads $far $copy_net]
        say [format "  %s: its driver stands among its loads; a copy %s takes %d of %d loads and %d diodes" \
            [$net getName] [$copy getName] [llength $far] [llength $loads] [llength $diodes]]
        return 1
    }
    place_at $buffer $xy
    # the estimator sees a moved cell only through its connections
    foreach iterm [$buffer getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            $iterm connect $pin_net
        }
    }
    say [format "  %s: driver %s moved %.0f um, beside its %d loads" [$net getName] [$buffer getName] \
        [expr {double($moved) / $micron}] [llength $loads]]
    return 1
}

proc final_eco::clock_round {block round} {
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [route_eco::driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        if {![regexp {__(clkbuf|buf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # a port's buffer stays beside its pin: a copy or a move would lay
        # the long wire on the port's net again
        if {[string match final_eco_*_buffer [[$driver getInst] getName]]} {
            continue
        }
        if {[llength [loads $net]] == 0} {
            continue
        }
        lassign [worst $net] ratio at
        if {$ratio > 1.0} {
            lappend slow [list $net $driver $ratio $at]
        }
    }
    set mended 0
    set count 0
    foreach entry [lsort -real -decreasing -index 2 $slow] {
        lassign $entry net driver ratio at
        say [format "round %d: clock net %s, %s at %.2f of its limit" $round [$net getName] [name_of $at] $ratio]
        # slow clock pins: a copy or a move, which add no stage; slow
        # buffer inputs: a repeater, since moving their wire up the tree
        # only lengthens the net above (the memory clock's macro tree in the
        # first trial of run T)
        set repeat [expr {[limit $at] != $final_eco::sink_slew}]
        incr mended [mend_net $block $net $driver ${round}_[incr count] $repeat]
    }
    return [list [llength $slow] $mended]
}

# --- data nets that repair_design leaves slow -------------------------------

# In run U, repair_design left one data net over the slew limit in both
# rounds: net26839, 573 um from a buf_16 to one load, routed over 1,622 um
# on met1 and met2 (1.036 ns at ss with the stage's parasitics). A net of
# the signal kind whose pins span more than data_span um and whose loads
# see more than other_slew gets a buf_16 halfway to its far loads, which
# takes them.
proc final_eco::data_nets {block round} {
    variable other_slew
    variable data_span
    set span [expr {$data_span * [$block getDbUnitsPerMicron]}]
    set mended 0
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $span} {
            continue
        }
        set driver [route_eco::driver_iterm $net]
        if {$driver eq "" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [loads $net]
        if {[llength $loads] == 0} {
            continue
        }
        set worst 0.0
        set at ""
        foreach iterm $loads {
            set pin [sta_pin $iterm]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set at $iterm
            }
        }
        if {$worst <= $other_slew} {
            continue
        }
        say [format "repair round %d: data net %s, %.3f ns at %s" $round [$net getName] $worst [name_of $at]]
        incr mended [mend_net $block $net $driver d${round}_[incr count] 1 $final_eco::data_master]
    }
    return $mended
}

# --- hold endpoints that the repair reads as met ---------------------------

# In runs U and U2 one scan-data endpoint (u_capture.t1_data[26]/SCD, fed
# straight from u_snapshot.new_vector[10]) missed hold by 0.020 ns on the
# extracted wires in every round, while repair_timing -hold, once it had
# estimated the changed nets, read it as met (+0.042 ns) and left it. The
# endpoints that miss hold on the extracted wires are read before the
# repair, and each one with at least hold_setup_room of setup slack gets a
# delay cell right ahead of its pin after it.
proc final_eco::hold_endpoints {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

proc final_eco::hold_delays {block ends round} {
    variable hold_cell
    variable hold_setup_room
    set count 0
    foreach end $ends {
        lassign $end name slack
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            say "hold: no pin $name; left alone"
            continue
        }
        set room [get_property $pin slack_max]
        if {$room < $hold_setup_room} {
            say [format "hold: %s misses by %.3f ns with %.3f ns of setup slack; left alone" $name [expr {-$slack}] $room]
            continue
        }
        # the database keeps bus brackets escaped in names, which the
        # timer's names do not show, so the pin is mapped, not looked up
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "final_eco: no database pin for $name"
        }
        set tag ${round}_[incr count]
        # made in the database, as the copies and repeaters are:
        # insert_buffer stopped with EST-0104 in the stage's trial
        set net [$iterm getNet]
        set delayed [odb::dbNet_create $block final_eco_hold_net_$tag]
        set cell [new_cell $block [[ord::get_db] findMaster $hold_cell] final_eco_hold_$tag $net $delayed [pin_xy $iterm]]
        $iterm disconnect
        $iterm connect $delayed
        say [format "hold: %s misses by %.3f ns on the extracted wires; %s ahead of it" $name [expr {-$slack}] [$cell getName]]
    }
    return $count
}

# --- routing ---------------------------------------------------------------

proc final_eco::route_args {} {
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
    set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt] $patch_args]
}

# the new and changed cells placed with every other cell held, the wires of
# every changed net removed, those nets routed globally and in detail
proc final_eco::finish_pass {block state label} {
    variable dry
    route_eco::legalize $block $state
    global_connect
    set dirty [route_eco::dirty_nets $block $state]
    say "$label: [dict size [route_eco::changed_insts $block $state]] cells new or changed, [dict size $dirty] nets to route, [route_eco::remove_wires $dirty] wires removed"
    global_route -end_incremental
    if {$dry} {
        error "final_eco: trial (FINAL_ECO_DRY=1), stopped before detailed routing; nothing written"
    }
    route_eco::route $block
}

# --- the stage ---------------------------------------------------------------

proc final_eco::run {} {
    variable rounds
    variable slew_margin
    variable cap_margin
    variable setup_margin
    variable hold_margin
    variable antenna_rounds
    set block [ord::get_db_block]
    if {![info exists ::env(DONT_USE_CELLS)]} {
        error "final_eco: DONT_USE_CELLS is not set"
    }
    set_dont_use $::env(DONT_USE_CELLS)
    # the flow clears FILL_CELLS in this step's session (run T's first
    # trial stopped on it after an hour), so the configuration passes them
    # under a name of its own
    if {![info exists ::env(ECO_FILL_CELLS)] || [llength $::env(ECO_FILL_CELLS)] == 0} {
        error "final_eco: ECO_FILL_CELLS is not set"
    }
    set_propagated_clock [all_clocks]
    route_args

    parasitics $::env(RESULTS_DIR)/5_route.odb before
    report "before the stage"
    say "antenna: [route_eco::antenna_nets] nets break the rule before the stage"

    remove_fillers
    say "non-default rules taken off [route_eco::clear_rules $block] nets"

    # clock passes: each mends the clock nets over their limits on the
    # extracted wires, routes them and extracts again, since a changed net
    # has no parasitics of its own until it is routed (the first trials
    # read a moved driver's new wire as no wire at all); the first also
    # buffers the clock ports, takes the stray diodes off the clock nets
    # and puts diodes on the routed wires
    set pass_db $::env(RESULTS_DIR)/final_eco/pass.odb
    for {set pass 1} {$pass <= $rounds} {incr pass} {
        set state [route_eco::snapshot $block]
        if {$pass == 1} {
            say "diodes on routed wires: [route_eco::diodes $block] cells added"
        }
        global_route -start_incremental
        if {$pass == 1} {
            say "clock ports buffered: [port_buffers $block]"
            route_eco::bypass_gate_delay $block u_gate_out.u_cell
        }
        set strays [stray_diodes $block]
        say "diodes off clock nets: $strays"

        lassign [clock_round $block $pass] slow mended
        say "clock pass $pass: $slow clock nets over their limits, $mended mended"
        if {$pass > 1 && $mended == 0 && $strays == 0} {
            global_route -end_incremental
            break
        }
        finish_pass $block $state "clock pass $pass"
        orfs_write_db $pass_db
        parasitics $pass_db pass$pass
        file delete $pass_db
        report "after clock pass $pass, extracted"
    }

    # then slew, capacitance, setup and hold on the data nets, in rounds,
    # each on the last one's routes extracted
    variable repair_rounds
    for {set round 1} {$round <= $repair_rounds} {incr round} {
        if {[clean]} {
            say "repair round $round: nothing to repair"
            break
        }
        set ends [hold_endpoints]
        set state [route_eco::snapshot $block]
        global_route -start_incremental
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
        say "repair round $round: [data_nets $block $round] data nets given a repeater"
        repair_timing -setup -setup_margin $setup_margin -verbose
        repair_timing -hold -hold_margin $hold_margin -verbose
        say "repair round $round: [hold_delays $block $ends $round] delay cells on hold endpoints"
        report "repair round $round, before routing"
        finish_pass $block $state "repair round $round"
        orfs_write_db $pass_db
        parasitics $pass_db repair$round
        file delete $pass_db
        report "after repair round $round, extracted"
    }

    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set nets [route_eco::antenna_nets]
        say "antenna: $nets nets break the rule after routing"
        if {$nets == 0} {
            break
        }
        set state [route_eco::snapshot $block]
        say "diodes, round $round: [route_eco::diodes $block] cells added"
        set dirty [route_eco::dirty_nets $block $state]
        say "diodes, round $round: [dict size $dirty] nets to route, [route_eco::remove_wires $dirty] wires removed"
        route_eco::route $block
    }
    say "antenna: [route_eco::antenna_nets] nets break the rule at the end"
    if {![design_is_routed]} {
        error "final_eco: the design has unrouted nets"
    }

    filler_placement $::env(ECO_FILL_CELLS)
    check_placement
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    say "6_1_fill.odb written"
}

# a trial script may source the procedures alone (FINAL_ECO_LIBRARY=1)
if {!([info exists ::env(FINAL_ECO_LIBRARY)] && $::env(FINAL_ECO_LIBRARY))} {
    final_eco::run
}
