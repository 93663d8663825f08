module rcl_top
  import rcl_pkg::*;
#(
  localparam int SCAN_BITS = 8 * PORTS + 4,
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int ADDRESS_BITS = $clog2(BUFFER_CHUNKS),
  localparam int CONTEXT_BITS = $clog2(PORTS * CTX_ENTRIES),
  localparam int COUNT_BITS = $clog2(MAX_STORED_BYTES / CHUNK_BYTES + 1)
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  rx_clk_0,
  input  logic                  rx_clk_1,
  input  logic                  rx_clk_2,
  input  logic                  rx_clk_3,
  input  logic                  rx_clk_4,
  input  logic                  rx_clk_5,
  input  logic                  rx_clk_6,
  input  logic                  rx_clk_7,

  input  logic                  rx_rst_n_0,
  input  logic                  rx_rst_n_1,
  input  logic                  rx_rst_n_2,
  input  logic                  rx_rst_n_3,
  input  logic                  rx_rst_n_4,
  input  logic                  rx_rst_n_5,
  input  logic                  rx_rst_n_6,
  input  logic                  rx_rst_n_7,

  input  logic                  mac0_valid,
  input  logic                  mac0_start,
  input  logic                  mac0_end,
  input  logic [3:0]            mac0_empty,
  input  logic                  mac0_error,
  input  logic [MAC_BITS-1:0]   mac0_data,

  input  logic                  mac1_valid,
  input  logic                  mac1_start,
  input  logic                  mac1_end,
  input  logic [3:0]            mac1_empty,
  input  logic                  mac1_error,
  input  logic [MAC_BITS-1:0]   mac1_data,

  input  logic                  mac2_valid,
  input  logic                  mac2_start,
  input  logic                  mac2_end,
  input  logic [3:0]            mac2_empty,
  input  logic                  mac2_error,
  input  logic [MAC_BITS-1:0]   mac2_data,

  input  logic                  mac3_valid,
  input  logic                  mac3_start,
  input  logic                  mac3_end,
  input  logic [3:0]            mac3_empty,
  input  logic                  mac3_error,
  input  logic [MAC_BITS-1:0]   mac3_data,

  input  logic                  mac4_valid,
  input  logic                  mac4_start,
  input  logic                  mac4_end,
  input  logic [3:0]            mac4_empty,
  input  logic                  mac4_error,
  input  logic [MAC_BITS-1:0]   mac4_data,

  input  logic                  mac5_valid,
  input  logic                  mac5_start,
  input  logic                  mac5_end,
  input  logic [3:0]            mac5_empty,
  input  logic                  mac5_error,
  input  logic [MAC_BITS-1:0]   mac5_data,

  input  logic                  mac6_valid,
  input  logic                  mac6_start,
  input  logic                  mac6_end,
  input  logic [3:0]            mac6_empty,
  input  logic                  mac6_error,
  input  logic [MAC_BITS-1:0]   mac6_data,

  input  logic                  mac7_valid,
  input  logic                  mac7_start,
  input  logic                  mac7_end,
  input  logic [3:0]            mac7_empty,
  input  logic                  mac7_error,
  input  logic [MAC_BITS-1:0]   mac7_data,

  input  logic                  ret_valid,
  output logic                  ret_ready,
  input  logic [CHUNK_BITS-1:0] ret_data,
  input  logic [META_BITS-1:0]  ret_meta,

  output logic                  prs_valid,
  output logic [CHUNK_BITS-1:0] prs_data,
  output logic [META_BITS-1:0]  prs_meta,
  input  logic                  prs_credit,
  output logic                  prs_block_reset,

  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  tm_in_valid,
  input  logic [CHUNK_BITS-1:0] tm_in_data,
  output logic                  tm_out_valid,
  output logic [CHUNK_BITS-1:0] tm_out_data,

  input  logic                  scan_en,
  // the top's own chains (bits 67:64) are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_BITS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_BITS-1:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  rcl_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  rcl_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // return stream into the loop buffer
  logic                    loop_enable;
  logic                    write_valid;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [CHUNK_BITS-1:0]   write_data;
  logic                    read_valid;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    context_write;
  logic [CONTEXT_BITS-1:0] context_write_address;
  logic [63:0]             context_write_data;
  logic                    context_read;
  logic [CONTEXT_BITS-1:0] context_read_address;
  logic [63:0]             context_read_data;
  logic                    frame_ready;
  logic [PORT_BITS-1:0]    frame_port;
  logic                    release_valid;
  logic [PORT_BITS-1:0]    release_port;
  logic [COUNT_BITS-1:0]   release_chunks;
  logic [6:0]              drop_event;
  logic                    loop_in_event;

  rcl_ret_ingress u_ret_ingress (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .loop_enable     (loop_enable),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_meta        (ret_meta),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_bank       (read_address[1:0]),
    .context_write   (context_write),
    .context_address (context_write_address),
    .context_data    (context_write_data),
    .frame_ready     (frame_ready),
    .frame_port      (frame_port),
    .release_valid   (release_valid),
    .release_port    (release_port),
    .release_chunks  (release_chunks),
    .drop_event      (drop_event),
    .loop_in_event   (loop_in_event)
  );

  // loop buffer and context table
  logic [CHUNK_BITS-1:0] bc_data;

  rcl_loop_buffer u_loop_buffer (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (bc_data)
  );

  rcl_ctx_table u_ctx_table (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (context_write),
    .write_address (context_write_address),
    .write_data    (context_write_data),
    .read_enable   (context_read),
    .read_address  (context_read_address),
    .read_data     (context_read_data)
  );

  // reentry toward the partitions
  logic [PORTS-1:0]     bc_valid;
  logic [META_BITS-1:0] bc_meta;
  logic [PORTS-1:0]     win_free;

  rcl_reentry u_reentry (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .frame_ready     (frame_ready),
    .frame_port      (frame_port),
    .context_read    (context_read),
    .context_address (context_read_address),
    .context_data    (context_read_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .write_valid     (write_valid),
    .write_bank      (write_address[1:0]),
    .win_free        (win_free),
    .bc_valid        (bc_valid),
    .bc_meta         (bc_meta),
    .release_valid   (release_valid),
    .release_port    (release_port),
    .release_chunks  (release_chunks)
  );

  // parser side
  logic [PORTS-1:0]                 stg_push;
  logic [PORTS-1:0]                 grant;
  logic [PORTS-1:0][CHUNK_BITS-1:0] out_data;
  logic [PORTS-1:0][META_BITS-1:0]  out_meta;
  logic [CREDIT_BITS-1:0]           credits;
  logic                             loop_out_event;

  rcl_arbiter u_arbiter (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .prs_credit      (prs_credit),
    .prs_block_reset (prs_block_reset),
    .credits         (credits),
    .stg_push        (stg_push),
    .grant           (grant),
    .out_data        (out_data),
    .out_meta        (out_meta),
    .prs_valid       (prs_valid),
    .prs_data        (prs_data),
    .prs_meta        (prs_meta),
    .loop_out_event  (loop_out_event)
  );

  rcl_tm_pipe u_tm_pipe (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .tm_in_valid  (tm_in_valid),
    .tm_in_data   (tm_in_data),
    .tm_out_valid (tm_out_valid),
    .tm_out_data  (tm_out_data)
  );

  // registers
  logic [PORTS-1:0] rx_drop;
  logic [PORTS-1:0] rx_in_reset;

  rcl_apb_regs u_apb_regs (
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .loop_enable    (loop_enable),
    .rx_in_reset    (rx_in_reset),
    .rx_drop        (rx_drop),
    .credits        (credits),
    .drop_event     (drop_event),
    .loop_in_event  (loop_in_event),
    .loop_out_event (loop_out_event)
  );

  // partitions
  rcl_port u_port0 (
    .rx_clk      (rx_clk_0),
    .rx_rst_n    (rx_rst_n_0),
    .mac_valid   (mac0_valid),
    .mac_start   (mac0_start),
    .mac_end     (mac0_end),
    .mac_empty   (mac0_empty),
    .mac_error   (mac0_error),
    .mac_data    (mac0_data),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[0]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[0]),
    .stg_push    (stg_push[0]),
    .grant       (grant[0]),
    .out_data    (out_data[0]),
    .out_meta    (out_meta[0]),
    .rx_drop     (rx_drop[0]),
    .rx_in_reset (rx_in_reset[0])
  );

  rcl_port u_port1 (
    .rx_clk      (rx_clk_1),
    .rx_rst_n    (rx_rst_n_1),
    .mac_valid   (mac1_valid),
    .mac_start   (mac1_start),
    .mac_end     (mac1_end),
    .mac_empty   (mac1_empty),
    .mac_error   (mac1_error),
    .mac_data    (mac1_data),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[1]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[1]),
    .stg_push    (stg_push[1]),
    .grant       (grant[1]),
    .out_data    (out_data[1]),
    .out_meta    (out_meta[1]),
    .rx_drop     (rx_drop[1]),
    .rx_in_reset (rx_in_reset[1])
  );

  rcl_port u_port2 (
    .rx_clk      (rx_clk_2),
    .rx_rst_n    (rx_rst_n_2),
    .mac_valid   (mac2_valid),
    .mac_start   (mac2_start),
    .mac_end     (mac2_end),
    .mac_empty   (mac2_empty),
    .mac_error   (mac2_error),
    .mac_data    (mac2_data),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[2]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[2]),
    .stg_push    (stg_push[2]),
    .grant       (grant[2]),
    .out_data    (out_data[2]),
    .out_meta    (out_meta[2]),
    .rx_drop     (rx_drop[2]),
    .rx_in_reset (rx_in_reset[2])
  );

  rcl_port u_port3 (
    .rx_clk      (rx_clk_3),
    .rx_rst_n    (rx_rst_n_3),
    .mac_valid   (mac3_valid),
    .mac_start   (mac3_start),
    .mac_end     (mac3_end),
    .mac_empty   (mac3_empty),
    .mac_error   (mac3_error),
    .mac_data    (mac3_data),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[3]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[3]),
    .stg_push    (stg_push[3]),
    .grant       (grant[3]),
    .out_data    (out_data[3]),
    .out_meta    (out_meta[3]),
    .rx_drop     (rx_drop[3]),
    .rx_in_reset (rx_in_reset[3])
  );

  rcl_port u_port4 (
    .rx_clk      (rx_clk_4),
    .rx_rst_n    (rx_rst_n_4),
    .mac_valid   (mac4_valid),
    .mac_start   (mac4_start),
    .mac_end     (mac4_end),
    .mac_empty   (mac4_empty),
    .mac_error   (mac4_error),
    .mac_data    (mac4_data),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[4]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[4]),
    .stg_push    (stg_push[4]),
    .grant       (grant[4]),
    .out_data    (out_data[4]),
    .out_meta    (out_meta[4]),
    .rx_drop     (rx_drop[4]),
    .rx_in_reset (rx_in_reset[4])
  );

  rcl_port u_port5 (
    .rx_clk      (rx_clk_5),
    .rx_rst_n    (rx_rst_n_5),
    .mac_valid   (mac5_valid),
    .mac_start   (mac5_start),
    .mac_end     (mac5_end),
    .mac_empty   (mac5_empty),
    .mac_error   (mac5_error),
    .mac_data    (mac5_data),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[5]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[5]),
    .stg_push    (stg_push[5]),
    .grant       (grant[5]),
    .out_data    (out_data[5]),
    .out_meta    (out_meta[5]),
    .rx_drop     (rx_drop[5]),
    .rx_in_reset (rx_in_reset[5])
  );

  rcl_port u_port6 (
    .rx_clk      (rx_clk_6),
    .rx_rst_n    (rx_rst_n_6),
    .mac_valid   (mac6_valid),
    .mac_start   (mac6_start),
    .mac_end     (mac6_end),
    .mac_empty   (mac6_empty),
    .mac_error   (mac6_error),
    .mac_data    (mac6_data),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[6]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[6]),
    .stg_push    (stg_push[6]),
    .grant       (grant[6]),
    .out_data    (out_data[6]),
    .out_meta    (out_meta[6]),
    .rx_drop     (rx_drop[6]),
    .rx_in_reset (rx_in_reset[6])
  );

  rcl_port u_port7 (
    .rx_clk      (rx_clk_7),
    .rx_rst_n    (rx_rst_n_7),
    .mac_valid   (mac7_valid),
    .mac_start   (mac7_start),
    .mac_end     (mac7_end),
    .mac_empty   (mac7_empty),
    .mac_error   (mac7_error),
    .mac_data    (mac7_data),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56]),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_valid    (bc_valid[7]),
    .bc_data     (bc_data),
    .bc_meta     (bc_meta),
    .win_free    (win_free[7]),
    .stg_push    (stg_push[7]),
    .grant       (grant[7]),
    .out_data    (out_data[7]),
    .out_meta    (out_meta[7]),
    .rx_drop     (rx_drop[7]),
    .rx_in_reset (rx_in_reset[7])
  );

  assign scan_out[SCAN_BITS-1:8*PORTS] = '0;

endmodule
