source flow/common/setup.tcl

# functional mode: hold on the extracted routed layout
set ::clock_tree_built 1
load_stage $build/7_route.odb
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

set hold_stage 7_route_hold
set hold_margin 3
source flow/top/routed_hold.tcl
run_hook after_route

save_stage 7_route_hold
