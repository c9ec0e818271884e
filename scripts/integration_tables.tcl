# Layout tables of the integration document, taken from a top database:
#   RUN=N ODB=.../5_1_grt.odb OUT=tables.rst openroad -no_init -no_splash -exit scripts/integration_tables.tcl

proc fail {message} {
    puts "INTEGRATION-TABLES FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set run [setting RUN]
set odb [setting ODB]
set out [setting OUT]
if {![file isfile $odb]} {
    fail "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no block"
}
set units [$block getDbUnitsPerMicron]

# text helpers
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc um {value} {
    return [expr {$value / double($::units)}]
}

proc number {value {decimals 0}} {
    regexp {^(-?)(\d+)(.*)$} [format "%.${decimals}f" $value] -> sign whole rest
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $sign$whole$rest
}

proc point {x y {decimals 0}} {
    return "[number $x $decimals], [number $y $decimals]"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {hypot($x2 - $x1, $y2 - $y1)}]
}

# One list-table, its header row first. Long cells wrap at 79 columns under
# the cell's first word, as reStructuredText requires.
proc list_table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        set marker "   * - "
        foreach cell $row {
            set line $marker
            set words 0
            foreach word [split $cell " "] {
                if {$words && [string length "$line $word"] > 79} {
                    lappend lines $line
                    set line "       $word"
                } elseif {$words} {
                    append line " $word"
                } else {
                    append line $word
                }
                incr words
            }
            lappend lines $line
            set marker "     - "
        }
    }
    return [join $lines \n]
}

proc signal_mterms {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend found $mterm
        }
    }
    return $found
}

proc is_buffer {master} {
    return [expr {[llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst} {
    set mterm [lindex [signal_mterms [$inst getMaster] INPUT] 0]
    return [[$inst findITerm [$mterm getName]] getNet]
}

# top pins
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {$box eq ""} {
        fail "port $name has no pin shape"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } else {
        fail "port $name is not on the die edge"
    }
    lappend pins [list $edge $along $name [[$box getTechLayer] getName]]
}

# A row is a run of pins on one edge and layer at one spacing, as the pin
# placement spreads each port group. The spacing may differ by one track
# inside a run, so a change of more than 1 um starts a new row. When the
# second pin of a row meets a change, it joins the side with the closer
# neighbour.
set pin_rows {}
foreach edge {west east south north} {
    set row {}
    set spacing {}
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin - along name layer
        if {![llength $row]} {
            set row [list $pin]
            continue
        }
        lassign [lindex $row end] - last - last_layer
        set gap [expr {$along - $last}]
        if {$layer ne $last_layer} {
            lappend pin_rows $row
            set row [list $pin]
            set spacing {}
        } elseif {$spacing eq ""} {
            lappend row $pin
            set spacing $gap
        } elseif {abs($gap - $spacing) <= 1.0} {
            lappend row $pin
        } elseif {[llength $row] == 2 && $gap < $spacing} {
            lappend pin_rows [lrange $row 0 0]
            set row [list [lindex $row 1] $pin]
            set spacing $gap
        } else {
            lappend pin_rows $row
            set row [list $pin]
            set spacing {}
        }
    }
    if {[llength $row]} {
        lappend pin_rows $row
    }
}

# bus ranges within a row
set pin_table {}
foreach row $pin_rows {
    set items {}
    foreach pin $row {
        set name [lindex $pin 2]
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            lappend items [list $name {} {}]
            continue
        }
        if {[llength $items]} {
            lassign [lindex $items end] last_bus first_bit last_bit
            if {$last_bus eq $bus && $first_bit ne ""} {
                set step [expr {$bit - $last_bit}]
                set before [expr {$last_bit > $first_bit ? 1 : -1}]
                if {abs($step) == 1 && ($first_bit == $last_bit || $step == $before)} {
                    lset items end 2 $bit
                    continue
                }
            }
        }
        lappend items [list $bus $bit $bit]
    }
    set ports {}
    set directions {}
    foreach item $items {
        lassign $item bus first_bit last_bit
        if {$first_bit eq ""} {
            lappend ports ``$bus``
        } elseif {$first_bit == $last_bit} {
            lappend ports ``$bus\[$first_bit\]``
        } else {
            lappend ports ``$bus\[[expr {max($first_bit, $last_bit)}]:[expr {min($first_bit, $last_bit)}]\]``
            lappend directions [expr {$last_bit > $first_bit ? "ascending" : "descending"}]
        }
    }
    lassign [lindex $row 0] edge first - layer
    set last [lindex $row end 1]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    switch [llength $row] {
        1 { set position "$axis = [number $first 2]" }
        2 { set position "$axis = [number $first 2] and [number $last 2]" }
        default { set position "$axis = [number $first 2] to [number $last 2]" }
    }
    if {[llength $row] > 2 && [llength $items] > 1} {
        append position ", in that order"
    }
    set directions [lsort -unique $directions]
    if {[llength $directions] == 1} {
        append position ", bits $directions"
    } elseif {[llength $directions] > 1} {
        append position ", bits ascending and descending"
    }
    lappend pin_table [list [join $ports ", "] $edge $layer $position]
}
if {![llength $pin_table]} {
    fail "no signal port in the database"
}

# macros
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend macros [list $area [$box xMin] [$box yMin] $inst]
}
if {![llength $macros]} {
    fail "no macro (block master) in the database"
}

# largest masters first, then west to east
set macro_table {}
foreach item [lsort -real -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $macros]]] {
    set inst [lindex $item 3]
    set box [$inst getBBox]
    lappend macro_table [list ``[plain [$inst getName]]`` ``[[$inst getMaster] getName]`` [$inst getOrient] \
        [point [um [$box xMin]] [um [$box yMin]] 2] [point [um [$box xMax]] [um [$box yMax]] 2]]
}

# clock roots, each with its port through buffers
set root_table {}
foreach root_name {clkbuf_0_clk clkbuf_0_ring_clk} {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        fail "no clock root buffer $root_name"
    }
    set at [center $root]

    set net [input_net $root]
    set port NULL
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [lindex $bterms 0]
            break
        }
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![is_buffer [[$iterm getInst] getMaster]]} break
        set net [input_net [$iterm getInst]]
    }
    if {$port eq "NULL"} {
        fail "no port drives $root_name through buffers"
    }
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_at [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]] [um [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]]]
    set east [expr {[lindex $at 0] - [lindex $port_at 0]}]
    set north [expr {[lindex $at 1] - [lindex $port_at 1]}]
    set offset "[number [expr {abs($east)}]] [expr {$east < 0 ? "west" : "east"}],\
        [number [expr {abs($north)}]] [expr {$north < 0 ? "south" : "north"}]"
    lappend root_table [list ``$root_name`` ``[[$root getMaster] getName]`` [point {*}$at] \
        ``[plain [$port getName]]`` [point {*}$port_at 2] $offset]
    if {$root_name eq "clkbuf_0_clk"} {
        set root_at $at
    }
}

# Clock gates are the cells with a GCLK pin. Each enable register is found
# from the gate's GATE pin back through buffers and inverters to the first
# cell with a CLK pin.
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL"} continue
    lappend gates [list [plain [$inst getName]] $inst]
}
if {![llength $gates]} {
    fail "no clock gate (cell with a GCLK pin) in the database"
}

set gate_table {}
foreach item [lsort -dictionary -index 0 $gates] {
    lassign $item gate_name gate
    set net [[$gate findITerm GATE] getNet]
    set register NULL
    set stop "an unconnected pin"
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set stop "net [plain [$net getName]] with no cell driver"
            break
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            set register $inst
            break
        }
        if {![is_buffer $master]} {
            set stop "[plain [$inst getName]] ([$master getName])"
            break
        }
        set net [input_net $inst]
    }
    if {$register eq "NULL"} {
        fail "no enable register found for $gate_name, the walk from GATE stopped at $stop"
    }

    # the gate is named by its wrapper, as in the netlist hierarchy
    set wrapper [regsub {\.[^.]*$} $gate_name {}]
    set gate_at [center $gate]
    set register_at [center $register]
    lappend gate_table [list ``$wrapper`` [point {*}$gate_at] [point {*}$register_at] \
        ``[plain [$register getName]]`` [number [distance $gate_at $register_at]] [number [distance $gate_at $root_at]]]
}

# tables
set text ".. Generated by scripts/integration_tables.tcl from [file tail $odb] of run $run.\n\n"
append text [list_table "Top pins in run $run (coordinates in um)" \
    {ports edge layer {position along the edge}} $pin_table] \n\n
append text [list_table "Macros in run $run (lower-left and upper-right corners in um)" \
    {instance master orientation {lower left} {upper right}} $macro_table] \n\n
append text [list_table "Clock gates and enable registers in run $run (cell centers in um)" \
    {gate {gate at} {enable register at} {enable register} {gate to register} {gate to clock root}} $gate_table] \n\n
append text [list_table "Clock roots in run $run (cell centers in um)" \
    {instance master at port {port at} {from the port}} $root_table] \n

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "INTEGRATION-TABLES: [llength $pin_table] pin rows, [llength $macro_table] macros,\
    [llength $gate_table] clock gates, [llength $root_table] clock roots written to $out"
