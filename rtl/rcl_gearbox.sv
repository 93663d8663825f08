module rcl_gearbox
  import rcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  word_valid,
  input  logic                  word_start,
  input  logic                  word_end,
  input  logic                  word_error,
  input  logic                  word_close,
  input  logic [3:0]            word_empty,
  input  logic [MAC_BITS-1:0]   word_data,
  output logic                  word_take,
  output logic                  line_busy,
  output logic                  chunk_valid,
  output logic                  chunk_start,
  output logic                  chunk_end,
  output logic                  chunk_error,
  output logic [6:0]            chunk_bytes,
  output logic [3:0]            chunk_words,
  output logic [CHUNK_BITS-1:0] chunk_data,
  input  logic                  chunk_take
);

  localparam int WORDS = CHUNK_BITS / MAC_BITS;

  logic       frame_open;
  logic       chunk_first;
  logic [1:0] count;

  // word decode, nothing moves while a finished chunk waits
  logic       live;
  logic       close_frame;
  logic       begin_frame;
  logic       extend;
  logic       store;
  logic       finish;
  logic [4:0] word_bytes;

  assign live = word_valid & ~chunk_valid;
  assign close_frame = live & frame_open & (word_close | word_start);
  assign begin_frame = live & ~word_close & word_start & ~frame_open;
  assign extend = live & ~word_close & ~word_start & frame_open;
  assign store = begin_frame | extend;
  assign finish = close_frame | (store & (word_end | (count == 2'd3)));
  assign word_bytes = word_end ? 5'd16 - 5'(word_empty) : 5'd16;

  // a start inside a frame first closes that frame and is taken on the next cycle
  assign word_take = live & ~(close_frame & word_start);
  assign line_busy = frame_open | chunk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      chunk_first <= 1'b0;
      count <= '0;
    end else if (close_frame) begin
      frame_open <= 1'b0;
      count <= '0;
    end else if (store) begin
      frame_open <= ~word_end;
      chunk_first <= begin_frame | (chunk_first & ~finish);
      count <= finish ? 2'd0 : count + 1'b1;
    end
  end

  // words, each written in place
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic                held_clk;
    logic [MAC_BITS-1:0] held_q;

    rcl_clock_gate u_gate (
      .clk        (clk),
      .enable     (store & (count == 2'(k))),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q <= word_data;
    end

    assign chunk_data[MAC_BITS*k+:MAC_BITS] = held_q;
  end

  // chunk fields
  always_ff @(posedge clk) begin
    if (finish) begin
      chunk_start <= close_frame ? chunk_first : (begin_frame | chunk_first);
      chunk_end <= close_frame | word_end;
      chunk_error <= close_frame | word_error;
      chunk_bytes <= 7'({count, 4'd0}) + (close_frame ? 7'd0 : 7'(word_bytes));
      for (int k = 0; k < WORDS; k++) begin
        chunk_words[k] <= (2'(k) < count) | (~close_frame & (2'(k) == count));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= finish | (chunk_valid & ~chunk_take);
    end
  end

endmodule
