source flow/combiner/plan.tcl

foreach item [macro_plan] {
    lassign $item inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Soft blockages keep the placer out of the channels between macros, where
# global routing would otherwise overflow at their mouths. Repair buffers
# may still go there.
proc soft_blockage {box} {
    lassign $box x1 y1 x2 y2
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    $blockage setSoft
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set partitions [instances_of beam]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign [box_of $west] x1 y1 x2 y2
    soft_blockage [list $x2 $y1 [lindex [box_of $east] 0] $y2]
}

set row [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
lappend row [instance_named sky130_sram_1kbyte_1rw1r_32x256_8 *codebook*]
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign [box_of $west] x1 y1 x2 y2
    lassign [box_of $east] x3 y3 x4 y4
    soft_blockage [list $x2 [expr {max($y1, $y3)}] $x3 [expr {min($y2, $y4)}]]
}
