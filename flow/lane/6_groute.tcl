source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/5_cts.odb

set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/6_groute_congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_iterations 50

estimate_parasitics -global_routing
report_stage 6_groute
source flow/common/clock_report.tcl
save_stage 6_groute
