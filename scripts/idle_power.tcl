proc setting {name} {
    if {![info exists ::env($name)]} {
        puts "IDLE-POWER-STA FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [setting IDLE_POWER_OUT]
set saif [setting IDLE_POWER_SAIF]
set low_saif [setting IDLE_POWER_LOW_SAIF]
set top_spef [setting IDLE_POWER_TOP_SPEF]
set beam_spef [setting IDLE_POWER_BEAM_SPEF]
set partitions {u_beam0 u_beam1 u_beam2 u_beam3}

# libraries and netlists
read_liberty [setting IDLE_POWER_CELLS_LIB]
foreach lib [setting IDLE_POWER_SRAM_LIBS] {
    read_liberty $lib
}
read_verilog [setting IDLE_POWER_TOP]
read_verilog [setting IDLE_POWER_BEAM]
link_design combiner

if {$top_spef ne ""} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $beam_spef
    }
}

read_sdc constraints/combiner_func.sdc

# Write one row per leaf instance with the group that report_power gives it:
# macro, clock (every output in the clock network), sequential, combinational.
proc write_instances {file_name} {
    set registers [dict create]
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] 1
    }
    set scene [sta::cmd_scene]
    set stream [open $file_name w]
    puts $stream "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
    foreach instance [get_cells -hierarchical *] {
        if {[get_property $instance is_hierarchical]} {
            continue
        }
        set cell [get_lib_cells -of_objects $instance]
        set name [get_full_name $instance]
        set cell_name [get_name $cell]
        set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
        if {[string match "sky130_sram_*" $cell_name]} {
            set group macro
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        if {$group ne "macro" && [llength $outputs] > 0} {
            set clock 1
            foreach pin $outputs {
                if {![sta::is_clock $pin]} {
                    set clock 0
                    break
                }
            }
            if {$clock} {
                set group clock
            }
        }
        lassign [sta::instance_power $instance $scene] internal switching leakage
        puts $stream "$name\t$cell_name\t$group\t$internal\t$switching\t$leakage"
    }
    close $stream
}

# Each net counts once, by its driver: a leaf output pin or a top input port.
proc write_nets {file_name} {
    set stream [open $file_name w]
    puts $stream "driver\torigin"
    foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
        if {[get_property $pin is_hierarchical] || [llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        puts $stream "[get_full_name $pin]\t[lindex [get_property $pin activity] 2]"
    }
    foreach port [get_ports -filter "direction == input"] {
        puts $stream "[get_full_name $port]\t[lindex [get_property $port activity] 2]"
    }
    close $stream
}

# activity as recorded
if {![file exists $saif]} {
    puts "IDLE-POWER-STA FAIL: no SAIF $saif"
    exit 1
}
read_saif -scope combiner_tb/dut $saif
report_activity_annotation
report_power -digits 4
write_instances $out.instances.tsv
write_nets $out.nets.tsv

# The same activity less each bit's first toggle bounds what the opening of
# the dump adds.
read_saif -scope combiner_tb/dut $low_saif
report_power -digits 4
write_instances $out.low.instances.tsv

puts "IDLE-POWER-STA PASS"
