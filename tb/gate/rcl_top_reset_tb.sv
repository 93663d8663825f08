module rcl_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk;
  logic [7:0]   rx_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic [7:0]   rx_rst_n;
  logic         apb_rst_n;
  logic         before_reset;
  logic         checking;
  logic         done;

  logic         ret_ready;
  logic         prs_valid;
  logic [511:0] prs_data;
  logic [63:0]  prs_meta;
  logic         prs_block_reset;
  logic         tm_out_valid;
  logic [511:0] tm_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [67:0]  scan_out;

  reset_stimulus #(.RX_PORTS(8)) stimulus (
    .core_clk, .rx_clk, .apb_clk, .core_rst_n, .rx_rst_n, .apb_rst_n, .before_reset, .checking, .done
  );

  // idle inputs, functional mode
  rcl_top dut (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .rx_clk_0 (rx_clk[0]), .rx_clk_1 (rx_clk[1]), .rx_clk_2 (rx_clk[2]), .rx_clk_3 (rx_clk[3]),
    .rx_clk_4 (rx_clk[4]), .rx_clk_5 (rx_clk[5]), .rx_clk_6 (rx_clk[6]), .rx_clk_7 (rx_clk[7]),
    .rx_rst_n_0 (rx_rst_n[0]), .rx_rst_n_1 (rx_rst_n[1]), .rx_rst_n_2 (rx_rst_n[2]), .rx_rst_n_3 (rx_rst_n[3]),
    .rx_rst_n_4 (rx_rst_n[4]), .rx_rst_n_5 (rx_rst_n[5]), .rx_rst_n_6 (rx_rst_n[6]), .rx_rst_n_7 (rx_rst_n[7]),
    .mac0_valid (1'b0), .mac0_start (1'b0), .mac0_end (1'b0), .mac0_error (1'b0), .mac0_empty (4'd0), .mac0_data (128'd0),
    .mac1_valid (1'b0), .mac1_start (1'b0), .mac1_end (1'b0), .mac1_error (1'b0), .mac1_empty (4'd0), .mac1_data (128'd0),
    .mac2_valid (1'b0), .mac2_start (1'b0), .mac2_end (1'b0), .mac2_error (1'b0), .mac2_empty (4'd0), .mac2_data (128'd0),
    .mac3_valid (1'b0), .mac3_start (1'b0), .mac3_end (1'b0), .mac3_error (1'b0), .mac3_empty (4'd0), .mac3_data (128'd0),
    .mac4_valid (1'b0), .mac4_start (1'b0), .mac4_end (1'b0), .mac4_error (1'b0), .mac4_empty (4'd0), .mac4_data (128'd0),
    .mac5_valid (1'b0), .mac5_start (1'b0), .mac5_end (1'b0), .mac5_error (1'b0), .mac5_empty (4'd0), .mac5_data (128'd0),
    .mac6_valid (1'b0), .mac6_start (1'b0), .mac6_end (1'b0), .mac6_error (1'b0), .mac6_empty (4'd0), .mac6_data (128'd0),
    .mac7_valid (1'b0), .mac7_start (1'b0), .mac7_end (1'b0), .mac7_error (1'b0), .mac7_empty (4'd0), .mac7_data (128'd0),
    .ret_valid (1'b0), .ret_ready, .ret_data (512'd0), .ret_meta (64'd0),
    .prs_valid, .prs_data, .prs_meta, .prs_credit (1'b0), .prs_block_reset,
    .tm_in_valid (1'b0), .tm_in_data (512'd0), .tm_out_valid, .tm_out_data,
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'd0), .apb_pwdata (32'd0),
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .scan_in (68'd0), .scan_out
  );

  // control outputs first, then data
  localparam int CONTROLS = 7;
  localparam int WATCHES = 12;
  int unknown [WATCHES];
  int samples [WATCHES];
  int at_start [WATCHES];

  unknown_watch #(.NAME("ret_ready")) w0 (
    core_clk, before_reset, checking, ret_ready, unknown[0], samples[0], at_start[0]);
  unknown_watch #(.NAME("prs_valid")) w1 (
    core_clk, before_reset, checking, prs_valid, unknown[1], samples[1], at_start[1]);
  unknown_watch #(.NAME("prs_meta[6:3] start, end, error, looped"), .WIDTH(4)) w2 (
    core_clk, before_reset, checking, prs_meta[6:3], unknown[2], samples[2], at_start[2]);
  unknown_watch #(.NAME("prs_block_reset")) w3 (
    core_clk, before_reset, checking, prs_block_reset, unknown[3], samples[3], at_start[3]);
  unknown_watch #(.NAME("tm_out_valid")) w4 (
    core_clk, before_reset, checking, tm_out_valid, unknown[4], samples[4], at_start[4]);
  unknown_watch #(.NAME("apb_pready")) w5 (
    core_clk, before_reset, checking, apb_pready, unknown[5], samples[5], at_start[5]);
  unknown_watch #(.NAME("apb_pslverr")) w6 (
    core_clk, before_reset, checking, apb_pslverr, unknown[6], samples[6], at_start[6]);
  unknown_watch #(.NAME("prs_data"), .WIDTH(512), .CONTROL(0)) w7 (
    core_clk, before_reset, checking, prs_data, unknown[7], samples[7], at_start[7]);
  unknown_watch #(.NAME("prs_meta"), .WIDTH(64), .CONTROL(0)) w8 (
    core_clk, before_reset, checking, prs_meta, unknown[8], samples[8], at_start[8]);
  unknown_watch #(.NAME("tm_out_data"), .WIDTH(512), .CONTROL(0)) w9 (
    core_clk, before_reset, checking, tm_out_data, unknown[9], samples[9], at_start[9]);
  unknown_watch #(.NAME("apb_prdata"), .WIDTH(32), .CONTROL(0)) w10 (
    core_clk, before_reset, checking, apb_prdata, unknown[10], samples[10], at_start[10]);
  unknown_watch #(.NAME("scan_out"), .WIDTH(68), .CONTROL(0)) w11 (
    core_clk, before_reset, checking, scan_out, unknown[11], samples[11], at_start[11]);

  initial begin
    automatic int faults = 0;
    automatic int start_unknown = 0;
    wait (done);
    w0.report(); w1.report(); w2.report(); w3.report(); w4.report(); w5.report();
    w6.report(); w7.report(); w8.report(); w9.report(); w10.report(); w11.report();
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
