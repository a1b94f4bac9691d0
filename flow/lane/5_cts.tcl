source flow/common/setup.tcl

load_stage $build/4_place.odb

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 60

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# shift mode drives both clock pins from scan_clk, so the ring_clk tree waits for the dsp_clk tree
source flow/common/clock_balance.tcl
balance_clock ring_clk dsp_clk BUFx2_ASAP7_75t_L 10

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
source flow/common/clock_report.tcl
save_stage 5_cts
