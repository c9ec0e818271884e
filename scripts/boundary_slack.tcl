proc fail {message} {
    puts "BOUNDARY-SLACK FAIL: $message"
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

# port groups of the partition, as the integration manual names them
set groups {
    samples {samp_valid samp_first samp_swap samp_data[*]}
    weights {wload_valid wload_addr[*] wload_data[*]}
    reset {rst_n}
    beams {beam_valid beam_data[*]}
    scan_in {scan_in[*]}
    scan_out {scan_out[*]}
}

# Case analysis holds these in every mode, and the clock pin carries no data.
set static_pins {clk test_mode scan_en}

# In shift the reset pins follow rst_n, whose hold check is cut.
set unchecked {shift {reset hold}}

proc ui_time {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# worst path of one kind: {slack startpoint endpoint}, or {} when none is timed
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [ui_time [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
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

proc read_parasitics {top_spef beam_spef} {
    global partitions
    capture {read_spef $top_spef}
    foreach partition $partitions {
        capture {read_spef -path $partition $beam_spef}
    }
}

# the first name of a hierarchical instance, or the port
proc owner {name} {
    if {![string match */* $name]} {
        return port
    }
    set instance [file dirname $name]
    if {[string match u_beam*/* $instance]} {
        return [lindex [split $instance /] 0]
    }
    return [lindex [split $instance .] 0]
}

proc time_session {} {
    global cell_libs sram_libs partitions groups static_pins
    set mode [need_env FLAT_MODE]
    set corner [need_env FLAT_CORNER]
    set out [need_env BOUNDARY_OUT]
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
    foreach {db views} [list $top_db [list $top_netlist $top_spef] $beam_db [list $beam_netlist $beam_spef]] {
        foreach view $views {
            if {[file mtime $view] < [file mtime $db]} {
                fail "$view is older than $db"
            }
        }
    }

    # the flat-timing session, step by step
    read_liberty [need_file [file join [need_env PDK_ROOT] sky130A libs.ref sky130_fd_sc_hd lib [dict get $cell_libs $corner]]]
    foreach lib $sram_libs {
        read_liberty [need_file $lib]
    }
    read_verilog $top_netlist
    read_verilog $beam_netlist
    if {[catch {link_design -no_black_boxes combiner} message] || ![llength [get_cells -quiet *]]} {
        fail "the netlists do not link: $message"
    }
    read_parasitics $top_spef $beam_spef
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
    set_propagated_clock [all_clocks]

    # The SDC's set_load is timed wrongly until the SPEF is read again.
    read_parasitics $top_spef $beam_spef

    set result [dict create mode $mode corner $corner top_db $top_db beam_db $beam_db \
        top_spef $top_spef beam_spef $beam_spef]

    # boundary by instance and port group
    set grouped {}
    foreach partition $partitions {
        set pins [get_pins $partition/*]
        if {![llength $pins]} {
            fail "$partition has no pins"
        }
        foreach {group patterns} $groups {
            set group_pins {}
            foreach pattern $patterns {
                set found [get_pins -quiet $partition/$pattern]
                if {![llength $found]} {
                    fail "$partition has no pin $pattern"
                }
                lappend group_pins {*}$found
            }
            lappend grouped {*}$group_pins
            foreach {kind delay} {setup max hold min} {
                dict set result boundary $partition $group $kind [worst $delay -through $group_pins]
            }
        }

        # every pin is in one group or is static
        foreach pin $pins {
            set name [get_name [$pin port]]
            regsub {\[\d+\]$} $name {} base
            if {$base in $static_pins} continue
            if {[lsearch -exact $grouped $pin] < 0} {
                fail "$partition/$name is in no port group"
            }
        }
    }

    # The split must find the worst boundary path that flat timing reports.
    set all_pins {}
    foreach partition $partitions {
        lappend all_pins {*}[get_pins $partition/*]
    }
    foreach {kind delay} {setup max hold min} {
        dict set result all $kind [worst $delay -through $all_pins]
    }

    # SRAM read data and macro inputs
    set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
    if {[llength $srams] != 5} {
        fail "expected five SRAM macros, found [llength $srams]"
    }
    set read_data [get_pins -of_objects $srams -filter "direction == output"]
    set macro_inputs {}
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
        if {![string match clk* [get_name [$pin port]]]} {
            lappend macro_inputs $pin
        }
    }
    if {![llength $read_data] || ![llength $macro_inputs]} {
        fail "the SRAM macros have no read data or input pins"
    }
    foreach {kind delay} {setup max hold min} {
        dict set result sram_read $kind [worst $delay -through $read_data]
        dict set result sram_input $kind [worst $delay -to $macro_inputs]
        dict set result output_port $kind [worst $delay -to [all_outputs]]
    }

    # clock gate enables
    set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
    if {![llength $gates]} {
        fail "no clock gate cell"
    }
    foreach gate $gates {
        set name [get_full_name $gate]
        dict set result gate $name [worst max -to [get_pins $name/GATE]]
    }

    # Failing setup endpoints, grouped by the first instance of their start
    # and end, and those that pass a partition pin or a port.
    set failing 0
    set pairs {}
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach end $ends {
        if {[$end slack] >= 0} continue
        incr failing
        set start [get_full_name [[[$end path] start_path] pin]]
        dict incr pairs "[owner $start] to [owner [get_full_name [$end pin]]]"
    }
    dict set result failing $failing
    dict set result failing_pairs $pairs
    set crossing 0
    foreach through [list [list -through $all_pins] [list -from [all_inputs]] [list -to [all_outputs]]] {
        foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 {*}$through] {
            if {[$end slack] < 0} {
                incr crossing
            }
        }
    }
    dict set result failing_crossing $crossing

    set channel [open $out.tmp w]
    dict for {key value} $result {
        puts $channel [list $key $value]
    }
    close $channel
    file rename -force $out.tmp $out
    puts "BOUNDARY-SLACK SESSION $mode $corner written to $out"
}

# reading back

proc read_result {path} {
    if {![file isfile $path]} {
        fail "no session result $path"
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
    return $result
}

proc slack_of {entry} {
    if {![llength $entry]} {
        return ""
    }
    return [lindex $entry 0]
}

proc instance_of {name} {
    return [expr {[string match */* $name] ? [file dirname $name] : $name}]
}

# Numbers are kept as the session wrote them, so expr never returns them.
proc signed {value} {
    if {$value >= 0} {
        return +$value
    }
    return $value
}

proc cell_text {value} {
    if {$value eq ""} {
        return "not checked"
    }
    return $value
}

# one list-table, as scripts/integration_tables.tcl writes them
proc list_table {title header rows} {
    set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
        set marker "   * - "
        foreach cell $row {
            set line $marker
            set words 0
            foreach word [split $cell " "] {
                if {$words && [string length "$line $word"] > 79} {
                    lappend lines $line
                    set line "       $word"
                } elseif {$words} {
                    append line " $word"
                } else {
                    append line $word
                }
                incr words
            }
            lappend lines $line
            set marker "     - "
        }
    }
    return [join $lines \n]
}

proc gather {} {
    global modes corners partitions groups unchecked
    set dir [need_env BOUNDARY_DIR]
    set run [need_env BOUNDARY_RUN]
    set rst [need_env BOUNDARY_RST]
    set notes [need_env BOUNDARY_NOTES]

    set results {}
    foreach mode $modes {
        foreach corner $corners {
            dict set results $mode $corner [read_result $dir/boundary_${mode}_$corner.result]
        }
    }
    set problems {}
    set lines {}

    # the split against flat timing's own boundary figures
    foreach mode $modes {
        foreach corner $corners {
            set result [dict get $results $mode $corner]
            set flat [read_result $dir/${mode}_$corner.result]
            foreach {kind key} {setup boundary_setup hold boundary_hold} {
                set worst_group ""
                foreach partition $partitions {
                    foreach {group -} $groups {
                        set slack [slack_of [dict get $result boundary $partition $group $kind]]
                        if {$slack ne "" && ($worst_group eq "" || $slack < $worst_group)} {
                            set worst_group $slack
                        }
                    }
                }
                set all [slack_of [dict get $result all $kind]]
                set reference [dict get $flat $key]
                lappend lines "$mode $corner $kind: split $worst_group, all pins $all, flat timing $reference"
                if {$worst_group ne $all || $all ne $reference} {
                    lappend problems "$mode $corner $kind: the split gives $worst_group, all pins $all, flat timing $reference"
                }
            }
        }
    }

    # setup is tabled at ss and hold at ff
    foreach mode $modes {
        foreach partition $partitions {
            foreach {group -} $groups {
                foreach {kind table other} {setup ss ff hold ff ss} {
                    set tabled [slack_of [dict get $results $mode $table boundary $partition $group $kind]]
                    set other_slack [slack_of [dict get $results $mode $other boundary $partition $group $kind]]
                    if {$tabled ne "" && $other_slack ne "" && $other_slack < $tabled} {
                        lappend lines "note: $mode $partition $group $kind is worse at $other ($other_slack) than at $table ($tabled)"
                    }
                    if {$tabled eq ""} {
                        if {[dict exists $unchecked $mode] && [dict get $unchecked $mode] eq [list $group $kind]} continue
                        lappend problems "$mode $partition $group: no $kind path at $table"
                    }
                }
            }
        }
    }

    # bist against func
    set differences 0
    foreach corner $corners {
        set func [dict get $results func $corner]
        set bist [dict get $results bist $corner]
        foreach key {boundary all sram_read sram_input output_port gate} {
            if {[dict get $func $key] ne [dict get $bist $key]} {
                incr differences
                lappend lines "bist differs from func at $corner in $key"
            }
        }
    }
    lappend lines "bist against func: $differences differences in the boundary, SRAM, port and gate figures"

    # other figures of the manual
    foreach mode $modes {
        set ss [dict get $results $mode ss]
        set ff [dict get $results $mode ff]
        lappend lines "$mode: worst setup to an output port at ss [dict get $ss output_port setup]"
        lappend lines "$mode: worst hold to an output port at ff [dict get $ff output_port hold]"
        lappend lines "$mode: failing setup endpoints at ss [dict get $ss failing], of which [dict get $ss failing_crossing] pass a partition pin or a port"
        dict for {pair count} [dict get $ss failing_pairs] {
            lappend lines "  $count $pair"
        }
        if {$mode ne "shift"} {
            lappend lines "$mode: SRAM read data setup at ss [dict get $ss sram_read setup], hold at ff [dict get $ff sram_read hold]"
            lappend lines "$mode: SRAM inputs setup at ss [dict get $ss sram_input setup], hold at ff [dict get $ff sram_input hold]"
        }
        set gate_slacks {}
        dict for {gate entry} [dict get $ss gate] {
            lappend gate_slacks [list [slack_of $entry] $gate]
        }
        foreach item [lsort -real -index 0 $gate_slacks] {
            lappend lines "$mode: clock gate enable setup at ss [lindex $item 0] [lindex $item 1]"
        }
    }

    # tables
    set names {samples "samples and swap marker" weights "weight load" reset ``rst_n`` beams "beam outputs"
        scan_in ``scan_in`` scan_out ``scan_out``}
    set header [list ports {*}[lmap partition $partitions {string cat `` $partition ``}]]
    set text ".. Generated by scripts/boundary_slack.tcl (make flat-boundary) from the flat-timing files of run $run.\n"
    foreach mode {func shift} {
        set rows {}
        foreach {group -} $groups {
            set label [dict get $names $group]
            if {$group eq "reset" && $mode eq "func"} {
                append label " (recovery / removal)"
            }
            set row [list $label]
            foreach partition $partitions {
                set setup [slack_of [dict get $results $mode ss boundary $partition $group setup]]
                set hold [slack_of [dict get $results $mode ff boundary $partition $group hold]]
                lappend row "[cell_text $setup] / [cell_text $hold]"
            }
            lappend rows $row
        }
        append text \n [list_table "Boundary slack in $mode, setup at ss / hold at ff (ns), run $run" $header $rows] \n
    }

    set ss [dict get $results func ss]
    set ff [dict get $results func ff]
    foreach {result key kind} [list $ss sram_read setup $ss sram_input setup $ff sram_read hold $ff sram_input hold] {
        if {![llength [dict get $result $key $kind]]} {
            fail "no $kind path in $key of func"
        }
    }
    lassign [dict get $ss sram_read setup] read_setup read_start
    lassign [dict get $ss sram_input setup] input_setup input_start input_end
    lassign [dict get $ff sram_read hold] read_hold
    lassign [dict get $ff sram_input hold] input_hold - input_hold_end
    set read_macro [lindex [split $read_start .] 0]
    set read_pin [regsub {\[\d+\]$} [file tail $read_start] {}]
    set input_macro [lindex [split $input_end .] 0]
    set input_pin [regsub {\[\d+\]$} [file tail $input_end] {}]
    set hold_macro [lindex [split $input_hold_end .] 0]
    set hold_pin [regsub {\[\d+\]$} [file tail $input_hold_end] {}]
    set rows [list \
        [list "read data to the capture registers" "[signed $read_setup] (``$read_macro`` ``$read_pin``)" [signed $read_hold]] \
        [list "into the macro pins" "[signed $input_setup] (``$input_macro`` ``$input_pin``, from ``[instance_of $input_start]``)" \
            "[signed $input_hold] (``$hold_macro`` ``$hold_pin``)"]]
    append text \n [list_table "SRAM paths in run $run, func and bist (ns)" {path "setup at ss" "hold at ff"} $rows] \n

    set channel [open $rst w]
    puts -nonewline $channel $text
    close $channel
    set channel [open $notes w]
    puts $channel [join [concat $lines [lmap problem $problems {string cat "failed: " $problem}]] \n]
    close $channel
    puts [join $lines \n]
    if {[llength $problems]} {
        foreach problem $problems {
            puts "failed: $problem"
        }
        fail "[llength $problems] problems, tables in $rst"
    }
    puts "BOUNDARY-SLACK PASS: tables in $rst, figures in $notes"
}

# sta times one mode at one corner, and tclsh writes the tables
if {[llength [info commands ::sta::worst_slack_cmd]]} {
    if {[catch time_session message]} {
        fail $message
    }
} else {
    if {[catch gather message]} {
        fail $message
    }
}
exit 0
