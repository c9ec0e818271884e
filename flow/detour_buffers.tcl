# Repair buffers off their nets: for each plain buffer on a data net, how
# far it stands outside the box of its input's driver and its output's
# loads (diodes left out). Lists the counts over 50, 100, 200, 300 and 500
# um and the TOP farthest buffers.
#
#   ODB=.../5_2_route.odb openroad -no_init -exit flow/detour_buffers.tcl
#
# The measure is route_eco::off_box (flow/combiner/route_eco.tcl); the
# router-session ECO stage of runs Q to S could remove such buffers with it
# (off in the end), and the ECO stage of run U on does not.

set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : 40}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] combiner route_eco.tcl]

set rows {}
foreach inst [$block getInsts] {
    set nets [route_eco::buffer_nets $inst]
    if {$nets eq ""} {
        continue
    }
    lassign $nets in out
    set d [expr {[route_eco::off_box $inst $in $out] / double($dbu)}]
    if {$d > 50} {
        lassign [route_eco::centre $inst] x y
        lappend rows [list $d [$inst getName] [[$inst getMaster] getName] [$out getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach limit {50 100 200 300 500} {
    set n 0
    foreach row $rows {
        if {[lindex $row 0] > $limit} {
            incr n
        }
    }
    puts "detour_buffers: over $limit um off their box: $n"
}
foreach row [lrange $rows 0 [expr {$top - 1}]] {
    puts [format "detour_buffers: %7.1f um  %-20s %-28s drives %-20s at (%.0f, %.0f)" {*}$row]
}
