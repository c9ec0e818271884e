# A trial of the ECO round (flow/combiner/route_eco.tcl) on a routed
# database of the flow, outside the flow's own detailed-route stage:
#   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=V RUN_SCRIPT=flow/combiner/route_eco_run.tcl run
# with V's 5_2_route.odb and 5_1_grt.sdc copied from the routed variant.
# Writes V's 5_2_route.odb again; the flow's fill and final stages follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# the detailed router's arguments, as the flow's detailed-route stage sets them
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
source flow/combiner/route_eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
