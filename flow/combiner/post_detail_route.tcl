# After detailed routing, in the detailed router's own session: the ECO
# stage (flow/combiner/route_eco.tcl). The routed database as the router
# left it is written first, as 5_2_route_pre_eco.odb, for comparison.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(COMBINER_FLOW)/route_eco.tcl
route_eco::run
