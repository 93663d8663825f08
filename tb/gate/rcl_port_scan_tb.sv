module rcl_port_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // functional inputs are held at 0, the scan clock drives both clock ports
  rcl_port dut (
    .core_clk   (scan_clk),
    .core_rst_n (1'b0),
    .rx_clk     (scan_clk),
    .rx_rst_n   (1'b0),
    .mac_valid  (1'b0),
    .mac_start  (1'b0),
    .mac_end    (1'b0),
    .mac_empty  (4'd0),
    .mac_error  (1'b0),
    .mac_data   (128'd0),
    .bc_valid   (1'b0),
    .bc_data    (512'd0),
    .bc_meta    (64'd0),
    .grant      (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .win_free   (),
    .stg_push   (),
    .out_data   (),
    .out_meta   (),
    .rx_drop    (),
    .rx_in_reset()
  );

  scan_shift_checker shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
