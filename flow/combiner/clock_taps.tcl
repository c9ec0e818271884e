# Each register of a small clock tree on its nearest tap.
#
# The tree builder groups the sinks of a small clock net (under about 200
# sinks) by the buffers' load, not by place, and hangs each group on a tap
# of the H-tree. In run N's tree the 193 free registers of clk sat on
# sixteen taps with no regard to where they stood: clknet_4_5_0_clk_regs,
# driven from x = 1,177 um, ran to sample-capture registers at x = 302 um
# and at x = 2,446 um. Those registers saw 0.77 ns of clock slew at ss
# (0.56 ns at tt, against 150 ps) and arrived 0.88 ns after the mean
# (flow/port_clock.tcl on the tree's database), which is the port-register
# skew and the clock-slew miss that sign-off found in run M.
#
# So for each tree whose last-level nets reach a register more than
# REACH um from the tap that drives it, every register sink of that level
# moves to its nearest tap of the same tree, no tap taking more than
# LOAD_RATIO times the level's mean number of sinks. The taps stay where the
# tree builder put them; they are all of one level, so their arrivals are
# balanced. Sourced from the tree stage's hook, before timing repair.

namespace eval clock_taps {
    variable reach 250.0
    variable load_ratio 1.5
}

proc clock_taps::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_taps::is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"}]
}

# {tree {tap ...}}: a tap is a buffer whose output net, named clknet_*_TREE,
# drives a register clock pin directly; taps of one tree are grouped by the
# level in their name (clknet_LEVEL_...)
proc clock_taps::taps {block} {
    set found [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^clknet_(\d+)_.*?_(\d+_)?([a-z_]*clk[a-z_]*)$} $name -> level - tree]} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_register [$iterm getInst]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0} {
            dict lappend found "$tree $level" $driver
        }
    }
    return $found
}

proc clock_taps::run {} {
    variable reach
    variable load_ratio
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved_all 0
    dict for {key taps} [taps $block] {
        if {[llength $taps] < 2} {
            continue
        }
        # the register sinks of this level, and how far each is from its tap
        set sinks {}
        set worst 0
        foreach tap $taps {
            lassign [centre $tap] tx ty
            set net ""
            foreach it [$tap getITerms] {
                if {[$it isOutputSignal]} {
                    set net [$it getNet]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_register $inst]} {
                    continue
                }
                lassign [centre $inst] x y
                set worst [expr {max($worst, abs($x - $tx) + abs($y - $ty))}]
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$worst <= $reach * $dbu} {
            continue
        }
        set capacity [expr {int(ceil($load_ratio * [llength $sinks] / double([llength $taps])))}]
        set tap_nets {}
        set tap_xy {}
        set load {}
        foreach tap $taps {
            foreach it [$tap getITerms] {
                if {[$it isOutputSignal]} {
                    lappend tap_nets [$it getNet]
                }
            }
            lappend tap_xy [centre $tap]
            lappend load 0
        }
        # farthest-first, each sink to the nearest tap with room
        set order {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set best 1e18
            foreach xy $tap_xy {
                lassign $xy tx ty
                set best [expr {min($best, abs($x - $tx) + abs($y - $ty))}]
            }
            lappend order [list $best $sink]
        }
        set moved 0
        foreach item [lsort -real -decreasing -index 0 $order] {
            lassign [lindex $item 1] iterm x y
            set choice -1
            set choice_d 1e18
            for {set i 0} {$i < [llength $taps]} {incr i} {
                if {[lindex $load $i] >= $capacity} {
                    continue
                }
                lassign [lindex $tap_xy $i] tx ty
                set d [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$d < $choice_d} {
                    set choice $i
                    set choice_d $d
                }
            }
            lset load $choice [expr {[lindex $load $choice] + 1}]
            set net [lindex $tap_nets $choice]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
        puts [format "clock_taps: tree %s level %s: %d register sinks on %d taps, farthest %.0f um from its tap, %d moved" \
            [lindex $key 0] [lindex $key 1] [llength $sinks] [llength $taps] [expr {$worst / double($dbu)}] $moved]
        incr moved_all $moved
    }
    puts "clock_taps: $moved_all register clock pins moved"
}

clock_taps::run
