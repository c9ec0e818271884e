# Routing of the ECO's nets with every other net held as a special net
# (flow/combiner_eco/held_nets.py), in a session of its own, since the
# router cannot take such a design from the database of the main session.
#   ECO_LEFS     technology, cell and macro LEFs
#   HELD_DEF     the patched DEF with the other nets held
#   ROUTED_DEF   where the routed DEF goes
#   REPORTS_DIR  router report
#   ECO_THREADS  pinned thread count
#   ROUTE_ITERATIONS  the router's last iteration
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(HELD_DEF)
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal met1-met5 -clock met3-met5
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/eco_held_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
write_def $::env(ROUTED_DEF)
