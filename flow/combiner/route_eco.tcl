# Procedures of the top's ECO stage (flow/combiner/final_eco.tcl) and of two
# reading scripts (flow/detour_buffers.tcl, flow/wire_estimate.tcl): the
# state of placement and connections before and after a change, the
# placement of new and changed cells with every other cell held, the
# removal of changed nets' wires, detailed routing with a retry on a pin
# without access, antenna counts and diodes, and the clock gate whose delay
# buffer goes (bypass_gate_delay).
#
# Until run S these procedures ran as a stage in the detailed router's own
# session (POST_DETAIL_ROUTE_TCL), because a new session's router had
# misread the wires of run N's routed database (1.19 million um of met1 read
# back where 2.07 million were written). That database had been written
# after extractions in the router's session, and extraction rewrites the
# wires it reads and drops the router's minimum-area patches: run S's
# sign-off found 1,644 markers on met3, and a new router session stopped
# with DRT-1010 on 62 nets. Wires that the router writes with no extraction
# in its session read back right in a new session (run P's final database
# in run Q; run S's routed database in run U), so the stage now runs after
# the fill stage and takes its parasitics from sessions of their own.

namespace eval route_eco {
    # ohms for one cut of each via layer, as the SkyWater kit gives them;
    # the technology LEF has none, and extraction reads them from the layer
    variable cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    variable rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    # The estimate of a changed net on its pins' tree, per um of wire: the
    # platform's met1 resistance, and 1.6 times its met1 capacitance. On
    # run N's routed database the 6,747 signal nets over 200 um of pin box
    # extracted at ss to 1.24 times the estimate's wire capacitance at the
    # median and 1.58 at the 90th percentile (Top routing, run Q;
    # flow/wire_estimate.tcl); the repair then sees on a changed net as
    # much wire as 9 in 10 of the long nets get once routed.
    variable wire_resistance 8.929e-04
    variable wire_capacitance 2.758e-04
    variable antenna_margin 20
    variable route_retries 3
    variable log_prefix "route_eco:"
}

proc route_eco::say {text} {
    variable log_prefix
    puts "$log_prefix $text"
}

# --- extraction -------------------------------------------------------

# The repair reads the extracted wires of every net that it leaves alone; a
# net that it changes loses them and is estimated on its pins' tree. With
# no estimate it had none (EST-0027, wire load models): in run P the repair
# saw +0.105 ns after sizing up the cells of run N's worst path, whose 0.62
# pF of wire it no longer saw, and sign-off read -1.039 ns on that path. So
# each extraction first estimates every net on its pins' tree, which also
# clears the estimator's list of changed nets (the repair stops with
# EST-0104 while that list holds any), and then reads the extracted wires
# over those estimates.
proc route_eco::extract {tag} {
    variable cut_ohms
    variable wire_resistance
    variable wire_capacitance
    set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
    estimate_parasitics -placement
    variable rules
    set tech [ord::get_db_tech]
    set saved {}
    foreach {name ohms} $cut_ohms {
        set layer [$tech findLayer $name]
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    variable corner_defined
    if {![info exists corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set corner_defined 1
    }
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$model.calibre
        set spef $::env(RESULTS_DIR)/5_2_route_eco_${tag}_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
        file delete $spef
    }
    foreach {layer ohms} $saved {
        $layer setResistance $ohms
    }
}

proc route_eco::report {label} {
    say "timing $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    say "$label: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
    say "$label: slew pins over [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# --- the state of placement and connections ---------------------------

proc route_eco::snapshot {block} {
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $terms]
    }
    return [list $insts $nets]
}

proc route_eco::changed_insts {block before} {
    set insts [lindex $before 0]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $insts $name] || [dict get $insts $name] ne $now} {
            dict set changed $name $inst
        }
    }
    return $changed
}

# nets that are new, whose pins changed, or whose pins sit on a cell that
# is new, resized or moved
proc route_eco::dirty_nets {block before} {
    set nets [lindex $before 1]
    set changed [changed_insts $block $before]
    set dirty [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set terms {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $changed [$inst getName]]} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $terms]} {
            dict set dirty $name $net
        }
    }
    return $dirty
}

# every placed cell that existed before and is unchanged stays put
proc route_eco::hold_cells {block before} {
    set insts [lindex $before 0]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name]} {
            continue
        }
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict get $insts $name] ne $now} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

proc route_eco::release_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc route_eco::legalize {block before} {
    set held [hold_cells $block $before]
    # the flow's padding, which its route stage no longer holds (0 here)
    set pad 0
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
        set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    set_placement_padding -global -left $pad -right $pad
    detailed_placement
    release_cells $held
    check_placement -verbose
}

# --- the clock tree ---------------------------------------------------

proc route_eco::driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc route_eco::input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc route_eco::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output clock gate (u_gate_out) clocks the 129 beam output registers.
# The tree builder balanced its branch against the mean latency of all
# 14,000 clock pins with seven delay buffers ahead of the gate, so in run N
# the beam output registers came 0.55 ns after the mean of the registers on
# port paths at ss (latest u_beam_out.beam_data[91], 6.476 against 5.926
# ns; sign-off's clocks check), and their branch holds no register that
# meets a port from another branch. The last delay buffer, which feeds the
# gate alone over a long wire (0.37 ns at ss), goes: the gate takes the
# clock from the buffer before it.
proc route_eco::bypass_gate_delay {block gate_name} {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "route_eco: no clock gate $gate_name"
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        error "route_eco: nothing drives the clock of $gate_name"
    }
    set buffer [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {![string match delaybuf_* [$buffer getName]] || [llength $loads] != 1} {
        say "clock gate $gate_name: its clock comes from [$buffer getName], which drives [llength $loads] cells; left alone"
        return 0
    }
    set upstream [[input_iterm $buffer] getNet]
    set buffer_name [$buffer getName]
    set moved {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lappend moved $iterm
            $iterm disconnect
        }
    }
    [input_iterm $buffer] disconnect
    $driver disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach iterm $moved {
        $iterm connect $upstream
    }
    say "clock gate $gate_name: delay buffer $buffer_name removed, clock now from [$upstream getName]"
    return 1
}

# --- detoured repair buffers -------------------------------------------

# A plain buffer on a data net: its input net and its output net, or an
# empty list. Port nets and clock nets are left out.
proc route_eco::buffer_nets {inst} {
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        return {}
    }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set in [$iterm getNet]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set out [$iterm getNet]
        }
    }
    if {$in in {"" NULL} || $out in {"" NULL}} {
        return {}
    }
    foreach net [list $in $out] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            return {}
        }
    }
    return [list $in $out]
}

# How far (dbu) the buffer stands outside the box of its input's driver
# and its output's loads (diodes left out).
proc route_eco::off_box {inst in out} {
    set xs {}
    set ys {}
    foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [string match *diode* [[$load getMaster] getName]]} {
            continue
        }
        lassign [centre $load] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    lassign [centre $inst] bx by
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set dx [expr {$bx < $x0 ? $x0 - $bx : ($bx > $x1 ? $bx - $x1 : 0)}]
    set dy [expr {$by < $y0 ? $y0 - $by : ($by > $y1 ? $by - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# --- routing ----------------------------------------------------------

# The global router's incremental routes stopped with GRT-0183 (heap
# underflow in its 3D maze) on a clock net with the tree's non-default rule
# in the first trial of this round on run N's database. The rules come off
# every net; the wires laid out with them stay as they are.
proc route_eco::clear_rules {block} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    return $cleared
}

proc route_eco::remove_wires {dirty} {
    set removed 0
    foreach net [dict values $dirty] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# The detailed router can stop with DRT-1231 on a pin that has no access
# point. Its message is read back from a copy of the log, the pin's net
# loses its wires too and the router runs again.
proc route_eco::route {block} {
    variable route_retries
    set copy $::env(REPORTS_DIR)/eco_route.log
    for {set try 0} {$try <= $route_retries} {incr try} {
        utl::teeFileBegin $copy
        set failed [catch {detailed_route {*}$::all_args} message]
        utl::teeFileEnd
        if {!$failed} {
            return
        }
        set in [open $copy]
        set text [read $in]
        close $in
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
            error $message
        }
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        say "detailed route: no access point at $pin_name; the wires of [$net getName] go and the router runs again"
        remove_wires [dict create [$net getName] $net]
    }
    error "route_eco: detailed routing failed [expr {$route_retries + 1}] times"
}

proc route_eco::antenna_nets {} {
    set file $::env(REPORTS_DIR)/eco_antennas.log
    set reported [check_antennas -report_file $file]
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*Net:?\s} $line]} {
            incr count
        }
    }
    close $in
    if {[string is integer -strict $reported] && $reported != $count} {
        error "route_eco: check_antennas gave $reported nets, its report lists $count"
    }
    return $count
}

proc route_eco::diodes {block} {
    variable antenna_margin
    set before [snapshot $block]
    set held [hold_cells $block $before]
    repair_antennas -diode_only -iterations 1 -ratio_margin $antenna_margin
    release_cells $held
    return [dict size [changed_insts $block $before]]
}

# --- the round --------------------------------------------------------

