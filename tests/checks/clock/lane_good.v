module bmrx_lane (dsp_clk, ring_clk, smp_valid, busy);
 input dsp_clk;
 input ring_clk;
 input smp_valid;
 output busy;
 wire clock_leaf;
 wire [3:0] state;
 wire ring_state;
 BUFx4_ASAP7_75t_L clock_buffer (.A(dsp_clk), .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (.CLK(clock_leaf), .D(smp_valid), .QN(state[0]));
 DFFHQNx1_ASAP7_75t_L \state_q[1]$_DFF_P_  (.CLK(clock_leaf), .D(state[0]), .QN(state[1]));
 DFFHQNx1_ASAP7_75t_L \state_q[2]$_DFF_P_  (.CLK(clock_leaf), .D(state[1]), .QN(state[2]));
 DFFHQNx1_ASAP7_75t_L \state_q[3]$_DFF_P_  (.CLK(clock_leaf), .D(state[2]), .QN(state[3]));
 DFFHQNx1_ASAP7_75t_L \ring_q$_DFF_P_  (.CLK(ring_clk), .D(state[3]), .QN(ring_state));
 INVx1_ASAP7_75t_L busy_inverter (.A(ring_state), .Y(busy));
endmodule
