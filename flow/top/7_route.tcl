source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/6_groute_shift.odb
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0

# the trunk's wide wires can leave a spacing fault beside a branch buffer, which a second pass from the same wires clears
if {[file size $reports/7_route_drc.rpt] > 0} {
    detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
run_hook after_route

save_stage 7_route
