# Writes the outlines of a placed database for flow/layout_image.py:
#   openroad -exit flow/layout_boxes.tcl   (with ODB and BOXES)
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
    return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    } elseif {[$master findMTerm SCD] ne "NULL" || [$master isSequential]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
    puts $out [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [box_line pin $box]
        }
    }
}
close $out
