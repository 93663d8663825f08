module rcl_ret_ingress
  import rcl_pkg::*;
#(
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int REGION_BITS = $clog2(REGION_CHUNKS),
  localparam int ADDRESS_BITS = PORT_BITS + REGION_BITS,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int CONTEXT_BITS = $clog2(CTX_ENTRIES),
  localparam int COUNT_BITS = $clog2(MAX_STORED_BYTES / CHUNK_BYTES + 1),
  localparam int CAUSES = 7
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    loop_enable,

  input  logic                    ret_valid,
  output logic                    ret_ready,
  input  logic [CHUNK_BITS-1:0]   ret_data,
  input  logic [META_BITS-1:0]    ret_meta,

  output logic                    write_valid,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [CHUNK_BITS-1:0]   write_data,
  input  logic                    read_valid,
  input  logic [BANK_BITS-1:0]    read_bank,

  output logic                    context_write,
  output logic [PORT_BITS+CONTEXT_BITS-1:0] context_address,
  output logic [63:0]             context_data,
  output logic                    frame_ready,
  output logic [PORT_BITS-1:0]    frame_port,

  input  logic                    release_valid,
  input  logic [PORT_BITS-1:0]    release_port,
  input  logic [COUNT_BITS-1:0]   release_chunks,

  output logic [CAUSES-1:0]       drop_event,
  output logic                    loop_in_event
);

  localparam int SKID_DEPTH = 3;
  localparam int FREE_BITS = $clog2(REGION_CHUNKS + 1);
  localparam int FRAMING = 6;

  typedef struct packed {
    logic [ARRIVAL_BITS-1:0] arrival;
    logic [OFFSET_BITS-1:0] offset;
    logic [PASSES_BITS-1:0] passes;
    logic [5:0]             last_bytes_m1;
    logic [5:0]             skew;
    logic [COUNT_BITS-1:0]  chunks;
    logic [1:0]             skip;
    logic [REGION_BITS-1:0] start;
  } context_entry_t;

  typedef struct packed {
    logic [CHUNK_BITS-1:0] data;
    logic [META_BITS-1:0]  meta;
    logic                  passes_bad;
    logic                  length_bad;
    logic                  strip_bad;
    logic [COUNT_BITS-1:0] chunks;
    logic [5:0]            last_bytes_m1;
  } skid_entry_t;

  typedef enum logic [1:0] {
    OUTSIDE,
    STORING,
    DISCARDING
  } frame_state_t;

  // input register
  logic                  input_valid;
  logic [CHUNK_BITS-1:0] input_data;
  logic [META_BITS-1:0]  input_meta;

  always_ff @(posedge clk) begin
    input_valid <= reset_n & ret_valid & ret_ready;
    input_data <= ret_data;
    input_meta <= ret_meta;
  end

  // first-chunk checks that need no state
  logic [LENGTH_BITS-1:0] input_length;
  logic [STRIP_BITS-1:0]  input_strip;
  logic [PASSES_BITS-1:0] input_passes;
  skid_entry_t            input_entry;

  assign input_length = input_meta[RET_LENGTH_LSB +: LENGTH_BITS];
  assign input_strip = input_meta[RET_STRIP_LSB +: STRIP_BITS];
  assign input_passes = input_meta[RET_PASSES_LSB +: PASSES_BITS];

  assign input_entry.data = input_data;
  assign input_entry.meta = input_meta;
  assign input_entry.passes_bad = input_passes >= PASSES_BITS'(MAX_PASSES);
  assign input_entry.length_bad = input_length > LENGTH_BITS'(MAX_STORED_BYTES);
  assign input_entry.strip_bad = LENGTH_BITS'(input_strip) >= input_length;
  assign input_entry.chunks = COUNT_BITS'(input_length[LENGTH_BITS-1:6]) + COUNT_BITS'(|input_length[5:0]);
  assign input_entry.last_bytes_m1 = input_length[5:0] - 6'd1;

  // skid buffer, shifting toward the head in entry 0
  skid_entry_t skid [SKID_DEPTH];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        advance;

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic take_input;

    assign take_input = input_valid & (skid_count == 2'(index) + 2'(advance));

    if (index < SKID_DEPTH - 1) begin : g_shift
      logic take_next;

      assign take_next = advance & (2'(index + 1) < skid_count);

      always_ff @(posedge clk) begin
        if (take_next) begin
          skid[index] <= skid[index + 1];
        end else if (take_input) begin
          skid[index] <= input_entry;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (take_input) begin
          skid[index] <= input_entry;
        end
      end
    end
  end

  assign skid_count_next = skid_count + 2'(input_valid) - 2'(advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
      ret_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      // room for the chunk in the input register and one more transfer
      ret_ready <= (3'(skid_count_next) + 3'(ret_ready)) < 3'(SKID_DEPTH);
    end
  end

  // head of the skid buffer
  skid_entry_t            head;
  logic                   head_valid;
  logic                   head_start;
  logic                   head_end;
  logic [5:0]             head_bytes_m1;
  logic [PORT_BITS-1:0]   head_port;
  logic [STRIP_BITS-1:0]  head_strip;

  assign head = skid[0];
  assign head_valid = skid_count != 2'd0;
  assign head_start = head.meta[RET_START];
  assign head_end = head.meta[RET_END];
  assign head_bytes_m1 = head.meta[RET_BYTES_LSB +: 6];
  assign head_port = head.meta[RET_PORT_LSB +: PORT_BITS];
  assign head_strip = head.meta[RET_STRIP_LSB +: STRIP_BITS];

  // per-port region and context allocation
  logic [FREE_BITS-1:0]      free [PORTS];
  logic [REGION_BITS-1:0]    region_pointer [PORTS];
  logic [CONTEXT_BITS:0]     context_count [PORTS];
  logic [CONTEXT_BITS-1:0]   context_pointer [PORTS];

  // open frame
  frame_state_t           frame_state;
  logic [PORT_BITS-1:0]   open_port;
  logic [REGION_BITS-1:0] open_address;
  logic [COUNT_BITS-1:0]  open_remaining;
  logic [CONTEXT_BITS-1:0] open_context;
  context_entry_t         open_entry;
  context_entry_t         head_entry;

  // chunk decision
  logic                   write_stall;
  logic                   write_commit;
  logic                   open_cut;
  logic                   step;
  logic                   region_room;
  logic                   context_room;
  logic [CAUSES-2:0]      head_causes;
  logic                   end_good;
  logic                   store;
  logic                   commit;
  logic [CAUSES-1:0]      drop;
  frame_state_t           frame_state_next;
  logic [PORT_BITS-1:0]   commit_port;
  logic [COUNT_BITS-1:0]  commit_chunks;

  assign write_stall = write_valid & read_valid & (write_address[BANK_BITS-1:0] == read_bank);

  // a start inside a stored frame drops that frame first and is taken a cycle later
  assign open_cut = head_start & (frame_state == STORING);
  assign step = head_valid & ~write_stall;
  assign advance = step & ~open_cut;

  assign region_room = free[head_port] >= FREE_BITS'(head.chunks);
  assign context_room = ~context_count[head_port][CONTEXT_BITS];

  assign head_causes[0] = ~loop_enable;
  assign head_causes[1] = head.passes_bad;
  assign head_causes[2] = head.length_bad;
  assign head_causes[3] = head.strip_bad;
  assign head_causes[4] = ~region_room;
  assign head_causes[5] = ~context_room;

  assign end_good = (open_remaining == COUNT_BITS'(1)) & (head_bytes_m1 == open_entry.last_bytes_m1);

  always_comb begin
    store = 1'b0;
    commit = 1'b0;
    drop = '0;
    frame_state_next = frame_state;
    if (step) begin
      if (head_start) begin
        if (frame_state == STORING) begin
          drop[FRAMING] = 1'b1;
          frame_state_next = OUTSIDE;
        end else if (|head_causes) begin
          drop[CAUSES-2:0] = head_causes & (~head_causes + 1'b1);
          frame_state_next = head_end ? OUTSIDE : DISCARDING;
        end else if (head_end != (head.chunks == COUNT_BITS'(1))) begin
          drop[FRAMING] = 1'b1;
          frame_state_next = head_end ? OUTSIDE : DISCARDING;
        end else begin
          store = 1'b1;
          commit = head_end;
          frame_state_next = head_end ? OUTSIDE : STORING;
        end
      end else begin
        case (frame_state)
          STORING: begin
            if (head_end) begin
              store = end_good;
              commit = end_good;
              drop[FRAMING] = ~end_good;
              frame_state_next = OUTSIDE;
            end else if (open_remaining == COUNT_BITS'(1)) begin
              drop[FRAMING] = 1'b1;
              frame_state_next = DISCARDING;
            end else begin
              store = 1'b1;
            end
          end
          DISCARDING: begin
            if (head_end) begin
              frame_state_next = OUTSIDE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign commit_port = head_start ? head_port : open_port;
  assign commit_chunks = head_start ? head.chunks : open_entry.chunks;

  // context entry of a new frame
  assign head_entry.arrival = head.meta[RET_ARRIVAL_LSB +: ARRIVAL_BITS];
  assign head_entry.offset = head.meta[RET_OFFSET_LSB +: OFFSET_BITS] + OFFSET_BITS'(head_strip);
  assign head_entry.passes = head.meta[RET_PASSES_LSB +: PASSES_BITS] + 1'b1;
  assign head_entry.last_bytes_m1 = head.last_bytes_m1;
  assign head_entry.skew = head_strip[5:0];
  assign head_entry.chunks = head.chunks;
  assign head_entry.skip = head_strip[7:6];
  assign head_entry.start = region_pointer[head_port];

  always_ff @(posedge clk) begin
    if (step & head_start) begin
      open_port <= head_port;
      open_address <= region_pointer[head_port] + 1'b1;
      open_remaining <= head.chunks - 1'b1;
      open_context <= context_pointer[head_port];
      open_entry <= head_entry;
    end else if (store) begin
      open_address <= open_address + 1'b1;
      open_remaining <= open_remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_state <= OUTSIDE;
    end else begin
      frame_state <= frame_state_next;
    end
  end

  // allocation counts, a commit takes and a release gives back
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic commit_here;
    logic release_here;

    assign commit_here = commit & (commit_port == PORT_BITS'(port));
    assign release_here = release_valid & (release_port == PORT_BITS'(port));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free[port] <= FREE_BITS'(REGION_CHUNKS);
        region_pointer[port] <= '0;
        context_count[port] <= '0;
        context_pointer[port] <= '0;
      end else begin
        free[port] <= free[port] - (commit_here ? FREE_BITS'(commit_chunks) : '0) + (release_here ? FREE_BITS'(release_chunks) : '0);
        if (commit_here) begin
          region_pointer[port] <= region_pointer[port] + REGION_BITS'(commit_chunks);
          context_pointer[port] <= context_pointer[port] + 1'b1;
        end
        context_count[port] <= context_count[port] + (CONTEXT_BITS + 1)'(commit_here) - (CONTEXT_BITS + 1)'(release_here);
      end
    end
  end

  // loop buffer write, held while a read takes its bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_commit <= 1'b0;
    end else if (!write_stall) begin
      write_valid <= store;
      write_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_stall) begin
      write_address <= head_start ? {head_port, region_pointer[head_port]} : {open_port, open_address};
      write_data <= head.data;
    end
  end

  // the frame becomes eligible once its last chunk is in the loop buffer
  context_entry_t context_entry;

  always_ff @(posedge clk) begin
    context_write <= reset_n & write_valid & ~write_stall & write_commit;
    context_address <= {open_port, open_context};
    context_entry <= open_entry;
  end

  assign context_data = 64'(context_entry);
  assign frame_ready = context_write;
  assign frame_port = context_address[CONTEXT_BITS +: PORT_BITS];

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_event <= '0;
      loop_in_event <= 1'b0;
    end else begin
      drop_event <= drop;
      loop_in_event <= commit;
    end
  end

endmodule
