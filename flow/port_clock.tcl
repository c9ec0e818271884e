# Clock arrival at the top's port registers against the mean of all
# registers of their clock, at the slow corner, with the clock tree built.
# A reading for the tree's balance, not a check:
#
#   ODB=... [SPEF=...] OUT=... openroad -no_init -exit flow/port_clock.tcl
#
# Port registers are those that a data input port reaches or that reach a
# data output port (the specification's sample capture, beam output and
# timing registers; the ring's own on ring_clk). Scan, test and reset ports
# are left out. Without SPEF, placement parasitics.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/views/sram/*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_liberty build/flow_beam/abstract/beam_slow.lib
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/combiner_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

proc latency {pin} {
    return [get_property $pin arrival_max_rise]
}

# every register's clock pin, by clock
set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    dict lappend by_clock [get_property [lindex $clocks 0] name] $pin
}
set mean [dict create]
dict for {clock pins} $by_clock {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [latency $pin]}]
    }
    dict set mean $clock [expr {$sum / [llength $pins]}]
}

set skip {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skip {
        if {[string match $pattern $name]} {
            set keep 0
        }
    }
    if {$keep} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
# walk the netlist from the ports through combinational cells to the
# first registers (a register is a cell with a CLK pin)
proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
set block [ord::get_db_block]
set registers [dict create]
set seen [dict create]
set front {}
foreach port $inputs {
    lappend front [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_register $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set front $next
}
set seen [dict create]
set front {}
foreach port $outputs {
    lappend front [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_register $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} {
                    lappend next [$in getNet]
                }
            }
        }
    }
    set front $next
}

set rows {}
foreach name [dict keys $registers] {
    set ck [get_pins -quiet $name/CLK]
    if {$ck eq ""} {
        continue
    }
    set clocks [get_property $ck clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_property [lindex $clocks 0] name]
    set arrival [latency $ck]
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set driver "port"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    lappend rows [list $name $clock $arrival [expr {$arrival - [dict get $mean $clock]}] \
        [get_property $ck slew_max] [$net getName] $driver]
}
set out [open $::env(OUT) w]
dict for {clock value} $mean {
    puts $out [format "# %s: mean arrival %.3f ns over %d registers" $clock $value [llength [dict get $by_clock $clock]]]
}
puts $out [format "%-44s %-8s %8s %8s %8s %-30s %s" register clock arrival offset slew clock_net driver]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row name clock arrival offset slew net driver
    puts $out [format "%-44s %-8s %8.3f %8.3f %8.3f %-30s %s" $name $clock $arrival $offset $slew $net $driver]
}
close $out
puts "port_clock: [llength $rows] port registers"
