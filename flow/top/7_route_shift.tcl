source flow/common/setup.tcl

# shift mode: hold on the extracted routed layout, with the shift mode's constraints alone (see 6_groute_shift.tcl)
set ::env(SDC) [string map {.func.sdc .shift.sdc} $::env(SDC)]
set ::env(FLOW_FREE_PORTS) ""
set ::env(FLOW_SHIFT_INPUTS) ""
set ::clock_tree_built 1
load_stage $build/7_route_hold.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

set hold_stage 7_route_shift
set hold_margin 5
set hold_before_repair {source flow/top/shift_skew.tcl}
source flow/top/routed_hold.tcl
run_hook after_route

save_stage 7_route_shift
