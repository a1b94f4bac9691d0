module bmrx_lane(dsp_clk, smp_valid, busy);
  input dsp_clk;
  input smp_valid;
  output busy;
  wire _00001_;
  wire _00002_;
  DFFHQNx1_ASAP7_75t_L \u_input.valid_q$_DFF_P_  (
    .CLK(dsp_clk),
    .D(smp_valid),
    .QN(_00001_)
  );
  NAND9x1_ASAP7_75t_L _00003_ (
    .Y(_00002_),
    .A(_00001_)
  );
  INVx1_ASAP7_75t_L _00004_ (
    .Y(busy),
    .A(_00002_)
  );
endmodule
