set_units -time ps -capacitance fF

# both clock pins carry the shift clock
create_clock -name scan_clk -period 10000 [get_ports {dsp_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds the shift enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# every port gets half of the 10 ns shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 5000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
