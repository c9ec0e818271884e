# Prints the [power] feed points of signoff/combiner.toml: both ends of every
# met5 strap, at the west and east die edges, where the grid is fed.
#   ODB=... openroad -exit flow/combiner/power_sources.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2000.0}]
            foreach x [list [expr {[$die xMin] / 1000.0 + 1.0}] [expr {[$die xMax] / 1000.0 - 1.0}]] {
                lappend points [format {["met5", %.1f, %.2f]} $x $y]
            }
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
