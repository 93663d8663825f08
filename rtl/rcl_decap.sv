module rcl_decap
  import rcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bc_valid,
  input  logic [CHUNK_BITS-1:0]   bc_data,
  // bits 63:50 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [META_BITS-1:0]    bc_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    win_free,
  output logic                    loop_valid,
  output logic                    loop_start,
  output logic                    loop_end,
  output logic [6:0]              loop_bytes,
  output logic [PASSES_BITS-1:0]  loop_passes,
  output logic [OFFSET_BITS-1:0]  loop_offset,
  output logic [ARRIVAL_BITS-1:0] loop_arrival,
  output logic [CHUNK_BITS-1:0]   loop_data,
  input  logic                    loop_take
);

  localparam int META_USED = BC_ARRIVAL_LSB + ARRIVAL_BITS;
  localparam int SLOT_BITS = STAGE_DEPTH > 2 ? 2 : 1;
  localparam int COUNT_BITS = STAGE_DEPTH > 3 ? 3 : 2;

  typedef struct packed {
    logic                    first;
    logic                    last;
    logic [5:0]              skew;
    logic [6:0]              bytes;
    logic                    tail_fits;
    logic [PASSES_BITS-1:0]  passes;
    logic [OFFSET_BITS-1:0]  offset;
    logic [ARRIVAL_BITS-1:0] arrival;
    logic [CHUNK_BITS-1:0]   data;
  } entry_t;

  // broadcast capture
  logic                  in_valid;
  logic [CHUNK_BITS-1:0] in_data;
  logic [META_USED-1:0]  in_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= bc_data;
    in_meta <= bc_meta[META_USED-1:0];
  end

  // frame skew, taken from the first chunk
  logic       in_first;
  logic       in_last;
  logic [5:0] in_bytes_m1;
  logic [5:0] frame_skew;
  logic [5:0] in_skew;

  assign in_first = in_meta[BC_FIRST];
  assign in_last = in_meta[BC_LAST];
  assign in_bytes_m1 = in_meta[BC_BYTES_LSB+:6];
  assign in_skew = in_first ? in_meta[BC_SKEW_LSB+:6] : frame_skew;

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      frame_skew <= in_meta[BC_SKEW_LSB+:6];
    end
  end

  // mask bytes past the end, then rotate down by the skew
  logic [CHUNK_BITS-1:0] masked;
  logic [CHUNK_BITS-1:0] rotated;
  entry_t                in_entry;

  always_comb begin
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      masked[8*i+:8] = in_data[8*i+:8] & {8{~in_last | (6'(i) <= in_bytes_m1)}};
    end
  end

  always_comb begin
    rotated = masked;
    for (int i = 0; i < 6; i++) begin
      if (in_skew[i]) begin
        rotated = (rotated >> (8 << i)) | (rotated << (CHUNK_BITS - (8 << i)));
      end
    end
  end

  always_comb begin
    in_entry.first = in_first;
    in_entry.last = in_last;
    in_entry.skew = in_skew;
    in_entry.bytes = in_last ? 7'(in_bytes_m1) + 7'd1 : 7'd64;
    in_entry.tail_fits = in_last & (in_bytes_m1 < in_skew);
    in_entry.passes = in_first ? in_meta[BC_PASSES_LSB+:PASSES_BITS] : '0;
    in_entry.offset = in_first ? in_meta[BC_OFFSET_LSB+:OFFSET_BITS] : '0;
    in_entry.arrival = in_first ? in_meta[BC_ARRIVAL_LSB+:ARRIVAL_BITS] : '0;
    in_entry.data = rotated;
  end

  // window queue
  entry_t                queue [STAGE_DEPTH];
  logic [SLOT_BITS-1:0]  wr_slot;
  logic [SLOT_BITS-1:0]  rd_slot;
  logic [COUNT_BITS-1:0] queued;
  logic                  head_valid;
  entry_t                head;
  logic                  queue_write;
  logic                  pop;

  assign head_valid = queued != '0;
  assign head = queue[rd_slot];

  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_slot
    logic   slot_clk;
    entry_t slot_q;

    rcl_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_write & (wr_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_entry;
    end

    assign queue[s] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_slot <= '0;
      rd_slot <= '0;
      queued <= '0;
    end else begin
      if (queue_write) begin
        wr_slot <= wr_slot == SLOT_BITS'(STAGE_DEPTH - 1) ? '0 : wr_slot + 1'b1;
      end
      if (pop) begin
        rd_slot <= rd_slot == SLOT_BITS'(STAGE_DEPTH - 1) ? '0 : rd_slot + 1'b1;
      end
      queued <= queued + COUNT_BITS'(queue_write) - COUNT_BITS'(pop);
    end
  end

  // carry
  logic                    carry_valid;
  logic                    carry_first;
  logic                    carry_last;
  logic                    carry_needs_head;
  logic [6:0]              carry_count;
  logic [PASSES_BITS-1:0]  carry_passes;
  logic [OFFSET_BITS-1:0]  carry_offset;
  logic [ARRIVAL_BITS-1:0] carry_arrival;
  logic [CHUNK_BYTES-1:0]  carry_keep;
  logic [CHUNK_BYTES-1:0]  head_keep;
  logic [CHUNK_BITS-1:0]   carry_data;

  // output chunk
  logic fire;
  logic ends_in_head;
  logic carry_open;
  logic load_head;

  assign loop_valid = carry_valid & (~carry_needs_head | head_valid);
  assign ends_in_head = carry_needs_head & head.tail_fits;
  assign loop_start = carry_first;
  assign loop_end = carry_last | ends_in_head;
  assign loop_passes = carry_passes;
  assign loop_offset = carry_offset;
  assign loop_arrival = carry_arrival;

  always_comb begin
    if (!carry_needs_head) begin
      loop_bytes = carry_count;
    end else if (head.tail_fits) begin
      loop_bytes = carry_count + head.bytes;
    end else begin
      loop_bytes = 7'd64;
    end
  end

  always_comb begin
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      loop_data[8*i+:8] = (carry_data[8*i+:8] & {8{carry_keep[i]}}) | (head.data[8*i+:8] & {8{head_keep[i]}});
    end
  end

  // a chunk is freed when it enters the carry or when its last bytes go out from the head
  assign fire = loop_valid & loop_take;
  assign carry_open = ~carry_valid | (fire & ~carry_needs_head);
  assign load_head = (fire & carry_needs_head & ~head.tail_fits) | (carry_open & head_valid);
  assign pop = load_head | (fire & ends_in_head);
  assign queue_write = in_valid;

  // every chunk passes through the queue, so the rotator path ends at the queue
  logic carry_clk;

  rcl_clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_first <= head.first;
    carry_last <= head.last;
    carry_needs_head <= ~head.last & (head.skew != '0);
    carry_count <= head.bytes - 7'(head.skew);
    carry_passes <= head.passes;
    carry_offset <= head.offset;
    carry_arrival <= head.arrival;
    carry_data <= head.data;
    for (int i = 0; i < CHUNK_BYTES; i++) begin
      carry_keep[i] <= 7'(i) + 7'(head.skew) < 7'd64;
      head_keep[i] <= ~head.last & (7'(i) + 7'(head.skew) >= 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      win_free <= 1'b0;
    end else begin
      carry_valid <= load_head | (carry_valid & ~fire);
      win_free <= pop;
    end
  end

endmodule
