module rcl_rx_fifo
  import rcl_pkg::*;
(
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic                rx_core_rst_n,
  input  logic                mac_valid,
  input  logic                mac_start,
  input  logic                mac_end,
  input  logic [3:0]          mac_empty,
  input  logic                mac_error,
  input  logic [MAC_BITS-1:0] mac_data,
  input  logic                scan_en,
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic                word_valid,
  output logic                word_start,
  output logic                word_end,
  output logic                word_error,
  output logic                word_close,
  output logic [3:0]          word_empty,
  output logic [MAC_BITS-1:0] word_data,
  input  logic                word_take,
  output logic                fifo_idle,
  output logic                rx_drop,
  output logic                rx_in_reset
);

  localparam int PTR_BITS = FIFO_ADDR_BITS + 1;
  localparam int DROP_BITS = 3;
  localparam int START_BIT = MAC_BITS;
  localparam int END_BIT = MAC_BITS + 1;
  localparam int ERROR_BIT = MAC_BITS + 2;
  localparam int EMPTY_LSB = MAC_BITS + 3;
  localparam int CLOSE_BIT = MAC_BITS + 7;
  localparam int WORD_BITS = MAC_BITS + 8;
  localparam int MAC_BYTES = MAC_BITS / 8;

  function automatic logic [PTR_BITS-1:0] bin_to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_bin(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // mac capture
  logic                cap_valid;
  logic                cap_start;
  logic                cap_end;
  logic [3:0]          cap_empty;
  logic                cap_error;
  logic [MAC_BITS-1:0] cap_data;

  always_ff @(posedge rx_clk) begin
    cap_valid <= mac_valid;
    cap_start <= mac_start;
    cap_end <= mac_end;
    cap_empty <= mac_empty;
    cap_error <= mac_error;
    cap_data <= mac_data;
  end

  // read pointer seen in rx_clk
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_rx;
  logic [PTR_BITS-1:0] rd_ptr_rx;

  rcl_sync #(
    .WIDTH(PTR_BITS)
  ) u_rd_sync (
    .clk(rx_clk),
    .d  (rd_gray),
    .q  (rd_gray_rx)
  );

  always_ff @(posedge rx_clk) begin
    rd_ptr_rx <= gray_to_bin(rd_gray_rx);
  end

  // admission
  logic [PTR_BITS-1:0] alloc_ptr;
  logic [PTR_BITS-1:0] used;
  logic                room;
  logic                rx_active;
  logic                frame_open;
  logic                in_frame;
  logic                write;
  logic                drop;
  logic [MAC_BITS-1:0] end_mask;

  assign used = alloc_ptr - rd_ptr_rx;
  assign room = used < PTR_BITS'(FIFO_WORDS - 1);
  assign rx_active = rx_rst_n & rx_core_rst_n;
  assign in_frame = cap_valid & (cap_start | frame_open);
  assign write = rx_active & in_frame & (room | frame_open);
  assign drop = rx_active & in_frame & ~room;

  always_comb begin
    for (int i = 0; i < MAC_BYTES; i++) begin
      end_mask[8*i+:8] = {8{~cap_end | (5'(i) + 5'(cap_empty) < 5'(MAC_BYTES))}};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_active) begin
      frame_open <= 1'b0;
    end else if (in_frame) begin
      frame_open <= room & ~cap_end;
    end
  end

  // write stage
  logic                      wr_en_q;
  logic [FIFO_ADDR_BITS-1:0] wr_addr_q;
  logic [WORD_BITS-1:0]      wr_word_q;
  logic [PTR_BITS-1:0]       wr_gray;

  always_ff @(posedge rx_clk) begin
    wr_addr_q <= alloc_ptr[FIFO_ADDR_BITS-1:0];
    wr_word_q[MAC_BITS-1:0] <= cap_data & end_mask;
    wr_word_q[START_BIT] <= cap_start & room;
    wr_word_q[END_BIT] <= cap_end | ~room;
    wr_word_q[ERROR_BIT] <= (cap_end & cap_error) | ~room;
    wr_word_q[EMPTY_LSB+:4] <= cap_empty;
    wr_word_q[CLOSE_BIT] <= ~room;
  end

  // the gray pointer moves on the edge that writes the word, never earlier
  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      wr_en_q <= 1'b0;
      alloc_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_en_q <= write;
      if (write) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      wr_gray <= bin_to_gray(alloc_ptr);
    end
  end

  // storage
  logic [WORD_BITS-1:0] storage [FIFO_WORDS];

  for (genvar w = 0; w < FIFO_WORDS; w++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] word_q;

    rcl_clock_gate u_gate (
      .clk        (rx_clk),
      .enable     (wr_en_q & (wr_addr_q == FIFO_ADDR_BITS'(w))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_word_q;
    end

    assign storage[w] = word_q;
  end

  // drop events
  logic [DROP_BITS-1:0] drop_count;
  logic [DROP_BITS-1:0] drop_gray;

  always_ff @(posedge rx_clk) begin
    if (!rx_core_rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      if (drop) begin
        drop_count <= drop_count + 1'b1;
      end
      drop_gray <= drop_count ^ (drop_count >> 1);
    end
  end

  // the status rises two rx_clk cycles after the last pointer update, so that core_clk sees the
  // final write pointer before it places the closing word
  logic [2:0] reset_seen;

  always_ff @(posedge rx_clk) begin
    reset_seen <= {reset_seen[1:0], ~rx_rst_n};
  end

  // crossings into core_clk
  logic [PTR_BITS-1:0]  wr_gray_core;
  logic [PTR_BITS-1:0]  wr_ptr_core;
  logic [DROP_BITS-1:0] drop_gray_core;

  rcl_sync #(
    .WIDTH(PTR_BITS)
  ) u_wr_sync (
    .clk(core_clk),
    .d  (wr_gray),
    .q  (wr_gray_core)
  );

  rcl_sync #(
    .WIDTH(DROP_BITS)
  ) u_drop_sync (
    .clk(core_clk),
    .d  (drop_gray),
    .q  (drop_gray_core)
  );

  rcl_sync #(
    .WIDTH(1)
  ) u_status_sync (
    .clk(core_clk),
    .d  (reset_seen[2]),
    .q  (rx_in_reset)
  );

  always_ff @(posedge core_clk) begin
    wr_ptr_core <= gray_to_bin(wr_gray_core);
  end

  // drop pulses
  logic [DROP_BITS-1:0] drop_core;
  logic [DROP_BITS-1:0] drop_seen;

  always_comb begin
    drop_core[DROP_BITS-1] = drop_gray_core[DROP_BITS-1];
    for (int i = DROP_BITS - 2; i >= 0; i--) begin
      drop_core[i] = drop_core[i+1] ^ drop_gray_core[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_seen <= '0;
      rx_drop <= 1'b0;
    end else begin
      rx_drop <= drop_core != drop_seen;
      if (drop_core != drop_seen) begin
        drop_seen <= drop_seen + 1'b1;
      end
    end
  end

  // close point after an rx reset
  logic                status_last;
  logic                close_pending;
  logic [PTR_BITS-1:0] close_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic                at_close;
  logic                slot_free;
  logic                inject;
  logic                pop;

  assign at_close = close_pending & (rd_ptr == close_ptr);
  assign slot_free = ~word_valid | word_take;
  assign inject = at_close & slot_free;
  assign pop = ~at_close & (wr_ptr_core != rd_ptr) & slot_free;
  assign fifo_idle = (wr_ptr_core == rd_ptr) & ~word_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_last <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      status_last <= rx_in_reset;
      if (rx_in_reset & ~status_last) begin
        close_pending <= 1'b1;
      end else if (inject) begin
        close_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_in_reset & ~status_last) begin
      close_ptr <= wr_ptr_core;
    end
  end

  // read pointer
  logic [FIFO_WORDS-1:0] rd_select;
  logic                  select_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= bin_to_gray(rd_ptr + 1'b1);
    end
  end

  rcl_clock_gate u_select_gate (
    .clk        (core_clk),
    .enable     (pop | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!core_rst_n) begin
      rd_select <= FIFO_WORDS'(1);
    end else begin
      rd_select <= {rd_select[FIFO_WORDS-2:0], rd_select[FIFO_WORDS-1]};
    end
  end

  // read mux
  logic [WORD_BITS-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < FIFO_WORDS; w++) begin
      read_word = read_word | (storage[w] & {WORD_BITS{rd_select[w]}});
    end
  end

  // word register
  logic word_clk;

  rcl_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (pop | inject),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= read_word[MAC_BITS-1:0];
    word_start <= read_word[START_BIT] & ~inject;
    word_end <= read_word[END_BIT] | inject;
    word_error <= read_word[ERROR_BIT] | inject;
    word_empty <= read_word[EMPTY_LSB+:4];
    word_close <= read_word[CLOSE_BIT] | inject;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop | inject | (word_valid & ~word_take);
    end
  end

endmodule
