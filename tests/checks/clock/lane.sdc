set_units -time ps -capacitance fF
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
