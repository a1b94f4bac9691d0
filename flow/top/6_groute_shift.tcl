source flow/common/setup.tcl

# Shift mode: scan_clk reaches the dsp_clk, mac_clk and ring_clk trees through their multiplexers, and the functional
# paths between the trees (the grant FIFO's and the ring node's crossings, which the functional mode bounds by
# set_max_delay with no hold check) are timed for hold there, as are the chains' hops through the lock-up latches.
# This session reads the shift mode's constraints alone, with scan_en and test_mode held at 1 as sign-off holds them,
# and repairs hold on the estimates of global routing.
set ::env(SDC) [string map {.func.sdc .shift.sdc} $::env(SDC)]
set ::env(FLOW_FREE_PORTS) ""
set ::env(FLOW_SHIFT_INPUTS) ""
set ::clock_tree_built 1
load_stage $build/6_groute.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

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
