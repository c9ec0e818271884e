# The ECO's database from the spliced DEF of flow/combiner_eco/eco.tcl:
# antenna check with diodes where needed, fillers, and 6_1_fill.odb.
#   ECO_LEFS     technology, cell and macro LEFs
#   SPLICED_DEF  the DEF with the ECO's nets routed
#   RESULTS_DIR  where 6_1_fill.odb is written
#   REPORTS_DIR  router and antenna reports
#   ECO_THREADS  pinned thread count
source flow/combiner/route_eco.tcl

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal met1-met5 -clock met3-met5
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

for {set round 1} {$round <= 3} {incr round} {
    set nets [route_eco::antenna_nets]
    puts "eco: antenna: $nets nets break the rule after routing"
    if {$nets == 0} {
        break
    }
    remove_fillers
    set state [route_eco::snapshot $block]
    global_route -start_incremental
    puts "eco: diodes, round $round: [route_eco::diodes $block] cells added"
    set dirty [route_eco::dirty_nets $block $state]
    puts "eco: diodes, round $round: [dict size $dirty] nets to route, [route_eco::remove_wires $dirty] wires removed"
    global_route -end_incremental
    route_eco::route $block
}
if {[route_eco::antenna_nets] != 0} {
    error "eco: antenna violations remain"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: 6_1_fill.odb written"
