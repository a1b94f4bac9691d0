source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/6_groute_shift.odb

detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 0
check_wiring

save_stage 7_route
