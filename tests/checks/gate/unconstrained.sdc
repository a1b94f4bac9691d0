# bad input for scripts/ci_place_gate.tcl: no port delays, and a delay on a port that does not exist
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 100 -clock dsp_clk [get_ports nonexistent_port]
