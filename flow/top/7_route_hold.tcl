source flow/common/setup.tcl

# functional mode: hold on the extracted routed layout
set ::clock_tree_built 1
load_stage $build/7_route.odb
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

# Sign-off extracts the trunk's wide wires at the layers' default width, which moves one column's clock against
# another's. A path from a column into a gated bank of the next one met hold by 9.9 ps here and missed by 2.0 ps at
# FF there, so the margin covers that reading with 3 ps to spare.
set hold_stage 7_route_hold
set hold_margin 15
source flow/top/routed_hold.tcl
run_hook after_route

save_stage 7_route_hold
