module rcl_port
  import rcl_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic                  mac_valid,
  input  logic                  mac_start,
  input  logic                  mac_end,
  input  logic [3:0]            mac_empty,
  input  logic                  mac_error,
  input  logic [MAC_BITS-1:0]   mac_data,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic                  scan_en,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  bc_valid,
  input  logic [CHUNK_BITS-1:0] bc_data,
  input  logic [META_BITS-1:0]  bc_meta,
  output logic                  win_free,
  output logic                  stg_push,
  input  logic                  grant,
  output logic [CHUNK_BITS-1:0] out_data,
  output logic [META_BITS-1:0]  out_meta,
  output logic                  rx_drop,
  output logic                  rx_in_reset
);

  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic rx_core_rst_sync_n;

  rcl_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  rcl_reset_sync u_rx_reset (
    .clk      (rx_clk),
    .rst_n_in (rx_rst_n),
    .rst_n_out(rx_rst_sync_n)
  );

  rcl_reset_sync u_rx_core_reset (
    .clk      (rx_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(rx_core_rst_sync_n)
  );

  // line path
  logic                  word_valid;
  logic                  word_start;
  logic                  word_end;
  logic                  word_error;
  logic                  word_close;
  logic [3:0]            word_empty;
  logic [MAC_BITS-1:0]   word_data;
  logic                  word_take;
  logic                  fifo_idle;
  logic                  line_busy;
  logic                  line_valid;
  logic                  line_start;
  logic                  line_end;
  logic                  line_error;
  logic [6:0]            line_bytes;
  logic [3:0]            line_words;
  logic [CHUNK_BITS-1:0] line_data;
  logic                  line_take;

  rcl_rx_fifo u_rx_fifo (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_sync_n),
    .rx_core_rst_n(rx_core_rst_sync_n),
    .mac_valid    (mac_valid),
    .mac_start    (mac_start),
    .mac_end      (mac_end),
    .mac_empty    (mac_empty),
    .mac_error    (mac_error),
    .mac_data     (mac_data),
    .scan_en      (scan_en),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .word_valid   (word_valid),
    .word_start   (word_start),
    .word_end     (word_end),
    .word_error   (word_error),
    .word_close   (word_close),
    .word_empty   (word_empty),
    .word_data    (word_data),
    .word_take    (word_take),
    .fifo_idle    (fifo_idle),
    .rx_drop      (rx_drop),
    .rx_in_reset  (rx_in_reset)
  );

  rcl_gearbox u_gearbox (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_start (word_start),
    .word_end   (word_end),
    .word_error (word_error),
    .word_close (word_close),
    .word_empty (word_empty),
    .word_data  (word_data),
    .word_take  (word_take),
    .line_busy  (line_busy),
    .chunk_valid(line_valid),
    .chunk_start(line_start),
    .chunk_end  (line_end),
    .chunk_error(line_error),
    .chunk_bytes(line_bytes),
    .chunk_words(line_words),
    .chunk_data (line_data),
    .chunk_take (line_take)
  );

  // looped path
  logic                    loop_valid;
  logic                    loop_start;
  logic                    loop_end;
  logic [6:0]              loop_bytes;
  logic [PASSES_BITS-1:0]  loop_passes;
  logic [OFFSET_BITS-1:0]  loop_offset;
  logic [ARRIVAL_BITS-1:0] loop_arrival;
  logic [CHUNK_BITS-1:0]   loop_data;
  logic                    loop_take;

  rcl_decap u_decap (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free),
    .loop_valid  (loop_valid),
    .loop_start  (loop_start),
    .loop_end    (loop_end),
    .loop_bytes  (loop_bytes),
    .loop_passes (loop_passes),
    .loop_offset (loop_offset),
    .loop_arrival(loop_arrival),
    .loop_data   (loop_data),
    .loop_take   (loop_take)
  );

  // merge and staging
  rcl_merge u_merge (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .line_valid  (line_valid),
    .line_start  (line_start),
    .line_end    (line_end),
    .line_error  (line_error),
    .line_bytes  (line_bytes),
    .line_words  (line_words),
    .line_data   (line_data),
    .line_idle   (fifo_idle & ~line_busy),
    .line_take   (line_take),
    .loop_valid  (loop_valid),
    .loop_start  (loop_start),
    .loop_end    (loop_end),
    .loop_bytes  (loop_bytes),
    .loop_passes (loop_passes),
    .loop_offset (loop_offset),
    .loop_arrival(loop_arrival),
    .loop_data   (loop_data),
    .loop_take   (loop_take),
    .grant       (grant),
    .stg_push    (stg_push),
    .out_data    (out_data),
    .out_meta    (out_meta)
  );

endmodule
