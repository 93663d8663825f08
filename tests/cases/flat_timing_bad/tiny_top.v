module tiny_top (core_clk, rx_clk_0, d, q);
  input core_clk;
  input rx_clk_0;
  input d;
  output q;
  wire a;
  wire b;

  DFFHQNx1_ASAP7_75t_R top_launch (.CLK(core_clk), .D(d), .QN(a));
  tiny_port u_port0 (.core_clk(core_clk), .rx_clk(rx_clk_0), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R top_capture (.CLK(core_clk), .D(b), .QN(q));
endmodule
