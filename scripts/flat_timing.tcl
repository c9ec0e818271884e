proc fail {message} {
    puts "FLAT-TIMING FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set sram_libs [list \
    build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set modes {func shift bist}
set corners {ss ff}
set partitions {u_beam0 u_beam1 u_beam2 u_beam3}

# In shift, test_mode holds the collars' capture registers on their observe
# inputs, so no SRAM read data is timed there.
set sram_read_timed {func 1 shift 0 bist 1}

proc cell_lib {corner} {
    global cell_libs
    return [file join [need_env PDK_ROOT] sky130A libs.ref sky130_fd_sc_hd lib [dict get $cell_libs $corner]]
}

proc in_openroad {} {
    return [namespace exists ::ord]
}

proc in_sta {} {
    return [expr {![in_openroad] && [llength [info commands ::sta::worst_slack_cmd]]}]
}

# netlist or parasitics of one level
proc write_level {} {
    global cell_libs sram_libs
    set odb [need_file [need_env FLAT_ODB]]

    if {[info exists ::env(FLAT_NETLIST)]} {
        read_db $odb
        # Taps, fillers and decaps have no signal pin. Antenna diodes stay,
        # because the extracted SPEF has their pins.
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {$signal_pins == 0} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)
        puts "FLAT-TIMING NETLIST written from $odb"
        return
    }

    set spef [need_env FLAT_SPEF]
    if {[info exists ::env(FLAT_RCX_RULES)]} {
        set rules [need_file $::env(FLAT_RCX_RULES)]
        read_db $odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        puts "FLAT-TIMING PARASITICS extracted from $odb with [file tail $rules]"
        return
    }

    # Before routing, the parasitics are estimated from placement. The
    # partition's abstract view only serves the top's link here.
    read_liberty [need_file [cell_lib ss]]
    foreach lib $sram_libs {
        read_liberty [need_file $lib]
    }
    if {[info exists ::env(FLAT_EXTRA_LIBS)]} {
        foreach lib $::env(FLAT_EXTRA_LIBS) {
            read_liberty [need_file $lib]
        }
    }
    read_db $odb
    source [need_file [file join [need_env FLOW_HOME] platforms sky130hd setRC.tcl]]
    estimate_parasitics -placement -spef_file $spef
    puts "FLAT-TIMING PARASITICS estimated from the placement in $odb"
}

# results of one session, as key and value lines
proc write_result {path values} {
    set channel [open $path.tmp w]
    dict for {key value} $values {
        puts $channel [list $key $value]
    }
    close $channel
    file rename -force $path.tmp $path
}

proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$script: $message"
    }
    return $text
}

proc ui_time {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# the worst paths of one kind, one per endpoint: {startpoint endpoint slack}
proc worst_paths {delay count args} {
    set found {}
    set ends [find_timing_paths -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack {*}$args]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [[[$end path] start_path] pin]
        lappend found [list [get_full_name $start] [get_full_name [$end pin]] [ui_time [$end slack]]]
    }
    return $found
}

# A driver whose pin reaches no load (an unused Q_N, a tie cell's other
# output, a clock tree's dummy load) has no wire to extract.
proc floating_driver {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 0
    }
    set floating 1
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && ([$other is_top_level_port] || ([$other is_leaf] && [$other is_load]))} {
            set floating 0
        }
    }
    $others finish
    return $floating
}

proc check_annotation {report} {
    set unannotated {}
    set floating {}
    set section ""
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
        } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
            if {[floating_driver $name]} {
                lappend floating $name
            } else {
                lappend unannotated "$name (no parasitics)"
            }
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            set driver $name
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
            lappend unannotated "$name (load of $driver outside its parasitics)"
        } else {
            fail "unparsed line in the parasitic annotation report: $line"
        }
    }
    return [list $floating $unannotated]
}

# Every line that read_spef prints is a warning about a name it could not
# place, so the lines are returned.
proc read_parasitics {top_spef beam_spef} {
    global partitions
    set messages [capture {read_spef $top_spef}]
    foreach partition $partitions {
        append messages [capture {read_spef -path $partition $beam_spef}]
    }
    return [lsearch -all -inline -not [split $messages \n] ""]
}

proc lap {name} {
    global laps lap_start
    set now [clock milliseconds]
    lappend laps $name [format %.1f [expr {($now - $lap_start) / 1000.0}]]
    set lap_start $now
}

proc time_mode {} {
    global cell_libs sram_libs partitions sram_read_timed laps lap_start
    set laps {}
    set lap_start [clock milliseconds]
    set mode [need_env FLAT_MODE]
    set corner [need_env FLAT_CORNER]
    set out [need_env FLAT_OUT]
    if {![dict exists $cell_libs $corner]} {
        fail "unknown corner $corner"
    }
    set sdc [need_file constraints/combiner_$mode.sdc]
    set top_db [need_file [need_env FLAT_TOP_DB]]
    set beam_db [need_file [need_env FLAT_BEAM_DB]]
    set top_netlist [need_file [need_env FLAT_TOP_NETLIST]]
    set top_spef [need_file [need_env FLAT_TOP_SPEF]]
    set beam_netlist [need_file [need_env FLAT_BEAM_NETLIST]]
    set beam_spef [need_file [need_env FLAT_BEAM_SPEF]]

    # A view older than its database belongs to an earlier run of the flow.
    foreach {db views} [list $top_db [list $top_netlist $top_spef] $beam_db [list $beam_netlist $beam_spef]] {
        foreach view $views {
            if {[file mtime $view] < [file mtime $db]} {
                fail "$view is older than $db"
            }
        }
    }
    set started [clock seconds]

    read_liberty [need_file [cell_lib $corner]]
    foreach lib $sram_libs {
        read_liberty [need_file $lib]
    }

    read_verilog $top_netlist
    read_verilog $beam_netlist
    if {[catch {link_design -no_black_boxes combiner} message] || ![llength [get_cells -quiet *]]} {
        fail "the netlists do not link: $message"
    }
    foreach partition $partitions {
        if {![llength [get_cells -quiet $partition/*]]} {
            fail "$partition is not linked to the partition's netlist"
        }
    }

    set spef_warnings [read_parasitics $top_spef $beam_spef]
    lap load

    lassign [check_annotation [capture {report_parasitic_annotation -report_unannotated}]] floating unannotated

    # Port budgets count from the mean arrival of the built tree.
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
    set extra_sdc ""
    if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
        set extra_sdc [need_file $::env(FLAT_EXTRA_SDC)]
        if {[catch {read_sdc $extra_sdc} message]} {
            fail "$extra_sdc: $message"
        }
    }
    set_propagated_clock [all_clocks]
    lap constraints

    # The SDC's set_load is timed wrongly until the SPEF is read again.
    read_parasitics $top_spef $beam_spef

    lap reload
    set mean_clk [format %.3f [mean_clock_arrival clk]]
    set mean_ring [format %.3f [mean_clock_arrival ring_clk]]

    set checks [capture {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
    set check_warnings {}
    set unconstrained {}
    foreach line [split $checks \n] {
        set line [string trim $line]
        if {[string match "Warning:*" $line]} {
            lappend check_warnings $line
        } elseif {$line ne ""} {
            lappend unconstrained $line
        }
    }

    set setup_wns [ui_time [sta::worst_slack_cmd max]]
    set setup_tns [ui_time [sta::total_negative_slack_cmd max]]
    set setup_violations [sta::endpoint_violation_count max]
    set hold_wns [ui_time [sta::worst_slack_cmd min]]
    set hold_tns [ui_time [sta::total_negative_slack_cmd min]]
    set hold_violations [sta::endpoint_violation_count min]

    set boundary {}
    foreach partition $partitions {
        lappend boundary {*}[get_pins $partition/*]
    }
    set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
    set read_data [get_pins -of_objects $srams -filter "direction == output"]
    if {[llength $srams] != 5 || ![llength $read_data]} {
        fail "expected five SRAM macros with read data pins, found [llength $srams]"
    }

    set paths {}
    foreach {kind delay} {setup max hold min} {
        dict set paths $kind worst [worst_paths $delay 3]
        dict set paths $kind boundary [worst_paths $delay 3 -through $boundary]
        dict set paths $kind sram [worst_paths $delay 3 -through $read_data]
    }

    set reasons {}
    if {$setup_wns < 0} {
        lappend reasons "setup slack $setup_wns ns"
    }
    if {$hold_wns < 0} {
        lappend reasons "hold slack $hold_wns ns"
    }
    if {[llength $spef_warnings]} {
        lappend reasons "[llength $spef_warnings] warnings reading the SPEF"
    }
    if {[llength $unannotated]} {
        lappend reasons "[llength $unannotated] pins without parasitics"
    }
    foreach warning $check_warnings {
        lappend reasons "check_setup: [string trimright [string range $warning 9 end] .]"
    }
    set groups {worst boundary}
    if {[dict get $sram_read_timed $mode]} {
        lappend groups sram
    }
    foreach kind {setup hold} {
        foreach group $groups {
            if {![llength [dict get $paths $kind $group]]} {
                lappend reasons "no $group $kind path found"
            }
        }
    }
    if {$extra_sdc ne ""} {
        lappend reasons "extra constraints from $extra_sdc"
    }
    lap reports

    # Floating drivers are listed by cell and pin here, and one by one in
    # their own file.
    set channel [open [file rootname $out].floating w]
    puts $channel [join $floating \n]
    close $channel
    set floating_kinds {}
    foreach name $floating {
        set pin [get_pins $name]
        dict incr floating_kinds [get_name [[$pin instance] cell]]/[get_name [$pin port]]
    }
    set floating_kinds [lsort -stride 2 -index 1 -integer -decreasing $floating_kinds]

    # per-session report
    set channel [open [file rootname $out].rpt w]
    puts $channel "flat timing, mode $mode, corner $corner"
    puts $channel "top: $top_db as $top_netlist and $top_spef"
    puts $channel "partition: $beam_db as $beam_netlist and $beam_spef"
    puts $channel "mean clock arrival: clk $mean_clk ns, ring_clk $mean_ring ns"
    puts $channel [format "setup: wns %s ns, tns %s ns, %d violating endpoints" $setup_wns $setup_tns $setup_violations]
    puts $channel [format "hold: wns %s ns, tns %s ns, %d violating endpoints" $hold_wns $hold_tns $hold_violations]
    puts $channel "extra constraints: [expr {$extra_sdc eq "" ? "none" : $extra_sdc}]"
    puts $channel "seconds: [join [lmap {name seconds} $laps {string cat "$name $seconds"}] {, }]"
    puts $channel "floating drivers without parasitics: [llength $floating]"
    dict for {kind count} $floating_kinds {
        puts $channel "  $count $kind"
    }
    puts $channel "warnings reading the SPEF: [llength $spef_warnings]"
    foreach warning [lrange $spef_warnings 0 19] {
        puts $channel "  $warning"
    }
    puts $channel "pins without parasitics: [llength $unannotated]"
    foreach item $unannotated {
        puts $channel "  $item"
    }
    puts $channel "check_setup: [expr {[llength $check_warnings] ? [join $check_warnings] : "clean"}]"
    foreach item $unconstrained {
        puts $channel "  $item"
    }
    set titles {worst "worst paths" boundary "across the partition boundary" sram "from SRAM read data"}
    foreach kind {setup hold} {
        foreach group {worst boundary sram} {
            puts $channel "\n$kind, [dict get $titles $group]"
            if {![llength [dict get $paths $kind $group]]} {
                puts $channel "  none"
            }
            foreach row [dict get $paths $kind $group] {
                lassign $row start end slack
                puts $channel [format "  %8s  %s -> %s" $slack $start $end]
            }
        }
    }
    close $channel

    set result [dict create mode $mode corner $corner \
        top_db $top_db top_netlist $top_netlist top_spef $top_spef \
        beam_db $beam_db beam_netlist $beam_netlist beam_spef $beam_spef \
        mean_clk $mean_clk mean_ring $mean_ring \
        setup_wns $setup_wns setup_tns $setup_tns setup_violations $setup_violations \
        hold_wns $hold_wns hold_tns $hold_tns hold_violations $hold_violations \
        spef_warnings [llength $spef_warnings] floating [llength $floating] unannotated [llength $unannotated] unconstrained [llength $unconstrained] \
        boundary_setup [lindex [dict get $paths setup boundary] 0 2] \
        boundary_hold [lindex [dict get $paths hold boundary] 0 2] \
        sram_setup [lindex [dict get $paths setup sram] 0 2] \
        sram_hold [lindex [dict get $paths hold sram] 0 2] extra_sdc $extra_sdc \
        seconds [expr {[clock seconds] - $started}] \
        verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}] reasons $reasons]
    write_result $out $result
    puts "FLAT-TIMING SESSION $mode $corner [dict get $result verdict] [join $reasons {, }]"
}

proc last_line {path} {
    if {![file isfile $path]} {
        return "and no log $path"
    }
    set channel [open $path]
    set lines [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    return "log ends: [lindex $lines end]"
}

# summary of every mode and corner
proc summarize {} {
    global modes corners
    set dir [need_env FLAT_DIR]
    set summary [need_env FLAT_SUMMARY]
    set keys {mode corner setup_wns setup_tns setup_violations hold_wns hold_violations
        boundary_setup boundary_hold sram_setup sram_hold floating unannotated unconstrained
        top_db top_netlist top_spef beam_db beam_netlist beam_spef mean_clk mean_ring extra_sdc verdict reasons seconds}
    set rows {}
    set failures {}
    set sources {}
    foreach mode $modes {
        foreach corner $corners {
            set path $dir/${mode}_$corner.result
            if {![file isfile $path]} {
                lappend failures "$mode $corner: no result, [last_line $dir/${mode}_$corner.log]"
                lappend rows [list $mode $corner - - - - - - - - - - - - missing]
                continue
            }
            set channel [open $path]
            set result [dict create]
            foreach line [split [read $channel] \n] {
                if {$line eq ""} continue
                if {[catch {llength $line} length] || $length != 2} {
                    close $channel
                    fail "unparsed line in $path: $line"
                }
                dict set result {*}$line
            }
            close $channel
            foreach key $keys {
                if {![dict exists $result $key]} {
                    fail "$path has no $key"
                }
            }
            if {[dict get $result verdict] ne "PASS"} {
                lappend failures "$mode $corner: [join [dict get $result reasons] {, }]"
            }
            dict set sources [list [dict get $result top_db] [dict get $result top_spef] \
                [dict get $result beam_db] [dict get $result beam_spef]] 1
            lappend rows [list $mode $corner \
                {*}[lmap key {setup_wns setup_tns setup_violations hold_wns hold_violations
                    boundary_setup boundary_hold sram_setup sram_hold mean_clk unannotated unconstrained verdict} {
                    if {[dict get $result $key] eq ""} {string cat none} else {dict get $result $key}
                }]]
        }
    }

    set header {mode corner "setup wns" "setup tns" "setup viol" "hold wns" "hold viol"
        "boundary setup" "boundary hold" "sram setup" "sram hold" "clk mean" unannotated "check_setup" result}
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines {}
    lappend lines "Flat timing of the top with the four partitions in place (slack and mean clock arrival in ns)"
    foreach source [dict keys $sources] {
        lassign $source top_db top_spef beam_db beam_spef
        lappend lines "top: $top_db with $top_spef"
        lappend lines "partition: $beam_db with $beam_spef"
    }
    lappend lines ""
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    if {[llength $failures]} {
        lappend lines ""
        foreach failure $failures {
            lappend lines "failed: $failure"
        }
    }
    set channel [open $summary w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {[llength $failures]} {
        fail "[llength $failures] of [expr {[llength $modes] * [llength $corners]}] mode and corner runs failed"
    }
    puts "FLAT-TIMING PASS"
}

# The interpreter picks the role: openroad writes one level's netlist or
# SPEF, sta times one mode at one corner, and tclsh gathers the summary.
if {[in_openroad]} {
    if {[catch write_level message]} {
        fail $message
    }
} elseif {[in_sta]} {
    if {[catch time_mode message]} {
        fail $message
    }
} else {
    if {[catch summarize message]} {
        fail $message
    }
}
exit 0
