source flow/common/setup.tcl

# Shift mode: scan_clk drives both clock pins, so the crossings between the dsp_clk and ring_clk trees and the chain
# heads on the ring_clk tree, which the functional mode leaves without a hold check, are timed for hold against the
# mean scan_clk arrival that the port budgets use. This session reads the shift mode's constraints alone, as
# sign-off does, and repairs hold on the estimates of global routing.
set ::env(SDC) [string map {.func.sdc .shift.sdc} $::env(SDC)]
set ::env(FLOW_FREE_PORTS) ""
set ::env(FLOW_SHIFT_INPUTS) ""
set ::clock_tree_built 1
load_stage $build/6_groute.odb

estimate_parasitics -global_routing
set report $reports/6_groute_shift.rpt
report_checks -path_delay min -scenes ff -format slack_only -digits 1 > $report
report_checks -path_delay min -scenes ss -format slack_only -digits 1 >> $report

set block [ord::get_db_block]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_shift_congestion.rpt
set added [expr {[llength [$block getInsts]] - $before}]

estimate_parasitics -global_routing
set file [open $report a]
puts $file "after repair at a margin of 10 ps, $added cells added:"
close $file
report_checks -path_delay min -scenes ff -format slack_only -digits 1 >> $report
report_checks -path_delay min -scenes ss -format slack_only -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
utl::report "shift hold at global route: $added cells added"

save_stage 6_groute_shift
