# Floorplan geometry shared by the pin and macro scripts. Macros are found
# by master and told apart by instance name. All figures are in microns.

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        utl::error FLW 21 "no instance of $master_name"
    }
    set ordered {}
    foreach item [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc instance_named {master_name pattern} {
    foreach inst [instances_of $master_name] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 22 "no instance of $master_name matches $pattern"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# {instance x y orientation} for every macro
proc macro_plan {} {
    lassign [core_box] core_west core_south core_east core_north
    set plan {}

    # Partition row on the south edge, 20 um from the west core edge, with
    # 30 um channels.
    set x [expr {$core_west + 20.0}]
    foreach inst [instances_of beam] {
        lappend plan [list $inst $x $core_south R0]
        set x [expr {$x + [lindex [size_of $inst] 0] + 30.0}]
    }

    # Window SRAMs and the codebook in one row on the north edge, port 0
    # facing the spine, 50 um from the west core edge and 60 um apart. The
    # top edges sit at least 40 um below the core edge for the port-1
    # collars, on a line 0.8 um above a multiple of 6.9 um.
    set top_edge [expr {floor(($core_north - 40.0 - 0.8) / 6.9) * 6.9 + 0.8}]
    set row [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
    lappend row [instance_named sky130_sram_1kbyte_1rw1r_32x256_8 *codebook*]
    set x [expr {$core_west + 50.0}]
    foreach inst $row {
        lassign [size_of $inst] width height
        lappend plan [list $inst $x [expr {$top_edge - $height}] R0]
        set x [expr {$x + $width + 60.0}]
    }

    # The weights SRAM stands east of the partitions in MX, so port 0 faces
    # the spine. It is lifted at least 40 um for its port-1 collars and
    # kept 20 um from the east edge, which leaves rows wide enough for taps.
    set inst [instance_named sky130_sram_1kbyte_1rw1r_32x256_8 *weights*]
    lassign [size_of $inst] width height
    set top_edge [expr {ceil(($core_south + 40.0 + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    lappend plan [list $inst [expr {$core_east - 20.0 - $width}] [expr {$top_edge - $height}] MX]
    return $plan
}

# south and north bounds of the spine between the partition row and the
# north SRAM row
proc spine_span {} {
    set south 0.0
    set north 1e9
    foreach item [macro_plan] {
        lassign $item inst x y orientation
        set name [[$inst getMaster] getName]
        if {$name eq "beam"} {
            set south [expr {max($south, $y + [lindex [size_of $inst] 1])}]
        } elseif {$name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            set north [expr {min($north, $y)}]
        }
    }
    return [list $south $north]
}

# south and north bounds of the beam pins on the east edge, 20 um clear of
# the weights SRAM and the codebook
proc beam_span {} {
    foreach item [macro_plan] {
        lassign $item inst x y orientation
        lassign [size_of $inst] width height
        if {[string match *weights* [$inst getName]]} {
            set south [expr {$y + $height + 20.0}]
        }
        if {[string match *codebook* [$inst getName]]} {
            set north [expr {$y - 20.0}]
        }
    }
    return [list $south $north]
}
