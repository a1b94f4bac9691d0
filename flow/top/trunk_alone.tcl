source flow/common/setup.tcl

# the trunk alone on the placed top, as the clock-tree stage builds it, and its arrival at the lane clock pins
load_stage $build/4_place.odb
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
source flow/top/trunk.tcl
detailed_placement
check_placement

set ::clock_tree_built 1
read_constraints
source flow/top/scan_paths.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_stage trunk_alone
source flow/top/trunk_report.tcl
