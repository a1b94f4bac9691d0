module bmrx_lane (dsp_clk, ring_clk, dsp_rst_n, scan_en, scan_in, scan_out, smp_valid, busy);
 input dsp_clk;
 input ring_clk;
 input dsp_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input smp_valid;
 output busy;
 wire chain_0_in;
 wire state_q;
 wire count_q;
 wire ring_q;
 wire lockup_q;
 wire sync_q;
 wire clock_leaf;

 BUFx2_ASAP7_75t_L clock_buffer (.A(dsp_clk), .Y(clock_leaf));
 BUFx2_ASAP7_75t_L scan_buffer (.A(scan_in[0]), .Y(chain_0_in));
 SDFHx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clock_leaf), .D(smp_valid), .SE(1'b1), .SI(chain_0_in), .QN(state_q));
 SDFHx1_ASAP7_75t_L \count_q[0]$_DFF_P_  (.CLK(clock_leaf), .D(state_q), .SE(scan_en), .SI(state_q), .QN(count_q));
 INVx1_ASAP7_75t_L out_inverter (.A(count_q), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \ring_q$_DFF_P_  (.CLK(ring_clk), .D(dsp_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(ring_q));
 DLLx1_ASAP7_75t_L lockup_1 (.CLK(ring_clk), .D(ring_q), .Q(lockup_q));
 SDFHx1_ASAP7_75t_L \u_cfg_sync.sync$_DFF_P_  (.CLK(clock_leaf), .D(ring_q), .SE(scan_en), .SI(lockup_q), .QN(sync_q));
 BUFx2_ASAP7_75t_L out_buffer (.A(sync_q), .Y(scan_out[1]));
 INVx1_ASAP7_75t_L busy_inverter (.A(count_q), .Y(busy));
endmodule
