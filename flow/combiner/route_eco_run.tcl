# A trial of the ECO stage (flow/combiner/route_eco.tcl) on a routed
# database of the flow, in a session of its own:
#   ROUTE_ECO_DRY=1 make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=V \
#       RUN_SCRIPT=flow/combiner/route_eco_run.tcl run
# with V's 5_2_route.odb and 5_1_grt.sdc copied from a routed variant.
# It extracts, mends and repairs as the stage does, and stops before each
# detailed route: a new session's detailed router misreads the routed wires
# (route_eco.tcl says how), so only the flow's own detailed-route session
# runs the stage to the end. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::all_args {}
source flow/combiner/route_eco.tcl
if {!$route_eco::dry} {
    error "route_eco_run.tcl: set ROUTE_ECO_DRY=1; a new session cannot route the stage's changes"
}
route_eco::run
