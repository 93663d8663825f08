module rcl_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk;
  logic         rx_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         rx_rst_n;
  logic         apb_rst_n;
  logic         before_reset;
  logic         checking;
  logic         done;
  logic         win_free;
  logic         stg_push;
  logic         rx_drop;
  logic         rx_in_reset;
  logic [511:0] out_data;
  logic [63:0]  out_meta;
  logic [7:0]   scan_out;

  reset_stimulus #(.RX_PORTS(1)) stimulus (
    .core_clk, .rx_clk, .apb_clk, .core_rst_n, .rx_rst_n, .apb_rst_n, .before_reset, .checking, .done
  );

  // idle inputs, functional mode
  rcl_port dut (
    .core_clk, .core_rst_n, .rx_clk, .rx_rst_n,
    .mac_valid (1'b0), .mac_start (1'b0), .mac_end (1'b0), .mac_empty (4'd0), .mac_error (1'b0), .mac_data (128'd0),
    .bc_valid (1'b0), .bc_data (512'd0), .bc_meta (64'd0), .grant (1'b0),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out,
    .win_free, .stg_push, .out_data, .out_meta, .rx_drop, .rx_in_reset
  );

  // control outputs first, then data
  localparam int CONTROLS = 5;
  localparam int WATCHES = 8;
  int unknown [WATCHES];
  int samples [WATCHES];
  int at_start [WATCHES];

  unknown_watch #(.NAME("win_free")) w0 (
    core_clk, before_reset, checking, win_free, unknown[0], samples[0], at_start[0]);
  unknown_watch #(.NAME("stg_push")) w1 (
    core_clk, before_reset, checking, stg_push, unknown[1], samples[1], at_start[1]);
  unknown_watch #(.NAME("rx_drop")) w2 (
    core_clk, before_reset, checking, rx_drop, unknown[2], samples[2], at_start[2]);
  unknown_watch #(.NAME("rx_in_reset")) w3 (
    core_clk, before_reset, checking, rx_in_reset, unknown[3], samples[3], at_start[3]);
  unknown_watch #(.NAME("out_meta[6:3] start, end, error, looped"), .WIDTH(4)) w4 (
    core_clk, before_reset, checking, out_meta[6:3], unknown[4], samples[4], at_start[4]);
  unknown_watch #(.NAME("out_data"), .WIDTH(512), .CONTROL(0)) w5 (
    core_clk, before_reset, checking, out_data, unknown[5], samples[5], at_start[5]);
  unknown_watch #(.NAME("out_meta"), .WIDTH(64), .CONTROL(0)) w6 (
    core_clk, before_reset, checking, out_meta, unknown[6], samples[6], at_start[6]);
  unknown_watch #(.NAME("scan_out"), .WIDTH(8), .CONTROL(0)) w7 (
    core_clk, before_reset, checking, scan_out, unknown[7], samples[7], at_start[7]);

  initial begin
    automatic int faults = 0;
    automatic int start_unknown = 0;
    wait (done);
    w0.report(); w1.report(); w2.report(); w3.report(); w4.report(); w5.report(); w6.report(); w7.report();
    for (int i = 0; i < CONTROLS; i++) begin
      faults += (unknown[i] != 0 || samples[i] == 0);
      start_unknown += (at_start[i] != 0);
    end
    // a netlist that starts known would pass without testing the reset
    if (start_unknown == 0) begin
      $error("RESET X FAIL: no control output was unknown before reset");
    end else if (faults != 0) begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", faults, CONTROLS);
    end else begin
      $display("RESET X PASS: %0d control outputs known after reset, %0d of them unknown before", CONTROLS,
               start_unknown);
    end
    $finish;
  end

endmodule
