# Illkirch-MTT detailed route and fill

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
step "detailed route"
# MTT_ROUTE_ITERATIONS bounds the router's passes; the default is the router's own limit.
set iterations 64
if {[info exists ::env(MTT_ROUTE_ITERATIONS)] && $::env(MTT_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(MTT_ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter $iterations -verbose 1

# router violations and wire by layer
puts "route: [router_violations $reports/5_route.drc.rpt] router violations"
report_wire_length -summary -detailed_route

# The routed database is kept before fill, so that a failure there loses no routing.
write_db $build/5_route.unfilled.odb

# fill, in every threshold flavour, since the rows take the implant of their neighbours
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_db $build/5_route.odb
