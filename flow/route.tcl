# Detailed routing

set ::clock_tree_built 1
set stage_input 9_grt
source flow/load.tcl

if {![grt::have_routes]} {
  error "route: 9_grt.odb holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_out/reports/10_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

if {![design_is_routed]} {
  error "route: some nets are not routed"
}
report_design_area

write_db $flow_out/10_route.odb
