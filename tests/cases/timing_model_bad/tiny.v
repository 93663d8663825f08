module tiny (core_clk, rx_clk_0, d, q);
  input core_clk;
  input rx_clk_0;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(d), .QN(q));
endmodule
