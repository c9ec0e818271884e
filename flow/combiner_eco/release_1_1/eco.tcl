# Release 1.1: the snapshot enable of the vector (eco/snapshot.patch) put
# into release 1.0's routed top. The new register and its logic are the
# patched synthesis's own (ECO_CELLS, from flow/combiner_eco/netlist_diff.py);
# the register becomes a scan flop beside its scan neighbour, and the
# snapshot's load of SNAP_EN moves to it. Every released cell keeps its
# place, and fillers give way where the new cells go, at spots that no
# other net's met1 crosses. Only the nets whose pins change are routed
# again.
#   START_ODB    release 1.0's 6_final.odb, and START_DEF its DEF
#   ECO_CELLS    the new register and cells
#   RESULTS_DIR  where 6_1_fill.odb is written
#   REPORTS_DIR  router and antenna reports
#   ECO_THREADS  pinned thread count
source flow/combiner/route_eco.tcl

set_thread_count $::env(ECO_THREADS)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc say {text} {
    puts "eco: $text"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc is_buffer {inst} {
    return [regexp {__(clk)?buf_|__dlygate|__clkdlybuf} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {__(clk)?inv_} [[$inst getMaster] getName]]
}

# registers reached through combinational cells from an input pin
proc reached_registers {iterm} {
    set found {}
    set seen [dict create]
    set queue [list $iterm]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found [$inst getName]
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} {
                    lappend queue $sink
                }
            }
        }
    }
    return [lsort -unique $found]
}

# the clock port a clock pin hangs from, through buffers and inverters;
# empty behind a clock gate
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [[driver $net] getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return ""
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "eco: [$inst getName] has no input net"
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "eco: [$inst getName] has no output net"
}

# the next flop along the scan chain from a flop's output, through buffers
# and delay cells
proc scan_next {inst} {
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            if {[[$sink getMTerm] getName] eq "SCD"} {
                return [$sink getInst]
            }
            if {[is_buffer [$sink getInst]]} {
                lappend queue [output_net [$sink getInst]]
            }
        }
        if {[llength [$net getBTerms]]} {
            return ""
        }
    }
    return ""
}

# flops of the scan chain that holds a flop
proc chain_length {flop} {
    set length 1
    set inst $flop
    while {1} {
        set net [[$inst findITerm SCD] getNet]
        while {![llength [$net getBTerms]] && [is_buffer [[driver $net] getInst]]} {
            set net [input_net [[driver $net] getInst]]
        }
        if {[llength [$net getBTerms]]} {
            break
        }
        set inst [[driver $net] getInst]
        if {[$inst findITerm SCD] eq "NULL"} {
            error "eco: the scan chain of [$flop getName] reaches [$inst getName]"
        }
        incr length
    }
    set inst $flop
    while {[set inst [scan_next $inst]] ne ""} {
        incr length
    }
    return $length
}

# the net or its buffered copy with a pin nearest a point
proc nearest_copy {net point} {
    set best ""
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue copy]
        foreach iterm [$copy getITerms] {
            set gap [distance [centre [$iterm getInst]] $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $copy $gap]
            }
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend queue [output_net [$iterm getInst]]
            }
        }
    }
    return $best
}

# the net a reset pin hangs from, through buffers
proc reset_source {iterm} {
    set net [$iterm getNet]
    while {![llength [$net getBTerms]] && [is_buffer [[driver $net] getInst]]} {
        set net [input_net [[driver $net] getInst]]
    }
    return [$net getName]
}

# --- what the patched synthesis adds ------------------------------------

# eco_registers and eco_cells, from flow/combiner_eco/netlist_diff.py
source $::env(ECO_CELLS)
if {[llength $eco_registers] != 1} {
    error "eco: this stage puts in one register, the patched synthesis adds [llength $eco_registers]"
}
lassign [lindex $eco_registers 0] flop_name flop_synth flop_pins
set flop_master [string map {__df __sdf} $flop_synth]
set q_name [dict get $flop_pins Q]

set snap_en [find_net snap_en]
set state [route_eco::snapshot $block]

# SNAP_EN's loads that decide offers, which the patched RTL feeds from the
# new register: their cone reaches the snapshot's registers or the QR
# gate's enable and no register file register
set moved {}
foreach iterm [$snap_en getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
    }
    set reached [reached_registers $iterm]
    set snapshot [llength [lsearch -all -glob $reached {u_snapshot.*}]]
    incr snapshot [llength [lsearch -all -glob $reached {u_timing.en_qr*}]]
    set registers [llength [lsearch -all -glob $reached {u_reg_file.*}]]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    say "SNAP_EN load $name reaches [llength $reached] registers, $snapshot of the snapshot and the QR gate, $registers of the register file"
    if {$snapshot && $registers} {
        error "eco: $name feeds both the snapshot and the register file"
    }
    if {$snapshot} {
        lappend moved $iterm
    }
}
if {![llength $moved]} {
    error "eco: no load of SNAP_EN decides an offer"
}

# the new cells stand between SNAP_EN's register and the loads they take
set target [centre [[driver $snap_en] getInst]]
foreach iterm $moved {
    set point [centre [$iterm getInst]]
    set target [list [expr {([lindex $target 0] + [lindex $point 0]) / 2}] [expr {([lindex $target 1] + [lindex $point 1]) / 2}]]
}

# scan neighbour: the nearest snapshot register on a leaf of the new
# register's clock and on its reset
set neighbour ""
foreach inst [$block getInsts] {
    if {![string match {u_snapshot.*} [$inst getName]] || [$inst findITerm SCD] eq "NULL"
        || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    if {[clock_source [$inst findITerm CLK]] ne [dict get $flop_pins CLK]
        || [reset_source [$inst findITerm RESET_B]] ne [dict get $flop_pins RESET_B]} {
        continue
    }
    set gap [distance [centre $inst] $target]
    if {$neighbour eq "" || $gap < $best} {
        set neighbour $inst
        set best $gap
    }
}
if {$neighbour eq ""} {
    error "eco: no snapshot scan register on [dict get $flop_pins CLK] and [dict get $flop_pins RESET_B]"
}
set before [chain_length $neighbour]
say "scan neighbour [$neighbour getName] on [[[$neighbour findITerm CLK] getNet] getName], [format %.1f [expr {$best / 1000.0}]] um from the target; its chain has $before flops"

# --- the new cells ----------------------------------------------------

global_route -start_incremental

set repeat_distance 300000
set repeater_master sky130_fd_sc_hd__buf_8
set flop [odb::dbInst_create $block [$db findMaster $flop_master] $flop_name]
set created [list $flop]
set nets [dict create]
proc eco_net {name} {
    upvar nets nets block block target target
    if {![dict exists $nets $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            say "new net $name"
        } else {
            lassign [nearest_copy $net $target] copy gap
            say [format "%s taken from %s, %.1f um from the target" $name [$copy getName] [expr {$gap / 1000.0}]]
            set net $copy
        }
        dict set nets $name $net
    }
    return [dict get $nets $name]
}
foreach pin {D Q} {
    [$flop findITerm $pin] connect [eco_net [dict get $flop_pins $pin]]
}
foreach pin {CLK RESET_B SCE SCD} {
    [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend created $inst
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
}
# An input taken from a copy far from the target gets a repeater at the
# copy's pin nearest the target, so that the long wire to the new cells has
# a driver of its own (T1's first-beat bit in release 1.1: 1.058 ns of slew
# at ss on the copy's buffer without one).
set repeaters {}
dict for {name net} $nets {
    if {[$net getName] eq $q_name || [llength [$net getITerms]] == 0} {
        continue
    }
    set loads {}
    set point ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $created $inst] >= 0} {
            lappend loads $iterm
        } elseif {$point eq "" || [distance [centre $inst] $target] < [distance $point $target]} {
            set point [centre $inst]
        }
    }
    if {![llength $loads] || $point eq "" || [distance $point $target] <= $repeat_distance} {
        continue
    }
    set index [expr {[llength $repeaters] / 2}]
    set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] eco_repeater_$index]
    set out [odb::dbNet_create $block eco_repeated_$index]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    lappend repeaters $repeater $point
    say [format "%s repeated by eco_repeater_%d (%s) from %.1f um off the target" $name $index $repeater_master \
        [expr {[distance $point $target] / 1000.0}]]
}

set q [eco_net $q_name]
set scan_link [$neighbour findITerm SCD]
$scan_link disconnect
$scan_link connect $q
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $q
}
global_connect

# Each cell takes the run of fillers nearest the target in the rows around
# it that is wide enough; the fillers where it stands go.
proc filler_runs {block window} {
    lassign $window x0 y0 x1 y1
    set runs [dict create]
    foreach inst [$block getInsts] {
        if {![string match {FILLER_*} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMin] < $y0 || [$box yMin] > $y1} {
            continue
        }
        dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $runs
}

# other nets' met1 in a window, as boxes (flow/combiner_eco/routed_met1.py)
proc met1_boxes {window} {
    set file $::env(RESULTS_DIR)/eco_met1.boxes
    exec $::env(PYTHON) flow/combiner_eco/routed_met1.py $::env(START_DEF) {*}$window $file
    set boxes {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        lappend boxes [lrange $line 0 3]
    }
    close $in
    return $boxes
}

proc blocked {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 1
        }
    }
    return 0
}

# the nearest spot in a window that grows until one is found
proc place_cell {block inst target} {
    foreach {dx dy} {60000 30000 150000 60000 300000 120000} {
        set window [list [expr {[lindex $target 0] - $dx}] [expr {[lindex $target 1] - $dy}] \
            [expr {[lindex $target 0] + $dx}] [expr {[lindex $target 1] + $dy}]]
        set removed [place_in_window $block $inst $target $window]
        if {$removed ne "none"} {
            return $removed
        }
    }
    error "eco: no free run of fillers for [$inst getName] near the target"
}

proc place_in_window {block inst target window} {
    set boxes [met1_boxes $window]
    set removed {}
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set choice ""
    dict for {y pieces} [filler_runs $block $window] {
        set pieces [lsort -integer -index 0 $pieces]
        set start ""
        set run {}
        foreach piece [concat $pieces [list {-1 -1 {}}]] {
            lassign $piece xmin xmax filler
            if {$start ne "" && $xmin == $end} {
                lappend run $filler
                set end $xmax
                continue
            }
            # a run ends: its free spots on the site grid, under no other
            # net's met1
            for {set x $start} {$start ne "" && $x + $width <= $end} {incr x 460} {
                if {[blocked $boxes $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    continue
                }
                set gap [expr {abs($x + $width / 2 - [lindex $target 0]) + abs($y + $height / 2 - [lindex $target 1])}]
                if {$choice eq "" || $gap < [lindex $choice 0]} {
                    set choice [list $gap $x $y $run]
                }
            }
            set start $xmin
            set end $xmax
            set run [list $filler]
        }
    }
    if {$choice eq ""} {
        return none
    }
    lassign $choice gap x y run
    foreach filler $run {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            lappend removed [$filler getName]
            odb::dbInst_destroy $filler
        }
    }
    set orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    say [format "%s (%s) at %.2f %.2f, %.1f um from its target, under no other net's met1" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$gap / 1000.0}]]
    return $removed
}

set removed {}
foreach inst $created {
    lappend removed {*}[place_cell $block $inst $target]
}
foreach {inst point} $repeaters {
    lappend removed {*}[place_cell $block $inst $point]
}
say "fillers removed: [llength $removed] ([join $removed { }])"

set after [chain_length $neighbour]
say "scan chain of [$neighbour getName]: $before flops before, $after after"
if {$after != $before + 1 || $after > 600} {
    error "eco: the scan chain has $after flops"
}

# --- routing ----------------------------------------------------------

set_routing_layers -signal met1-met5 -clock met3-met5
set dirty [route_eco::dirty_nets $block $state]
set names [lsort [lmap net [dict values $dirty] {$net getName}]]
say "[dict size $dirty] nets to route: [join $names { }]"
say "[route_eco::remove_wires $dirty] wires removed"
global_route -end_incremental

set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
route_eco::route $block

for {set round 1} {$round <= 3} {incr round} {
    set nets [route_eco::antenna_nets]
    say "antenna: $nets nets break the rule after routing"
    if {$nets == 0} {
        break
    }
    set state [route_eco::snapshot $block]
    say "diodes, round $round: [route_eco::diodes $block] cells added"
    set dirty [route_eco::dirty_nets $block $state]
    say "diodes, round $round: [dict size $dirty] nets to route, [route_eco::remove_wires $dirty] wires removed"
    route_eco::route $block
}
if {[route_eco::antenna_nets] != 0} {
    error "eco: antenna violations remain"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# the rest of each run given way again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
say "6_1_fill.odb written"
