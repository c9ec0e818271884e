source flow/scan_chains.tcl

# the chains see the output registers where they finally stand
source flow/combiner/output_registers.tcl

# The partitions' chains pass straight through to their own scan ports. The
# top's own flops take the ports that are left: the last one for the ring_clk
# chain and the rest for clk, in strips of equal length.
set free [free_scan_ports scan_in scan_out]
if {[llength $free] < 2} {
    utl::error FLW 31 "only [llength $free] free scan port pairs"
}
set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
    switch [clock_port_of $inst] {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { utl::error FLW 32 "[$inst getName] is clocked by neither clk nor ring_clk" }
    }
}

set core_ins {}
set core_outs {}
foreach item [lrange $free 0 end-1] {
    lappend core_ins [lindex $item 1]
    lappend core_outs [lindex $item 2]
}
lassign [lindex $free end] bit ring_in ring_out

# A chain never ends on a synchroniser's first stage.
set first_stages {*sync_q1*}
set lengths [stitch_chains $core_flops $core_ins $core_outs scan_en $first_stages]
lappend lengths {*}[stitch_chains $ring_flops [list $ring_in] [list $ring_out] scan_en $first_stages]

# 600 flops is the limit and 550 the planning figure. A chain between the
# two is reported and left for the floorplan check to flag.
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 600} {
    utl::error FLW 33 "a scan chain is longer than 600 flops: $lengths"
}
if {$longest > 550} {
    utl::warn FLW 34 "a scan chain is longer than the planned 550 flops: $lengths"
}
estimate_parasitics -placement
