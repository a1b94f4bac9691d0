set_units -time ps -capacitance fF

# clocks
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds the shift enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set ring_outside [at_mean_arrival ring_clk]

# samples reach the top's ports 380 ps after the mean clock, and the port buffer and the short wire to the
# lane's south edge add 20 ps. Hold takes no credit for the wire.
set_input_delay {*}$dsp_outside -max 400 [get_ports smp_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports smp_*]

# slot events, seed words and the reset come from registers in the spine, whose clock to output and up to
# 200 um of buffered wire fit in 560 ps. That leaves 351 ps for the lane's input registers.
set top_inputs [get_ports {slot_* seed_* dsp_rst_n}]
set_input_delay {*}$dsp_outside -max 560 $top_inputs
set_input_delay {*}$dsp_outside -min 0 $top_inputs

# symbols, writeback words and busy go to registers in the spine, with the period split as for the inputs
set top_outputs [get_ports {sym_* wb_* busy}]
set_output_delay {*}$dsp_outside -max 560 $top_outputs
set_output_delay {*}$dsp_outside -min 0 $top_outputs

# scan ports, timed like the spine's ports
set_input_delay {*}$dsp_outside -max 560 [get_ports {scan_en scan_in*}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$dsp_outside -max 560 [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0 [get_ports scan_out*]

# the ring gives each side of the short wire to the neighbouring node half of the 10 ns period
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* cfg_pending}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# crossings between the ring and the lane
# ring settings reach dsp_clk only as held words behind a two-flop synchronizer, so one dsp_clk period bounds them in place of a setup check
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# held words are stable when sampled, so no hold check applies across the synchronized crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk]
# status snapshots and acknowledgements reach ring_clk behind a two-flop synchronizer, bounded the same way
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
# held snapshots are stable when sampled, so no hold check applies across the synchronized crossing
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ring_clk]
