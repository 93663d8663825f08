module reset_stimulus #(
  parameter int RX_PORTS = 8
) (
  output logic                core_clk,
  output logic [RX_PORTS-1:0] rx_clk,
  output logic                apb_clk,
  output logic                core_rst_n,
  output logic [RX_PORTS-1:0] rx_rst_n,
  output logic                apb_rst_n,
  output logic                before_reset,
  output logic                checking,
  output logic                done
);

  timeunit 1ns;
  timeprecision 1ps;

  // minimum lengths of the Shrew-RCL interface, section Clocks and resets
  localparam realtime CORE_RESET = 64ns;
  localparam realtime RX_RESET = 20.5ns;
  localparam realtime APB_RESET = 80ns;

  // Resets move a quarter core cycle off the core clock edges, and the
  // receive clocks take distinct phases so that no two domains share edges.
  localparam realtime ASSERT_AT = 20.25ns;
  localparam realtime SETTLE = 40ns;
  localparam realtime WINDOW = 200ns;

  initial begin
    core_clk = 1'b0;
    forever #0.5ns core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5ns apb_clk = ~apb_clk;
  end

  for (genvar p = 0; p < RX_PORTS; p++) begin : g_rx_clock
    initial begin
      rx_clk[p] = 1'b0;
      #(0.111ns + p * 0.317ns);
      forever #1.28ns rx_clk[p] = ~rx_clk[p];
    end
  end

  // the netlist runs from its unknown start state with every reset high,
  // then every reset is held low for exactly its minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    before_reset = 1'b1;
    checking = 1'b0;
    done = 1'b0;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    apb_rst_n = 1'b1;
    #(ASSERT_AT);
    before_reset = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    apb_rst_n = 1'b0;
    fork
      #(RX_RESET) rx_rst_n = '1;
      #(CORE_RESET) core_rst_n = 1'b1;
      #(APB_RESET) apb_rst_n = 1'b1;
    join
    #(SETTLE);
    checking = 1'b1;
    $display("checks from %0t to %0t, inputs idle", $realtime, $realtime + WINDOW);
    #(WINDOW);
    checking = 1'b0;
    done = 1'b1;
  end

endmodule
