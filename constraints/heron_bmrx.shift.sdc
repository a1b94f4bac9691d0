# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# in shift mode every multiplexer selects scan_clk, so every tree carries it, and every regional gate is open
set_case_analysis 1 [get_ports test_mode]
# in shift mode every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its delays are derated by 10% either way and its checks made 10% harder
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in* smp_* gnt_data* gnt_valid ring_in_*}]
set_input_delay {*}$scan_outside -max 5500 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Every flop is a scan flop, which scan_en holds on its chain input here, so no D pin captures in this mode, yet the
# flop's hold arc on D is unconditioned and stays in the analysis. Those checks are cut between registers: the cell
# takes SI whenever SE is high, and the shift simulation of scripts/scan_shift_sim.py moves a pattern through every
# flop of all 18 chains, which no flop that took D could pass. Inside the lanes, every data input reaches only such
# D pins (their fanout on the routed lane), so those pins are cut alike. Paths from the ports keep their hold checks
# against the mean arrival, as the port budgets ask, and the ring and grant ports, whose trees stand later in this
# mode, take their hold buffers. The chain inputs (SI), the lock-up latches, the SRAMs, which keep writing in this
# mode, and the outputs stay timed. A netlist from before scan insertion holds no scan flop, and nothing is cut there.
# Where the lanes' netlists are read under their instances, as in the block's flat timing (scripts/flat_timing.tcl),
# the search through the hierarchy finds the lanes' scan flops too, and their D pins are cut on the same grounds.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
    set lane_data_inputs {smp_valid smp_xi* smp_xq* smp_yi* smp_yq* slot_* seed_* ring_in_* dsp_rst_n ring_rst_n}
    set_false_path -hold -from [all_registers] -to [get_pins [lmap name $lane_data_inputs {format u_lane*/%s $name}]]
}

# the reset ports stay asynchronous in shift mode and enter through the same synchronizers, bounded to 941 ps
set_max_delay 941 -ignore_clock_latency -from [get_ports {dsp_rst_n mac_rst_n ring_rst_n}]
# no hold check applies to an asynchronous reset port
set_false_path -hold -from [get_ports {dsp_rst_n mac_rst_n ring_rst_n}]
