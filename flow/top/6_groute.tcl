source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/5_cts.odb
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

# the trunk's nets, found by their wide rule, keep to M6 and M7 and each level's branches to one length
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_wide"} {
        lappend trunk_nets [$net getName]
    }
}
run_hook trunk_routing

# the lanes cover M1 to M5 of most of the die, so the spine's lower layers are kept a little free for pin access
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/6_groute_congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
run_hook design_repair
repair_design

# test_mode is a constant in both modes, so timing gives its tree to the gates' test enables no slew, and electrical
# repair sees that tree only with the constant lifted
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# sign-off reads the trunk's 0.16 um wires at the default width's resistance, so there the lane pins arrive later and
# the derate between the ports' reference register and a lane pin grows by up to 25 ps at the fast corner; the dsp_clk
# inputs that go straight to a lane are repaired with 35 ps more hold than they need here
set lane_inputs [get_ports {smp_* scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14]}]
set_input_delay {*}[at_mean_arrival dsp_clk] -min -35 $lane_inputs
repair_timing -setup -hold -hold_margin 5
set_input_delay {*}[at_mean_arrival dsp_clk] -min 0 $lane_inputs

source flow/top/fixed_cells.tcl
source flow/top/shift_balance.tcl
detailed_placement
check_placement
global_route -congestion_iterations 50

estimate_parasitics -global_routing
report_stage 6_groute
source flow/common/clock_report.tcl
set trunk_stage 6_groute
source flow/top/trunk_report.tcl
save_stage 6_groute
