# After the flow's global route and its repair: the antenna check, and one
# round of diodes for what is left.
#
# The diodes went in before the flow's global route (flow/combiner/
# global_route.tcl). A net that the final route lays out differently can
# still break the rule; its diodes here move cells and route their nets
# again, so the round is kept to one pass and timed afterwards: the last
# estimate's figures stand for the stage. The guides after the round are
# written out beside the flow's own (route.guide, written before this hook)
# for the detour reading (flow/guide_detours.tcl).
proc post_grt_report {label} {
    puts "post_global_route: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
}

repair_antennas -diode_only -iterations 1 -ratio_margin 30
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route_diodes.guide
estimate_parasitics -global_routing
post_grt_report "at the end of the stage"
check_antennas
