# Detour reading of a global route. For each net but the supplies: the
# rectilinear spanning tree of its pins (nets of over MAX_PINS pins are
# counted apart), the length of the guides written by the flow's
# global-route step before its post hook (route.guide), the length of the
# guides held in the database (what detailed routing is given), and the
# routed length if the database has wires. Lists the nets whose database
# guides run over MIN_UM and RATIO times their pins' spanning tree, longest
# first.
#
#   ODB=... GUIDES=.../route.guide OUT=... openroad -no_init -exit flow/guide_detours.tcl
#
# A guide box is a strip one routing cell wide: its length is its longer
# side less its shorter one, so that a box of one cell (a via or a pin)
# counts nothing. The same rule serves both sources.

set min_um [expr {[info exists ::env(MIN_UM)] ? $::env(MIN_UM) : 500}]
set ratio [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 1.5}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rectilinear minimum spanning tree of the pins (Prim), the reference
# length of a net: a Steiner tree is at most a third shorter
proc mst_length {xs ys} {
    set n [llength $xs]
    set inside [lrepeat $n 0]
    set best [lrepeat $n 1e18]
    lset best 0 0
    set total 0
    for {set k 0} {$k < $n} {incr k} {
        set pick -1
        set pick_d 1e18
        for {set i 0} {$i < $n} {incr i} {
            if {![lindex $inside $i] && [lindex $best $i] < $pick_d} {
                set pick $i
                set pick_d [lindex $best $i]
            }
        }
        lset inside $pick 1
        set total [expr {$total + $pick_d}]
        set px [lindex $xs $pick]
        set py [lindex $ys $pick]
        for {set i 0} {$i < $n} {incr i} {
            if {![lindex $inside $i]} {
                set d [expr {abs([lindex $xs $i] - $px) + abs([lindex $ys $i] - $py)}]
                if {$d < [lindex $best $i]} {
                    lset best $i $d
                }
            }
        }
    }
    return $total
}

proc box_length {x1 y1 x2 y2} {
    set w [expr {abs($x2 - $x1)}]
    set h [expr {abs($y2 - $y1)}]
    return [expr {max($w, $h) - min($w, $h)}]
}

# guides of the file, in database units
set file_length [dict create]
if {[info exists ::env(GUIDES)] && $::env(GUIDES) ne ""} {
    set fh [open $::env(GUIDES)]
    set net ""
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line eq "("} {
            continue
        } elseif {$line eq ")"} {
            set net ""
        } elseif {$net eq ""} {
            set net $line
            dict set file_length $net 0
        } else {
            lassign $line x1 y1 x2 y2 layer
            dict incr file_length $net [box_length $x1 $y1 $x2 $y2]
        }
    }
    close $fh
}

set rows {}
set counted 0
set skipped 0
set max_pins [expr {[info exists ::env(MAX_PINS)] ? $::env(MAX_PINS) : 200}]
set diode_master "sky130_fd_sc_hd__diode_2"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
            incr diodes
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    if {[llength $xs] > $max_pins} {
        incr skipped
        continue
    }
    set span [expr {[mst_length $xs $ys] / double($dbu)}]
    set db_length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr db_length [box_length [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set db_length [expr {$db_length / double($dbu)}]
    set name [$net getName]
    set pre [expr {[dict exists $file_length $name] ? [dict get $file_length $name] / double($dbu) : -1}]
    set wire [$net getWire]
    set routed [expr {$wire ne "NULL" ? [$wire getLength] / double($dbu) : -1}]
    incr counted
    if {$db_length > $min_um && $db_length > $ratio * $span} {
        lappend rows [list $name $span $pre $db_length $routed [llength $xs] $diodes [string tolower [$net getSigType]]]
    }
}

set out [open $::env(OUT) w]
puts $out "# detours of [file tail $::env(ODB)]: nets whose database guides exceed $min_um um and $ratio times their pins' spanning tree"
puts $out "# nets read: $counted; over $max_pins pins, not read: $skipped; listed: [llength $rows]"
puts $out [format "%-28s %10s %12s %12s %10s %5s %6s %s" net tree_um pre_hook_um guides_um routed_um pins diodes type]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row name span pre db routed pins diodes type
    puts $out [format "%-28s %10.1f %12.1f %12.1f %10.1f %5d %6d %s" $name $span $pre $db $routed $pins $diodes $type]
}
close $out
puts "guide_detours: [llength $rows] nets listed of $counted"
