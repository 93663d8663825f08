module rcl_arbiter
  import rcl_pkg::*;
#(
  localparam int PORT_BITS = $clog2(PORTS)
) (
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic                                prs_credit,
  output logic                                prs_block_reset,
  output logic [CREDIT_BITS-1:0]              credits,

  input  logic [PORTS-1:0]                    stg_push,
  output logic [PORTS-1:0]                    grant,
  input  logic [PORTS-1:0][CHUNK_BITS-1:0]    out_data,
  input  logic [PORTS-1:0][META_BITS-1:0]     out_meta,

  output logic                                prs_valid,
  output logic [CHUNK_BITS-1:0]               prs_data,
  output logic [META_BITS-1:0]                prs_meta,

  output logic                                loop_out_event
);

  localparam int MIRROR_BITS = $clog2(STAGE_DEPTH + 1);

  // grant flop, partition grant flop, partition output flop
  localparam int OUTPUT_DELAY = 2;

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

  // credits returned while the parser sees the block in reset are cancelled by the parser
  logic credit_in;

  always_ff @(posedge clk) begin
    prs_block_reset <= ~reset_n;
    credit_in <= prs_credit & ~prs_block_reset;
  end

  // staging occupancy mirror
  logic [PORTS-1:0]       push;
  logic [MIRROR_BITS-1:0] mirror [PORTS];
  logic [PORTS-1:0]       staged;
  logic                   credit_held;
  logic [PORTS-1:0]       grant_next;
  logic [PORTS-1:1]       grant_after;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push <= '0;
    end else begin
      push <= stg_push;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_mirror
    assign staged[port] = mirror[port] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mirror[port] <= '0;
      end else begin
        mirror[port] <= mirror[port] + MIRROR_BITS'(push[port]) - MIRROR_BITS'(grant_next[port]);
      end
    end
  end

  // grant, one port per cycle while a credit is held
  assign credit_held = (credits != '0) | credit_in;
  assign grant_next = credit_held ? round_robin(staged, {grant_after, 1'b0}) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
      grant <= '0;
      grant_after <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(|grant_next);
      grant <= grant_next;
      if (|grant_next) begin
        grant_after <= ports_after(grant_next);
      end
    end
  end

  // granted port, delayed to the partition output
  logic [OUTPUT_DELAY-1:0] granted_valid;
  logic [PORT_BITS-1:0]    granted_port [OUTPUT_DELAY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_valid <= '0;
    end else begin
      granted_valid <= {granted_valid[OUTPUT_DELAY-2:0], |grant};
    end
  end

  always_ff @(posedge clk) begin
    granted_port[0] <= encode(grant);
    for (int stage = 1; stage < OUTPUT_DELAY; stage++) begin
      granted_port[stage] <= granted_port[stage-1];
    end
  end

  // gather, every partition drives zero when not granted
  logic [CHUNK_BITS-1:0] gather_data;
  logic [META_BITS-1:0]  gather_meta;
  logic                  chunk_valid;

  always_comb begin
    gather_data = '0;
    gather_meta = '0;
    for (int port = 0; port < PORTS; port++) begin
      gather_data |= out_data[port];
      gather_meta |= out_meta[port];
    end
  end

  // the reset term keeps prs_meta at zero in the cycle in which prs_valid clears
  assign chunk_valid = reset_n & granted_valid[OUTPUT_DELAY-1];

  // parser output register
  always_ff @(posedge clk) begin
    prs_valid <= chunk_valid;
  end

  // counted from the parser register a cycle later, to keep the gather path short
  always_ff @(posedge clk) begin
    loop_out_event <= reset_n & prs_valid & prs_meta[PRS_LOOPED] & prs_meta[PRS_END];
  end

  // the partitions send port 0, the top inserts the granted port
  logic [META_BITS-1:0] parser_meta;

  always_comb begin
    parser_meta = gather_meta & {META_BITS{chunk_valid}};
    parser_meta[PRS_PORT_LSB +: PORT_BITS] = granted_port[OUTPUT_DELAY-1] & {PORT_BITS{chunk_valid}};
  end

  always_ff @(posedge clk) begin
    prs_data <= gather_data;
    prs_meta <= parser_meta;
  end

endmodule
