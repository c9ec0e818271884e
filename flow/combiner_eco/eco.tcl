# Release 1.2: the RTL changes of eco/ put into release 1.0's routed top as
# one functional ECO. flow/combiner_eco/netlist_patch.py gives the new
# registers and cells, the pins of released cells that move to other nets
# and the released cells whose inputs change. New registers become scan
# flops ahead of a neighbour on their clock and stand beside it; the new
# logic gets timing repair with every released cell and net held
# (flow/combiner_eco/eco_timing.tcl), and endpoints on new nets short of
# hold margin get delay cells; every released cell keeps its place, fillers
# give way where the new cells go, at spots that no other net's met1
# crosses, and only the nets whose pins change are routed again.
#   START_ODB    release 1.0's 6_final.odb, and START_DEF its DEF
#   ECO_CELLS    the patch, from netlist_patch.py
#   RESULTS_DIR  where 6_1_fill.odb is written
#   REPORTS_DIR  router and antenna reports
#   ECO_THREADS  pinned thread count
#   ECO_DRY      1: stop after placement and timing repair, write nothing
#   ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_SDC  for the new logic's timing
#                (flow/combiner_eco/eco_timing.tcl)
source flow/combiner/route_eco.tcl
source flow/combiner_eco/eco_timing.tcl

set_thread_count $::env(ECO_THREADS)
eco_timing::libraries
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
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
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

# the clock port, or the net that a clock gate drives, above a clock pin's
# tree of buffers and inverters, as synthesis names its clock net
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [[driver $net] getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            return [$net getName]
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


# --- the patch ----------------------------------------------------------

# eco_registers, eco_cells, eco_reconnect and eco_mended, from
# flow/combiner_eco/netlist_patch.py
source $::env(ECO_CELLS)
say "patch: [llength $eco_registers] registers, [llength $eco_cells] cells, [llength $eco_reconnect] pins moved, [llength $eco_insert] drivers moved, [llength $eco_mended] released cells mended"
foreach name $eco_mended {
    find_inst $name
}

set state [route_eco::snapshot $block]
set high_fanout 24

# the driver of each input pin, as the frozen netlist check compares cells
proc input_drivers {block} {
    set drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [expr {[llength [$net getBTerms]] ? "port" : ""}]
        set inputs {}
        foreach iterm [$net getITerms] {
            set term [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $term
            } else {
                lappend inputs $term
            }
        }
        foreach term $inputs {
            dict set drivers $term $driver
        }
    }
    return $drivers
}
set released_drivers [input_drivers $block]

# A reference's net: a new one is made here; an old one goes by its name
# in the released synthesis, or, where the flow removed the buffer that
# drove it, by a pin of that synthesis on it, then up through buffers to
# the net's root.
proc base_net {reference} {
    lassign $reference kind name anchors
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$kind ne "old"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    foreach anchor $anchors {
        if {$net ne "NULL"} {
            break
        }
        set slash [string last / $anchor]
        set inst_name [string range $anchor 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $anchor [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the released database, nor a pin of it"
    }
    while {![llength [$net getBTerms]]} {
        set drive ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set drive [$iterm getInst]
            }
        }
        if {$drive eq "" || ![is_buffer $drive]} {
            break
        }
        set net [input_net $drive]
    }
    return $net
}

# Targets: each new instance sits at the mean of the cells that it shares
# nets with, leaving out clock, reset and scan pins and nets of many pins.
set instances {}
foreach item [concat $eco_registers $eco_cells] {
    lassign $item name master pins
    lappend instances $name
    dict set instance_pins $name $pins
}
set target [dict create]
set points_of [dict create]
foreach name $instances {
    set points {}
    dict for {pin reference} [dict get $instance_pins $name] {
        if {$pin in {CLK RESET_B SET_B SCE SCD}} {
            continue
        }
        lassign $reference kind net_name
        if {$kind eq "old"} {
            set net [base_net $reference]
            if {[llength [$net getITerms]] <= $high_fanout} {
                foreach iterm [$net getITerms] {
                    lappend points [centre [$iterm getInst]]
                }
            }
        }
    }
    foreach item $eco_reconnect {
        lassign $item inst_name pin reference
        dict for {own_pin own_reference} [dict get $instance_pins $name] {
            if {$own_reference eq $reference && [lindex $reference 0] eq "new"} {
                lappend points [centre [find_inst $inst_name]]
            }
        }
    }
    # a net whose driver the patch moves stands at that driver
    foreach item $eco_insert {
        lassign $item driver_name pin net_name old_reference new_reference
        dict for {own_pin own_reference} [dict get $instance_pins $name] {
            if {$own_reference eq $old_reference || $own_reference eq $new_reference} {
                lappend points [centre [find_inst $driver_name]]
            }
        }
    }
    dict set points_of $name $points
}
proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
# new cells that only meet other new cells take their neighbours' targets
for {set round 0} {$round < 20} {incr round} {
    foreach name $instances {
        set points [dict get $points_of $name]
        foreach other $instances {
            if {$other eq $name || ![dict exists $target $other]} {
                continue
            }
            foreach {pin reference} [dict get $instance_pins $name] {
                if {[lindex $reference 0] ne "new" || $pin in {CLK RESET_B SET_B SCE SCD}} {
                    continue
                }
                if {[lsearch -exact [dict values [dict get $instance_pins $other]] $reference] >= 0} {
                    lappend points [dict get $target $other]
                }
            }
        }
        if {[llength $points]} {
            dict set target $name [mean $points]
        }
    }
}
foreach name $instances {
    if {![dict exists $target $name]} {
        error "eco: $name shares no net with a placed cell"
    }
}

# An old net taken far from every pin that it has gets a repeater at its
# pin nearest the new load, so that the long wire has a driver of its own
# (T1's first-beat bit in release 1.1: 1.058 ns of slew at ss on the
# copy's buffer without one). 300 um until run Z2, where a released net
# that fed a new cell from closer read 1.309 ns at ss in sign-off (limit 1).
set repeat_distance 100000
set repeater_master sky130_fd_sc_hd__buf_8
set repeaters {}
proc connect_reference {iterm reference point} {
    upvar #0 repeaters repeaters repeat_distance repeat_distance repeater_master repeater_master db db
    set block [ord::get_db_block]
    set net [base_net $reference]
    if {[lindex $reference 0] eq "old"} {
        lassign [nearest_copy $net $point] copy gap
        if {$gap > $repeat_distance} {
            set repeated ""
            foreach {repeater spot} $repeaters {
                if {[[[$repeater findITerm A] getNet] getName] eq [$copy getName]
                    && [distance $spot $point] <= $repeat_distance} {
                    set repeated [[$repeater findITerm X] getNet]
                }
            }
            if {$repeated eq ""} {
                set spot ""
                foreach other [$copy getITerms] {
                    set place [centre [$other getInst]]
                    if {$spot eq "" || [distance $place $point] < [distance $spot $point]} {
                        set spot $place
                    }
                }
                set index [expr {[llength $repeaters] / 2}]
                set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] eco_repeater_$index]
                set repeated [odb::dbNet_create $block eco_repeated_$index]
                [$repeater findITerm A] connect $copy
                [$repeater findITerm X] connect $repeated
                lappend repeaters $repeater $spot
                say [format "%s repeated by eco_repeater_%d from %.1f um off its new load" [$copy getName] $index \
                    [expr {[distance $spot $point] / 1000.0}]]
            }
            set copy $repeated
        }
        set net $copy
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# --- new registers ----------------------------------------------------

global_route -start_incremental

set created {}
set touched {}
foreach item $eco_registers {
    lassign $item name synth_master pins
    set master [string map {__df __sdf} $synth_master]
    set point [dict get $target $name]
    set clock [lindex [dict get $pins CLK] 1]

    # scan neighbour: the nearest scan flop on a leaf of the same clock
    set neighbour ""
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $created $inst] >= 0} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$neighbour ne "" && $gap >= $best} {
            continue
        }
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set neighbour $inst
        set best $gap
    }
    if {$neighbour eq ""} {
        error "eco: no scan flop on $clock for $name"
    }
    set before [chain_length $neighbour]

    set flop [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend created $flop
    dict for {pin reference} $pins {
        if {$pin ne "CLK"} {
            connect_reference [$flop findITerm $pin] $reference $point
        }
    }
    foreach pin {CLK SCE SCD} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    lappend touched [$neighbour getName]
    set link [$neighbour findITerm SCD]
    $link disconnect
    $link connect [[$flop findITerm Q] getNet]
    set after [chain_length $neighbour]
    # the flop stands beside its neighbour, on the same clock leaf (run Z:
    # 156 um away, 163.35 ps of clock slew at tt)
    dict set target $name [centre $neighbour]
    say [format "%s (%s) ahead of %s on %s, %.1f um away; chain of %d flops, %d before" $name $master \
        [$neighbour getName] [[[$neighbour findITerm CLK] getNet] getName] [expr {$best / 1000.0}] $after $before]
    if {$after != $before + 1 || $after > 600} {
        error "eco: the scan chain of $name has $after flops"
    }
}

# --- new cells and moved pins -----------------------------------------

foreach item $eco_cells {
    lassign $item name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend created $inst
    dict for {pin reference} $pins {
        connect_reference [$inst findITerm $pin] $reference [dict get $target $name]
    }
}
foreach item $eco_reconnect {
    lassign $item inst_name pin reference
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set from [expr {[$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
    connect_reference $iterm $reference [centre $inst]
    lappend touched $inst_name
    say "$inst_name/$pin moves from $from to [[$iterm getNet] getName]"
}

# A driver whose net takes the new function moves to a net of its own,
# which the new logic reads, and the new logic drives the released net.
foreach item $eco_insert {
    lassign $item driver_name pin net_name old_reference new_reference
    set iterm [[find_inst $driver_name] findITerm $pin]
    set released [$iterm getNet]
    set old [base_net $old_reference]
    $iterm disconnect
    $iterm connect $old
    set new [base_net $new_reference]
    foreach other [$new getITerms] {
        $other disconnect
        $other connect $released
    }
    odb::dbNet_destroy $new
    lappend touched $driver_name
    say "$driver_name/$pin moves from [$released getName] to [$old getName]; the new logic drives [$released getName]"
}
global_connect
set touched [lsort -unique $touched]
say "released cells whose pins change: [llength $touched] ([join $touched { }])"

# --- timing of the new logic ---------------------------------------------

# each new cell stands at its target while the resizer estimates wires
set new_names {}
set free_nets {}
foreach inst $created {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
foreach {inst point} $repeaters {
    lappend created_repeaters $inst
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}
foreach inst [concat $created [lmap {inst point} $repeaters {set inst}]] {
    lappend new_names [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend free_nets [[$iterm getNet] getName]
        }
    }
}
set added [eco_timing::repair $block [lsort $new_names] [lsort -unique $free_nets]]
say "timing repair added [llength $added] cells: [join [lmap inst $added {$inst getName}] { }]"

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

# other nets' met1 as boxes (flow/combiner_eco/routed_met1.py), read once
# for a region around the new cells and kept in buckets of 10 um, since
# reading the DEF for each cell took about ten seconds a cell
set met1_region {}
set met1_buckets [dict create]
proc met1_index {window} {
    global met1_region met1_buckets
    lassign $window x0 y0 x1 y1
    if {[llength $met1_region]} {
        lassign $met1_region rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
            return
        }
        set x0 [expr {min($x0, $rx0)}]
        set y0 [expr {min($y0, $ry0)}]
        set x1 [expr {max($x1, $rx1)}]
        set y1 [expr {max($y1, $ry1)}]
    }
    set margin 400000
    set met1_region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set file $::env(RESULTS_DIR)/eco_met1.boxes
    exec $::env(PYTHON) flow/combiner_eco/routed_met1.py $::env(START_DEF) {*}$met1_region $file
    set met1_buckets [dict create]
    set in [open $file]
    set count 0
    while {[gets $in line] >= 0} {
        lassign $line bx0 by0 bx1 by1
        for {set i [expr {$bx0 / 10000}]} {$i <= $bx1 / 10000} {incr i} {
            for {set j [expr {$by0 / 10000}]} {$j <= $by1 / 10000} {incr j} {
                dict lappend met1_buckets $i,$j [list $bx0 $by0 $bx1 $by1]
            }
        }
        incr count
    }
    close $in
    say "met1 of other nets: $count boxes read for the region [join $met1_region { }]"
}

proc blocked {x0 y0 x1 y1} {
    global met1_buckets
    for {set i [expr {$x0 / 10000}]} {$i <= $x1 / 10000} {incr i} {
        for {set j [expr {$y0 / 10000}]} {$j <= $y1 / 10000} {incr j} {
            if {![dict exists $met1_buckets $i,$j]} {
                continue
            }
            foreach box [dict get $met1_buckets $i,$j] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# the nearest spot in a window that grows until one is found; a target
# over a partition or an SRAM needs the widest windows
proc place_cell {block inst target} {
    foreach {dx dy} {60000 30000 150000 60000 300000 120000 600000 400000 1200000 800000} {
        set window [list [expr {[lindex $target 0] - $dx}] [expr {[lindex $target 1] - $dy}] \
            [expr {[lindex $target 0] + $dx}] [expr {[lindex $target 1] + $dy}]]
        set removed [place_in_window $block $inst $target $window]
        if {$removed ne "none"} {
            return $removed
        }
    }
    error "eco: no free run of fillers for [$inst getName] near its target $target"
}

proc place_in_window {block inst target window} {
    met1_index $window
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
                if {[blocked $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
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
    lappend removed {*}[place_cell $block $inst [dict get $target [$inst getName]]]
}
foreach {inst point} $repeaters {
    lappend removed {*}[place_cell $block $inst $point]
}
foreach inst $added {
    lappend removed {*}[place_cell $block $inst [centre $inst]]
}
# slew and capacitance of the placed cells' nets on the estimates alone
set now_free $free_nets
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend now_free [[$iterm getNet] getName]
        }
    }
}
set masters [dict create]
foreach inst [concat $created $added [lmap {inst point} $repeaters {set inst}]] {
    dict set masters [$inst getName] [list $inst [[$inst getMaster] getName]]
}
set resized [eco_timing::design_pass $block [lsort [concat $new_names [lmap inst $added {$inst getName}]]] \
    [lsort -unique $now_free]]
say "second repair_design added [llength $resized] cells: [join [lmap inst $resized {$inst getName}] { }]"
foreach inst $resized {
    lappend removed {*}[place_cell $block $inst [centre $inst]]
    lappend added $inst
}
# a placed new cell that the repair sized up takes a spot of its new width
dict for {name item} $masters {
    lassign $item inst master
    if {[[$inst getMaster] getName] ne $master} {
        say "$name sized from $master to [[$inst getMaster] getName]; it takes a new spot"
        lappend removed {*}[place_cell $block $inst [centre $inst]]
    }
}
# the placed cells' nets on their pins' tree again, the released ones as
# extracted
eco_timing::parasitics [eco_timing::changed_nets $block]
eco_timing::report "placed"
if {[sta::endpoint_violation_count min] > 0} {
    set now_new [concat $new_names [lmap inst $added {$inst getName}]]
    set now_free $free_nets
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend now_free [[$iterm getNet] getName]
            }
        }
    }
    set more [eco_timing::hold_pass $block [lsort $now_new] [lsort -unique $now_free]]
    say "second hold repair added [llength $more] cells: [join [lmap inst $more {$inst getName}] { }]"
    foreach inst $more {
        lappend removed {*}[place_cell $block $inst [centre $inst]]
        lappend added $inst
    }
    eco_timing::parasitics [eco_timing::changed_nets $block]
    eco_timing::report "placed again"
}
# endpoints on new nets that still lack hold margin get delay cells
set new_nets [dict create]
foreach name $free_nets {
    dict set new_nets $name 1
}
foreach inst [concat $created $added [lmap {inst point} $repeaters {set inst}]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
}
set delays [eco_timing::hold_pins $block $new_nets]
if {[llength $delays]} {
    foreach inst $delays {
        lappend removed {*}[place_cell $block $inst [centre $inst]]
        lappend added $inst
    }
    say "hold pass added [llength $delays] cells: [join [lmap inst $delays {$inst getName}] { }]"
    eco_timing::parasitics [eco_timing::changed_nets $block]
    eco_timing::report "with delay cells"
}
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
    say "ECO_DRY: stops before routing, writes nothing"
    exit
}
say "fillers removed: [llength $removed] ([join $removed { }])"

# --- routing ----------------------------------------------------------

# With ECO_HELD_ROUTING set, the changed nets are routed in a session of
# their own with every other net held as a special net
# (flow/combiner_eco/held_nets.py), since the router moves other nets' wires
# whatever their type; a held net that stays in a fault with a new wire may
# change in the next round. On release 1.2's change that did not close in
# three rounds (run record Top ECO, release 1.2), so it is off by default.
set_routing_layers -signal met1-met5 -clock met3-met5
set dirty [route_eco::dirty_nets $block $state]
set names [lsort [lmap net [dict values $dirty] {$net getName}]]
say "[dict size $dirty] nets to route: [join $names { }]"
say "[route_eco::remove_wires $dirty] wires removed"

set results $::env(RESULTS_DIR)
set faults -1
set rounds [expr {[info exists ::env(ECO_HELD_ROUTING)] && $::env(ECO_HELD_ROUTING) ? 3 : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
    write_def $results/eco_patched.def
    set out [open $results/eco_route.list w]
    puts $out [join $names "\n"]
    close $out
    say [exec $::env(PYTHON) flow/combiner_eco/held_nets.py hold $results/eco_patched.def \
        $results/eco_route.list $results/eco_held.def]
    set ::env(HELD_DEF) $results/eco_held.def
    set ::env(ROUTED_DEF) $results/eco_routed.def
    set ::env(ROUTE_ITERATIONS) [expr {$round < 3 ? 12 : 64}]
    set log $::env(REPORTS_DIR)/eco_held_route_$round.log
    if {[catch {exec openroad -no_init -no_splash -exit flow/combiner_eco/held_route.tcl > $log 2>@1} message]} {
        error "eco: the held routing stopped, see $log: $message"
    }
    set in [open $::env(REPORTS_DIR)/eco_held_drc.rpt]
    set report [read $in]
    close $in
    set faults [regexp -all {violation type:} $report]
    set held {}
    foreach {match first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $report] {
        foreach name [list $first $second] {
            set name [string map {\\ {}} $name]
            if {[lsearch -exact $names $name] < 0 && [lsearch -exact $held $name] < 0
                && $name ni {VDD VSS}} {
                lappend held $name
            }
        }
    }
    say "held routing, round $round: $faults faults left, [llength $held] held nets in them"
    if {$faults == 0} {
        break
    }
    if {$round == $rounds} {
        break
    }
    # the held nets in faults keep their wires and may now be changed
    lappend names {*}$held
    say "free to change from round [expr {$round + 1}]: [join $held { }]"
}
if {$faults == 0} {
    say [exec $::env(PYTHON) flow/combiner_eco/held_nets.py splice $results/eco_patched.def $results/eco_routed.def \
        $results/eco_route.list $results/eco_spliced.def]
    say "[llength $names] nets routed again: [join [lsort $names] { }]"
    set log $::env(REPORTS_DIR)/eco_finish.log
    set ::env(SPLICED_DEF) $results/eco_spliced.def
    if {[catch {exec openroad -no_init -no_splash -exit flow/combiner_eco/eco_finish.tcl > $log 2>@1} message]} {
        error "eco: the finishing session stopped, see $log: $message"
    }
    say "finishing session: [exec grep {^eco:} $log]"
    exit
}

# The held routing did not close, so the router routes the changed nets in
# this session, free to move their neighbours.
if {$rounds} {
    say "held routing leaves $faults faults after $rounds rounds; the changed nets are routed with their neighbours free"
}
global_route -end_incremental
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
route_eco::route $block

for {set round 1} {$round <= 3} {incr round} {
    set nets [route_eco::antenna_nets]
    say "antenna: $nets nets break the rule after routing"
    if {$nets == 0} {
        break
    }
    # the diodes need free sites; the fillers come back at the end
    remove_fillers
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

# every released cell with an input whose driver changed, as the frozen
# netlist check counts them (the repair's buffers add to the patch's own)
set final_drivers [input_drivers $block]
set changed_cells [dict create]
dict for {term driver} $released_drivers {
    set name [string range $term 0 [expr {[string last / $term] - 1}]]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    if {![dict exists $final_drivers $term] || [dict get $final_drivers $term] ne $driver} {
        dict set changed_cells $name 1
    }
}
say "released cells whose inputs have other drivers at the end: [dict size $changed_cells]\
([join [lsort [dict keys $changed_cells]] { }])"

# the rest of each run given way again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
say "6_1_fill.odb written"
