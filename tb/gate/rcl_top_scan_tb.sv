module rcl_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        scan_clk;
  logic [67:0] scan_in;
  logic [67:0] scan_out;
  logic        scan_en = 1'b1;

  // every clock port takes the scan clock
  wire core_clk = scan_clk;
  wire apb_clk  = scan_clk;
  wire rx_clk_0 = scan_clk;
  wire rx_clk_1 = scan_clk;
  wire rx_clk_2 = scan_clk;
  wire rx_clk_3 = scan_clk;
  wire rx_clk_4 = scan_clk;
  wire rx_clk_5 = scan_clk;
  wire rx_clk_6 = scan_clk;
  wire rx_clk_7 = scan_clk;

  // functional inputs held at 0
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [7:0]   rx_rst_n = '0;
  logic         mac_valid [8] = '{default: 1'b0};
  logic         mac_start [8] = '{default: 1'b0};
  logic         mac_end [8] = '{default: 1'b0};
  logic         mac_error [8] = '{default: 1'b0};
  logic [3:0]   mac_empty [8] = '{default: '0};
  logic [127:0] mac_data [8] = '{default: '0};
  logic         ret_valid = 1'b0;
  logic [511:0] ret_data = '0;
  logic [63:0]  ret_meta = '0;
  logic         prs_credit = 1'b0;
  logic         tm_in_valid = 1'b0;
  logic [511:0] tm_in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  rcl_top dut (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .rx_clk_0, .rx_clk_1, .rx_clk_2, .rx_clk_3, .rx_clk_4, .rx_clk_5, .rx_clk_6, .rx_clk_7,
    .rx_rst_n_0 (rx_rst_n[0]), .rx_rst_n_1 (rx_rst_n[1]), .rx_rst_n_2 (rx_rst_n[2]), .rx_rst_n_3 (rx_rst_n[3]),
    .rx_rst_n_4 (rx_rst_n[4]), .rx_rst_n_5 (rx_rst_n[5]), .rx_rst_n_6 (rx_rst_n[6]), .rx_rst_n_7 (rx_rst_n[7]),
    .mac0_valid (mac_valid[0]), .mac0_start (mac_start[0]), .mac0_end (mac_end[0]), .mac0_error (mac_error[0]),
    .mac0_empty (mac_empty[0]), .mac0_data (mac_data[0]),
    .mac1_valid (mac_valid[1]), .mac1_start (mac_start[1]), .mac1_end (mac_end[1]), .mac1_error (mac_error[1]),
    .mac1_empty (mac_empty[1]), .mac1_data (mac_data[1]),
    .mac2_valid (mac_valid[2]), .mac2_start (mac_start[2]), .mac2_end (mac_end[2]), .mac2_error (mac_error[2]),
    .mac2_empty (mac_empty[2]), .mac2_data (mac_data[2]),
    .mac3_valid (mac_valid[3]), .mac3_start (mac_start[3]), .mac3_end (mac_end[3]), .mac3_error (mac_error[3]),
    .mac3_empty (mac_empty[3]), .mac3_data (mac_data[3]),
    .mac4_valid (mac_valid[4]), .mac4_start (mac_start[4]), .mac4_end (mac_end[4]), .mac4_error (mac_error[4]),
    .mac4_empty (mac_empty[4]), .mac4_data (mac_data[4]),
    .mac5_valid (mac_valid[5]), .mac5_start (mac_start[5]), .mac5_end (mac_end[5]), .mac5_error (mac_error[5]),
    .mac5_empty (mac_empty[5]), .mac5_data (mac_data[5]),
    .mac6_valid (mac_valid[6]), .mac6_start (mac_start[6]), .mac6_end (mac_end[6]), .mac6_error (mac_error[6]),
    .mac6_empty (mac_empty[6]), .mac6_data (mac_data[6]),
    .mac7_valid (mac_valid[7]), .mac7_start (mac_start[7]), .mac7_end (mac_end[7]), .mac7_error (mac_error[7]),
    .mac7_empty (mac_empty[7]), .mac7_data (mac_data[7]),
    .ret_valid, .ret_ready (), .ret_data, .ret_meta,
    .prs_valid (), .prs_data (), .prs_meta (), .prs_credit, .prs_block_reset (),
    .tm_in_valid, .tm_in_data, .tm_out_valid (), .tm_out_data (),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .scan_en, .scan_in, .scan_out
  );

  scan_shift_checker shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
