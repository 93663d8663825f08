module tiny_port (core_clk, rx_clk, d, q);
  input core_clk;
  input rx_clk;
  input d;
  output q;
  wire slow_clk;
  wire w0;
  wire s0;
  wire x0;
  wire x1;
  wire x2;
  wire x3;
  wire x4;

  BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(slow_clk));
  DFFHQNx1_ASAP7_75t_R \u_rx_fifo.g_word[0].word_q[0]$_DFF_P_  (.CLK(rx_clk), .D(d), .QN(w0));
  DFFHQNx1_ASAP7_75t_R \u_rx_fifo.u_rd_sync.meta[0]$_DFF_P_  (.CLK(core_clk), .D(w0), .QN(s0));
  DFFHQNx1_ASAP7_75t_R \u_rx_fifo.word_data[0]$_DFF_P_  (.CLK(core_clk), .D(w0), .QN(x0));
  INVx1_ASAP7_75t_R stage1 (.A(x0), .Y(x1));
  INVx1_ASAP7_75t_R stage2 (.A(x1), .Y(x2));
  INVx1_ASAP7_75t_R stage3 (.A(x2), .Y(x3));
  INVx1_ASAP7_75t_R stage4 (.A(x3), .Y(x4));
  DFFHQNx1_ASAP7_75t_R out_q (.CLK(slow_clk), .D(x4), .QN(q));
endmodule
