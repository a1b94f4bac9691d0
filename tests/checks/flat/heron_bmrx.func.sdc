set_units -time ps -capacitance fF
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_output_delay -clock dsp_clk 0 [get_ports sym_valid*]
