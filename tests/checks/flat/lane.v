module bmrx_lane (dsp_clk, slot_start, busy);
 input dsp_clk;
 input slot_start;
 output busy;
 wire clock_leaf;
 wire start_q;
 wire busy_q;

 BUFx4_ASAP7_75t_L clock_buffer (.A(dsp_clk), .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_L start_reg (.CLK(clock_leaf), .D(slot_start), .QN(start_q));
 DFFHQNx1_ASAP7_75t_L busy_reg (.CLK(clock_leaf), .D(start_q), .QN(busy_q));
 BUFx2_ASAP7_75t_L busy_buffer (.A(busy_q), .Y(busy));
endmodule
