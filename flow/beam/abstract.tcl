# Timing view and LEF of the placed or routed partition, for the top:
#   openroad -exit flow/beam/abstract.tcl   (with ODB, CORNER, OUT_DIR and EXTRACT)
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.

set libraries {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_db $::env(ODB)

# The functional constraints without port drivers, because
# write_timing_model would count the clock port's driver into every arc.
# The test pins stay free, so that the scan arcs are in the view.
set source [open constraints/beam_func.sdc r]
set text [read $source]
close $source
file mkdir $::env(OUT_DIR)
set sdc $::env(OUT_DIR)/beam_$corner.sdc
set target [open $sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $text ""]
close $target

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# A routed database is extracted with the rules of its corner, a placed one
# gets placement estimates.
set rules {slow max typical nom fast min}
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $::env(OUT_DIR)/beam_$corner.spef
    read_spef $::env(OUT_DIR)/beam_$corner.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name beam_$corner -cell_name beam $::env(OUT_DIR)/beam_$corner.lib

# The abstract has no antenna values, so each input gets the gate area of
# a small cell and the top's antenna repair sees the nets into it.
if {$corner eq "slow"} {
    set lef $::env(OUT_DIR)/beam.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set source [open $lef r]
    set text [read $source]
    close $source
    set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    set target [open $lef w]
    puts -nonewline $target $text
    close $target
    puts "beam.lef: $added input pins given a gate area"
}
