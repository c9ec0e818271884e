# All pins sit on the north edge, facing the broadcast registers in the
# top's spine. Samples enter on the west half, the clock and test controls in
# the middle, and weight load and beams on the east half. Each scan pair sits
# above the strip of the partition that its chain covers.

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            utl::error FLW 1 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set order [ports_matching {
    samp_valid samp_first samp_swap samp_data[*]
    clk rst_n test_mode scan_en
    wload_valid wload_addr[*] wload_data[*]
    beam_valid beam_data[*]
}]

set chains [llength [ports_matching {scan_in[*]}]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set index [expr {int(round(($chain + 0.5) * [llength $order] / $chains))}]
    set order [linsert $order $index scan_in\[$chain\] scan_out\[$chain\]]
}

set block [ord::get_db_block]
if {[llength $order] != [llength [$block getBTerms]]} {
    utl::error FLW 2 "[llength [$block getBTerms]] ports, [llength $order] placed"
}

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($micron) + 10.0}]
set east [expr {[$die xMax] / double($micron) - 10.0}]
set north [expr {[$die yMax] / double($micron)}]
set step [expr {($east - $west) / ([llength $order] - 1)}]

# met2 tracks: 0.46 um pitch, 0.23 um offset
set index 0
foreach name $order {
    set x [expr {$west + $index * $step}]
    set x [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
    place_pin -pin_name $name -layer met2 -location [list $x $north] -pin_size {0.28 1.0} -force_to_die_boundary
    incr index
}
