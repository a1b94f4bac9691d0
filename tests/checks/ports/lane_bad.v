module bmrx_lane (ring_clk, commit, cfg_pending);
  input ring_clk;
  input commit;
  output cfg_pending;
  wire start_n;
  wire request_n;
  wire start;
  wire request;
  DFFHQNx1_ASAP7_75t_L start_reg (.CLK(ring_clk), .D(commit), .QN(start_n));
  DFFHQNx1_ASAP7_75t_L request_reg (.CLK(ring_clk), .D(start_n), .QN(request_n));
  INVx1_ASAP7_75t_L start_inv (.A(start_n), .Y(start));
  INVx1_ASAP7_75t_L request_inv (.A(request_n), .Y(request));
  OR2x2_ASAP7_75t_L pending_or (.A(start), .B(request), .Y(cfg_pending));
endmodule
