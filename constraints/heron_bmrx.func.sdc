# clocks
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -setup 75 [get_clocks mac_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# in functional mode every clock multiplexer selects its own clock and every gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# in functional mode the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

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

# samples and symbols
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 380 [get_ports smp_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports smp_*]
set_output_delay {*}$dsp_outside -max 420 [get_ports sym_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports sym_*]

# grant stream
set mac_outside [at_mean_arrival mac_clk]
set_input_delay {*}$mac_outside -max 1280 [get_ports {gnt_data* gnt_valid}]
set_input_delay {*}$mac_outside -min 0 [get_ports {gnt_data* gnt_valid}]
set_output_delay {*}$mac_outside -max 1280 [get_ports gnt_ready]
set_output_delay {*}$mac_outside -min 0 [get_ports gnt_ready]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# the reset ports are asynchronous and enter through two-flop synchronizers, so they are bounded to one dsp_clk period
set_max_delay 941 -ignore_clock_latency -from [get_ports {dsp_rst_n mac_rst_n ring_rst_n}]
# no hold check applies to an asynchronous reset port, which the synchronizer samples at any time
set_false_path -hold -from [get_ports {dsp_rst_n mac_rst_n ring_rst_n}]

# scan chain ports, quiet in this mode
# Each lane's second chain begins on its ring_clk registers, so scan_in[1], scan_in[3] and so on to scan_in[15] reach
# ring_clk registers only, and they are budgeted against ring_clk like the ring ports. Against dsp_clk they would take
# the trunk's latency into a path that carries nothing here: scan_en is held low, which holds every chain head on its
# functional input (the capture cycle of scripts/scan_shift_sim.py shows it on the final netlist).
set ring_chain_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11] scan_in[13] scan_in[15]}]
set dsp_chain_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16] scan_in[17]}]
set_input_delay {*}$ring_outside -max 5500 $ring_chain_inputs
set_input_delay {*}$ring_outside -min 0 $ring_chain_inputs
set_input_delay {*}$dsp_outside -max 300 $dsp_chain_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_chain_inputs
set_output_delay {*}$dsp_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0 [get_ports scan_out*]

# the grant FIFO crosses between mac_clk and dsp_clk through Gray pointers and synchronizers, and every crossing path is bounded to one dsp_clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks dsp_clk]
# the FIFO's read pointer and flush acknowledgement return to mac_clk through synchronizers, bounded alike
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks mac_clk]
# hold between the asynchronous clocks has no meaning, because the synchronizers sample at any phase
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks dsp_clk]
# as above, for the return direction
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks mac_clk]

# the ring node reaches the leaf stores, and the lanes' pending flags reach the gate enables, through synchronized
# handshakes and held words, so every ring_clk to dsp_clk path is a crossing bounded to one dsp_clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# status snapshots and access results return to ring_clk through the same handshakes, bounded alike
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
# as for the grant FIFO, hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# as above, for the return direction
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]

