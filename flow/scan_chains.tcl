# Scan chain stitching by placement, shared by the partition and the top.
# Chains never mix clocks, so no lockup latch is needed.

# The net that carries an input port into the core, past its port buffer.
# A scan input that drove nothing has none yet, so it gets one here.
proc core_net_of_input {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer $inst]} {
            return [[output_iterm $inst] getNet]
        }
    }
    if {[llength $loads] == 0} {
        set buffer [port_buffer $bterm]
        [input_iterm $buffer] connect $net
        # a net may not share its name with an instance in the netlist
        set inner [odb::dbNet_create [ord::get_db_block] [$buffer getName]_out]
        [output_iterm $buffer] connect $inner
        return $inner
    }
    return $net
}

# The input pin that drives an output port, before its port buffer. A scan
# output that was tied low has none yet, so it gets one in place of the tie.
proc core_pin_of_output {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            return [input_iterm $inst]
        }
        if {[string match *conb* [[$inst getMaster] getName]]} {
            $iterm disconnect
            remove_idle_tie $inst
            set buffer [port_buffer $bterm]
            [output_iterm $buffer] connect $net
            return [input_iterm $buffer]
        }
        utl::error FLW 11 "$port is driven by [$inst getName], not by a port buffer"
    }
    utl::error FLW 12 "$port has no driver"
}

proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_idle_tie {tie} {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $tie
}

proc is_buffer {inst} {
    return [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a strip of flops down its west half and back up its east half, in
# bands of about 20 um that alternate in x, so both ends lie at the north.
proc order_strip {flops} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {20 * $micron}]
    set keyed {}
    foreach inst $flops {
        lappend keyed [list {*}[location $inst] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set columns [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]

    set ordered {}
    foreach column $columns direction {down up} {
        set bands [dict create]
        foreach item $column {
            dict lappend bands [expr {[lindex $item 1] / $band}] $item
        }
        set rows [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set rows [lreverse $rows]
        }
        set flip 0
        foreach row $rows {
            set items [lsort -integer -index 0 [dict get $bands $row]]
            if {$flip} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend ordered [lindex $item 2]
            }
            set flip [expr {!$flip}]
        }
    }
    return $ordered
}

# Splits the flops into strips of equal count from west to east, one strip
# for each chain, and stitches them. Returns the chain lengths.
proc stitch_chains {flops scan_ins scan_outs scan_enable {no_last {}}} {
    set count [llength $scan_ins]
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [location $inst] 0] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]

    set enable [core_net_of_input $scan_enable]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $keyed] / $count}]
        set last [expr {($chain + 1) * [llength $keyed] / $count - 1}]
        set strip {}
        foreach item [lrange $keyed $first $last] {
            lappend strip [lindex $item 1]
        }
        set ordered [order_strip $strip]

        # A chain never ends on a synchroniser's first stage, whose output
        # must feed the second stage alone.
        set end [expr {[llength $ordered] - 1}]
        while {$end > 0 && [matches_any [[lindex $ordered $end] getName] $no_last]} {
            incr end -1
        }
        if {$end != [llength $ordered] - 1} {
            set tail [lindex $ordered end]
            set ordered [lreplace $ordered end end [lindex $ordered $end]]
            set ordered [lreplace $ordered $end $end $tail]
        }

        set previous [core_net_of_input [lindex $scan_ins $chain]]
        foreach inst $ordered {
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
                [$inst findITerm Q] connect $previous
            }
        }

        set pin [core_pin_of_output [lindex $scan_outs $chain]]
        set old_net [$pin getNet]
        if {$old_net ne "NULL"} {
            $pin disconnect
            foreach iterm [$old_net getITerms] {
                if {[string match *conb* [[[$iterm getInst] getMaster] getName]]} {
                    $iterm disconnect
                    remove_idle_tie [$iterm getInst]
                }
            }
            if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
                odb::dbNet_destroy $old_net
            }
        }
        $pin connect $previous
        lappend lengths [llength $ordered]
        puts "scan chain [lindex $scan_ins $chain] -> [lindex $scan_outs $chain]: [llength $ordered] flops"
    }
    return $lengths
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The clock port that reaches a flop, through buffers and clock gates.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    utl::error FLW 14 "no clock port reaches [$inst getName]"
}

# Scan ports that the RTL leaves free for chains at this level: inputs that
# drive nothing and outputs that are tied low.
proc free_scan_ports {in_pattern out_pattern} {
    set block [ord::get_db_block]
    set free {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp "^$in_pattern\\\[(\[0-9\]+)\\\]$" $name -> bit]} continue
        set out_name [string map [list $in_pattern $out_pattern] $name]
        set in_net [core_net_probe $name]
        if {[llength [$in_net getITerms]] > 0} continue
        if {![tied_output $out_name]} continue
        lappend free [list $bit $name $out_name]
    }
    return [lsort -integer -index 0 $free]
}

proc core_net_probe {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

proc tied_output {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *conb* [[$inst getMaster] getName]]} { return 1 }
        if {[is_buffer $inst]} {
            set inner [[input_iterm $inst] getNet]
            foreach driver [$inner getITerms] {
                if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
