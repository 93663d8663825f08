module rcl_merge
  import rcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    line_valid,
  input  logic                    line_start,
  input  logic                    line_end,
  input  logic                    line_error,
  input  logic [6:0]              line_bytes,
  input  logic [3:0]              line_words,
  input  logic [CHUNK_BITS-1:0]   line_data,
  input  logic                    line_idle,
  output logic                    line_take,
  input  logic                    loop_valid,
  input  logic                    loop_start,
  input  logic                    loop_end,
  input  logic [6:0]              loop_bytes,
  input  logic [PASSES_BITS-1:0]  loop_passes,
  input  logic [OFFSET_BITS-1:0]  loop_offset,
  input  logic [ARRIVAL_BITS-1:0] loop_arrival,
  input  logic [CHUNK_BITS-1:0]   loop_data,
  output logic                    loop_take,
  input  logic                    grant,
  output logic                    stg_push,
  output logic [CHUNK_BITS-1:0]   out_data,
  output logic [META_BITS-1:0]    out_meta
);

  localparam int SLOT_BITS = STAGE_DEPTH > 2 ? 2 : 1;
  localparam int COUNT_BITS = STAGE_DEPTH > 3 ? 3 : 2;
  localparam int FIELD_BITS = PRS_ARRIVAL_LSB + ARRIVAL_BITS - PRS_START;
  localparam int WORDS = CHUNK_BITS / MAC_BITS;

  typedef enum logic [1:0] {
    SOURCE_NONE = 2'b00,
    SOURCE_LINE = 2'b01,
    SOURCE_LOOP = 2'b10
  } source_t;

  typedef struct packed {
    logic [WORDS-1:0]      words;
    logic [FIELD_BITS-1:0] fields;
    logic [CHUNK_BITS-1:0] data;
  } stage_t;

  // frame selection
  source_t               source;
  logic [COUNT_BITS-1:0] staged;
  logic                  room;
  logic                  push;
  logic                  push_end;

  assign room = staged < COUNT_BITS'(STAGE_DEPTH);
  assign line_take = (source == SOURCE_LINE) & line_valid & room;
  assign loop_take = (source == SOURCE_LOOP) & loop_valid & room;
  assign push = line_take | loop_take;
  assign push_end = (line_take & line_end) | (loop_take & loop_end);

  // a looped frame waits while any line word is on its way to a chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= SOURCE_NONE;
    end else if (source == SOURCE_NONE) begin
      if (line_valid) begin
        source <= SOURCE_LINE;
      end else if (line_idle & loop_valid & loop_start) begin
        source <= SOURCE_LOOP;
      end
    end else if (push_end) begin
      source <= SOURCE_NONE;
    end
  end

  // staging entry
  stage_t                entry;
  logic [FIELD_BITS-1:0] line_fields;
  logic [FIELD_BITS-1:0] loop_fields;

  always_comb begin
    line_fields = '0;
    line_fields[PRS_START-PRS_START] = line_start;
    line_fields[PRS_END-PRS_START] = line_end;
    line_fields[PRS_ERROR-PRS_START] = line_error;
    line_fields[PRS_BYTES_LSB-PRS_START+:7] = line_bytes;
  end

  always_comb begin
    loop_fields = '0;
    loop_fields[PRS_START-PRS_START] = loop_start;
    loop_fields[PRS_END-PRS_START] = loop_end;
    loop_fields[PRS_LOOPED-PRS_START] = 1'b1;
    loop_fields[PRS_BYTES_LSB-PRS_START+:7] = loop_bytes;
    loop_fields[PRS_PASSES_LSB-PRS_START+:PASSES_BITS] = loop_passes;
    loop_fields[PRS_OFFSET_LSB-PRS_START+:OFFSET_BITS] = loop_offset;
    loop_fields[PRS_ARRIVAL_LSB-PRS_START+:ARRIVAL_BITS] = loop_arrival;
  end

  assign entry.fields = source == SOURCE_LOOP ? loop_fields : line_fields;
  assign entry.words = source == SOURCE_LOOP ? '1 : line_words;
  assign entry.data = source == SOURCE_LOOP ? loop_data : line_data;

  // staging buffer
  stage_t               stage [STAGE_DEPTH];
  logic [SLOT_BITS-1:0] wr_slot;
  logic [SLOT_BITS-1:0] rd_slot;
  logic                 grant_q;

  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_slot
    logic   slot_clk;
    stage_t slot_q;

    rcl_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (wr_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= entry;
    end

    assign stage[s] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_slot <= '0;
      rd_slot <= '0;
      staged <= '0;
      grant_q <= 1'b0;
      stg_push <= 1'b0;
    end else begin
      if (push) begin
        wr_slot <= wr_slot == SLOT_BITS'(STAGE_DEPTH - 1) ? '0 : wr_slot + 1'b1;
      end
      if (grant_q) begin
        rd_slot <= rd_slot == SLOT_BITS'(STAGE_DEPTH - 1) ? '0 : rd_slot + 1'b1;
      end
      staged <= staged + COUNT_BITS'(push) - COUNT_BITS'(grant_q);
      grant_q <= grant;
      stg_push <= push;
    end
  end

  // output register
  stage_t                head;
  logic [FIELD_BITS-1:0] out_fields;

  assign head = stage[rd_slot];

  // the register is all zero without a grant, so that the top can OR the partitions, and words
  // past the end of a line chunk, which still hold older data, are cleared on the way
  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS; k++) begin
      out_data[MAC_BITS*k+:MAC_BITS] <= head.data[MAC_BITS*k+:MAC_BITS] & {MAC_BITS{grant_q & head.words[k]}};
    end
    out_fields <= head.fields & {FIELD_BITS{grant_q}};
  end

  assign out_meta = {(META_BITS - FIELD_BITS - PRS_START)'(0), out_fields, PRS_START'(0)};

endmodule
