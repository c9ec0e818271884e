source flow/scan_chains.tcl

# six chains of at most 550 flops, each in its own strip
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < 6} {incr chain} {
    lappend scan_ins scan_in\[$chain\]
    lappend scan_outs scan_out\[$chain\]
}
set lengths [stitch_chains [scan_flops] $scan_ins $scan_outs scan_en]
if {[tcl::mathfunc::max {*}$lengths] > 550} {
    utl::error FLW 13 "a scan chain is longer than 550 flops: $lengths"
}
estimate_parasitics -placement
