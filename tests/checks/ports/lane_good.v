module bmrx_lane (ring_clk, commit, cfg_pending);
  input ring_clk;
  input commit;
  output cfg_pending;
  wire held_n;
  wire pending;
  DFFHQNx1_ASAP7_75t_L pending_held (.CLK(ring_clk), .D(commit), .QN(held_n));
  INVx1_ASAP7_75t_L pending_inv (.A(held_n), .Y(pending));
  BUFx2_ASAP7_75t_L pending_buf (.A(pending), .Y(cfg_pending));
endmodule
