module rcl_reentry
  import rcl_pkg::*;
#(
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int REGION_BITS = $clog2(REGION_CHUNKS),
  localparam int ADDRESS_BITS = PORT_BITS + REGION_BITS,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int CONTEXT_BITS = $clog2(CTX_ENTRIES),
  localparam int COUNT_BITS = $clog2(MAX_STORED_BYTES / CHUNK_BYTES + 1)
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    frame_ready,
  input  logic [PORT_BITS-1:0]    frame_port,

  output logic                    context_read,
  output logic [PORT_BITS+CONTEXT_BITS-1:0] context_address,
  // the two top bits of an entry are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             context_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                    read_valid,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_valid,
  input  logic [BANK_BITS-1:0]    write_bank,

  input  logic [PORTS-1:0]        win_free,
  output logic [PORTS-1:0]        bc_valid,
  output logic [META_BITS-1:0]    bc_meta,

  output logic                    release_valid,
  output logic [PORT_BITS-1:0]    release_port,
  output logic [COUNT_BITS-1:0]   release_chunks
);

  localparam int WINDOW_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int FIELD_BITS = BC_ARRIVAL_LSB + ARRIVAL_BITS;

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

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request, input logic [PORTS-1:0] after_last);
    logic [PORTS-1:0] masked;
    masked = request & after_last;
    if (|masked) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [PORTS-1:1] ports_after(input logic [PORTS-1:0] onehot);
    logic [PORTS-1:1] above;
    above[1] = onehot[0];
    for (int port = 2; port < PORTS; port++) begin
      above[port] = above[port-1] | onehot[port-1];
    end
    return above;
  endfunction

  function automatic logic [PORT_BITS-1:0] encode(input logic [PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      index |= onehot[port] ? PORT_BITS'(port) : '0;
    end
    return index;
  endfunction

  // per-port frame queue and head context
  logic [CONTEXT_BITS:0]   pending [PORTS];
  logic [CONTEXT_BITS-1:0] context_pointer [PORTS];
  logic [PORTS-1:0]        fetching;
  logic [PORTS-1:0]        active;
  logic [WINDOW_BITS-1:0]  window [PORTS];
  logic [REGION_BITS-1:0]  address [PORTS];
  logic [COUNT_BITS-1:0]   remaining [PORTS];
  logic [COUNT_BITS-1:0]   chunks [PORTS];
  logic [PORTS-1:0]        first;
  logic [5:0]              skew [PORTS];
  logic [5:0]              last_bytes_m1 [PORTS];
  logic [PASSES_BITS-1:0]  passes [PORTS];
  logic [OFFSET_BITS-1:0]  offset [PORTS];
  logic [ARRIVAL_BITS-1:0] arrival [PORTS];

  // context fetch, one port per cycle
  logic [PORTS-1:0]     fetch_request;
  logic [PORTS-1:0]     fetch_grant;
  logic [PORTS-1:1]     fetch_after;
  logic [PORT_BITS-1:0] fetch_index;
  logic                 fetch_loaded;
  logic [PORT_BITS-1:0] fetch_loaded_port;
  context_entry_t       entry;

  for (genvar port = 0; port < PORTS; port++) begin : g_fetch_request
    assign fetch_request[port] = ~fetching[port] & ~active[port] & (pending[port] != '0);
  end

  assign fetch_grant = round_robin(fetch_request, {fetch_after, 1'b0});
  assign fetch_index = encode(fetch_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_after <= '0;
      context_read <= 1'b0;
      fetch_loaded <= 1'b0;
    end else begin
      if (|fetch_request) begin
        fetch_after <= ports_after(fetch_grant);
      end
      context_read <= |fetch_request;
      fetch_loaded <= context_read;
    end
  end

  always_ff @(posedge clk) begin
    context_address <= {fetch_index, context_pointer[fetch_index]};
    fetch_loaded_port <= context_address[CONTEXT_BITS +: PORT_BITS];
  end

  assign entry = context_data[$bits(context_entry_t)-1:0];

  // chunk reads, one port per cycle among those with window room
  logic                 write_deferred;
  logic [PORTS-1:0]     read_request;
  logic [PORTS-1:0]     read_grant;
  logic [PORTS-1:1]     read_after;
  logic [PORT_BITS-1:0] read_index;
  logic                 read_first;
  logic                 read_last;

  // a write that loses its bank now owns it in the next cycle
  assign write_deferred = write_valid & read_valid & (write_bank == read_address[BANK_BITS-1:0]);

  for (genvar port = 0; port < PORTS; port++) begin : g_read_request
    assign read_request[port] = active[port]
                              & (window[port] != WINDOW_BITS'(STAGE_DEPTH))
                              & ~(write_deferred & (address[port][BANK_BITS-1:0] == write_bank));
  end

  assign read_grant = round_robin(read_request, {read_after, 1'b0});
  assign read_index = encode(read_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_after <= '0;
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (|read_request) begin
        read_after <= ports_after(read_grant);
      end
      read_valid <= |read_request;
      release_valid <= |read_request & (remaining[read_index] == COUNT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_index, address[read_index]};
    read_first <= first[read_index];
    read_last <= remaining[read_index] == COUNT_BITS'(1);
    release_chunks <= chunks[read_index];
  end

  assign release_port = read_address[REGION_BITS +: PORT_BITS];

  // per-port state
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic loaded_here;

    assign loaded_here = fetch_loaded & (fetch_loaded_port == PORT_BITS'(port));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending[port] <= '0;
        context_pointer[port] <= '0;
        fetching[port] <= 1'b0;
        active[port] <= 1'b0;
        window[port] <= '0;
      end else begin
        pending[port] <= pending[port]
                       + (CONTEXT_BITS + 1)'(frame_ready & (frame_port == PORT_BITS'(port)))
                       - (CONTEXT_BITS + 1)'(fetch_grant[port]);
        if (fetch_grant[port]) begin
          context_pointer[port] <= context_pointer[port] + 1'b1;
        end
        fetching[port] <= (fetching[port] | fetch_grant[port]) & ~loaded_here;
        if (loaded_here) begin
          active[port] <= 1'b1;
        end else if (read_grant[port] & (remaining[port] == COUNT_BITS'(1))) begin
          active[port] <= 1'b0;
        end
        // win_free goes from the partition's output flop straight into this
        // counter, which saves a cycle of the window loop
        window[port] <= window[port] + WINDOW_BITS'(read_grant[port]) - WINDOW_BITS'(win_free[port]);
      end
    end

    // reads start at the first chunk that holds frame bytes
    always_ff @(posedge clk) begin
      if (loaded_here) begin
        address[port] <= entry.start + REGION_BITS'(entry.skip);
        remaining[port] <= entry.chunks - COUNT_BITS'(entry.skip);
        chunks[port] <= entry.chunks;
        first[port] <= 1'b1;
        skew[port] <= entry.skew;
        last_bytes_m1[port] <= entry.last_bytes_m1;
        passes[port] <= entry.passes;
        offset[port] <= entry.offset;
        arrival[port] <= entry.arrival;
      end else if (read_grant[port]) begin
        address[port] <= address[port] + 1'b1;
        remaining[port] <= remaining[port] - 1'b1;
        first[port] <= 1'b0;
      end
    end
  end

  // broadcast metadata, aligned with the loop buffer capture
  logic                 issued_valid;
  logic [PORT_BITS-1:0] issued_port;
  logic                 issued_first;
  logic                 issued_last;
  logic [FIELD_BITS-1:0] meta;
  logic [FIELD_BITS-1:0] bc_fields;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_port <= read_address[REGION_BITS +: PORT_BITS];
    issued_first <= read_first;
    issued_last <= read_last;
  end

  always_comb begin
    meta = '0;
    meta[BC_FIRST] = issued_first;
    meta[BC_LAST] = issued_last;
    if (issued_last) begin
      meta[BC_BYTES_LSB +: 6] = last_bytes_m1[issued_port];
    end
    if (issued_first) begin
      meta[BC_SKEW_LSB +: 6] = skew[issued_port];
      meta[BC_PASSES_LSB +: PASSES_BITS] = passes[issued_port];
      meta[BC_OFFSET_LSB +: OFFSET_BITS] = offset[issued_port];
      meta[BC_ARRIVAL_LSB +: ARRIVAL_BITS] = arrival[issued_port];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= issued_valid ? PORTS'(1) << issued_port : '0;
    end
  end

  // reserved bits of the broadcast metadata are zero
  always_ff @(posedge clk) begin
    bc_fields <= meta;
  end

  assign bc_meta = META_BITS'(bc_fields);

endmodule
