#!/usr/bin/env tclsh
# Run-time copies of the SRAM views: tclsh scripts/sram_views.tcl OUTDIR
#
# The Liberty copy drops the 0.04 ns transition limit on the address and
# mask pins, which no standard cell meets and which stops repair_design at
# the slow corner; the SDC sets the limit instead. The LEF copy gives every
# input pin a gate area, so that antenna repair sees the nets into the macro.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh scripts/sram_views.tcl OUTDIR"
    exit 1
}
file mkdir $out_dir

set macro_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    set lib_name ${macro}_TT_1p8V_25C.lib
    set text [read_text $macro_dir/lib/$lib_name]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text "" text]
    if {$removed == 0} {
        puts stderr "$lib_name: no 0.04 ns transition limit found"
        exit 1
    }
    write_text $out_dir/$lib_name $text

    set text [read_text $macro_dir/lef/$macro.lef]
    set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {$added == 0} {
        puts stderr "$macro.lef: no input pin found"
        exit 1
    }
    write_text $out_dir/$macro.lef $text
    puts "$macro: $removed transition limits removed, $added input pins given a gate area"
}
