source flow/combiner/plan.tcl

# The output registers (T4) move beside their beam pins on the east edge,
# each on the row of its pin, with the hold multiplexer ahead of it and
# every buffer behind it. Left to the placer, each beam's registers stood
# beside its partition, 2.6 mm from the pins. A fence for them made global
# placement diverge (GPL-0305).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [core_box] core_west core_south core_east core_north
set row 2.72

proc move_to {inst x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
}

proc is_buffer_cell {inst} {
    return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_center {bterm} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

set moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_beam_out\.(beam_valid|beam_data\[[0-9]+\])} $name -> port]} continue
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 26 "[$inst getName] has no port $port"
    }
    lassign [pin_center $bterm] pin_x pin_y
    set y [expr {$core_south + $row * round(($pin_y - $core_south) / $row)}]
    set x [expr {$core_east - 20.0 - [lindex [size_of $inst] 0]}]
    move_to $inst $x $y
    set data [driver_of [[$inst findITerm D] getNet]]
    if {$data ne "" && ![[$data getMaster] isBlock] && [load_count [[$inst findITerm D] getNet]] == 1} {
        move_to $data $x $y
    }
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer_cell [$iterm getInst]]} continue
            move_to [$iterm getInst] $x $y
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    incr moved
}
if {$moved != 129} {
    utl::error FLW 27 "$moved output registers moved, 129 expected"
}

# The buffers between a port and the cell that drives it stand beside the
# pin too, each as long as it drives nothing else. The placer left them
# where the old wire ran, and resizing repairs slew at cell pins only, so a
# long wire that ends at a port is never split (scan_out[5] and [7] from the
# second partition).
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    lassign [pin_center $bterm] pin_x pin_y
    set net [$bterm getNet]
    while {[load_count $net] == 1 && [set buffer [driver_of $net]] ne "" && [is_buffer_cell $buffer]} {
        lassign [size_of $buffer] width height
        set x [expr {min(max($pin_x, $core_west + 10.0), $core_east - 10.0 - $width)}]
        set y [expr {min(max($pin_y, $core_south + 10.0), $core_north - 10.0 - $height)}]
        set y [expr {$core_south + $row * round(($y - $core_south) / $row)}]
        move_to $buffer $x $y
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
