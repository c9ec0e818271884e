# Slack of a placed database in each mode, with the mode's own constraints
# and placement parasitics:
#   ODB=... MODES="func:SDC ..." openroad -exit flow/report_placed.tcl
# EXTRA_SLOW_LIBS and EXTRA_FAST_LIBS name the macros' views, and
# CLOCK_TREE=1 times a database with its clock tree.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    set variable EXTRA_[string toupper $corner]_LIBS
    if {[info exists ::env($variable)]} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# cell count and area, without taps and fill
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set scan_flops 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
    incr cells
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
puts [format "cells %d (scan flops %d), cell area %.0f um2" $cells $scan_flops $area]

# After the tree, clocks are propagated and port budgets count from their
# mean arrival.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}

foreach mode $::env(MODES) {
    lassign [split $mode :] name sdc
    read_sdc $sdc
    puts "== mode $name ($sdc)"
    foreach corner {slow fast} {
        puts "-- $name $corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns -digits 3
    report_checks -path_delay max -scenes slow -format end -group_path_count 3
}
