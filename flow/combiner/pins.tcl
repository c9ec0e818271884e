source flow/combiner/plan.tcl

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
            utl::error FLW 23 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spreads ports evenly along one edge between two coordinates, snapped to
# the pin layer's tracks.
proc spread {names layer edge from to} {
    lassign [core_box] core_west core_south core_east core_north
    set die [[ord::get_db_block] getDieArea]
    set pitch [expr {$layer eq "met2" ? 0.46 : 0.68}]
    set offset [expr {$pitch / 2}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along [microns [$die yMin]]] }
        }
        set size [expr {$edge eq "south" ? {0.28 1.0} : {1.0 0.3}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
        lappend ::placed_ports $name
    }
}

set ::placed_ports {}
set plan [macro_plan]
lassign [spine_span] spine_south spine_north

# samples enter the west end of the spine
spread [ports_matching {samp_valid samp_first samp_data[*]}] met3 west \
    [expr {$spine_south + 20.0}] [expr {$spine_north - 20.0}]

# beams leave on the east, between the weights SRAM and the codebook
lassign [beam_span] beam_south beam_north
spread [ports_matching {beam_valid beam_data[*]}] met3 east $beam_south $beam_north
foreach item $plan {
    lassign $item inst x y orientation
    if {[string match *weights* [$inst getName]]} {
        set weights_west $x
    }
}

# clock and reset enter through the channel at the middle of the partition row
set partitions {}
foreach item $plan {
    if {[[[lindex $item 0] getMaster] getName] eq "beam"} {
        lappend partitions $item
    }
}
set middle [expr {[llength $partitions] / 2}]
lassign [lindex $partitions [expr {$middle - 1}]] west_inst west_x
set channel [expr {$west_x + [lindex [size_of $west_inst] 0] + 15.0}]
spread {clk rst_n} met2 south [expr {$channel - 5.0}] [expr {$channel + 5.0}]

# Symbol timing and the ring enter east of the partitions, and the test
# ports under the weights SRAM, which stands clear of the core edge.
lassign [lindex $partitions end] last_inst last_x
set row_east [expr {$last_x + [lindex [size_of $last_inst] 0]}]
lassign [core_box] core_west core_south core_east core_north
spread [ports_matching {
    sym_strobe slot_type[*]
    ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
}] met2 south [expr {$row_east + 10.0}] [expr {$weights_west - 5.0}]
spread [ports_matching {test_mode scan_en scan_in[*] scan_out[*]}] met2 south \
    [expr {$weights_west + 5.0}] [expr {$core_east - 5.0}]

set block [ord::get_db_block]
if {[llength [lsort -unique $::placed_ports]] != [llength [$block getBTerms]]} {
    utl::error FLW 24 "[llength [$block getBTerms]] ports, [llength [lsort -unique $::placed_ports]] placed"
}
