module rcl_parser_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         prs_valid,
  input logic [511:0] prs_data,
  input logic [63:0]  prs_meta,
  input logic         prs_credit,
  input logic         prs_block_reset
);

  localparam int PORTS = 8;
  localparam int MAX_CREDITS = 511;

  // a credit counts toward the grant in the cycle after it is returned, and its chunk needs four
  // more cycles to reach the pins
  localparam int CREDIT_TO_CHUNK = 5;

  // core_rst_n at the last three rising edges, newest in bit 0
  logic [2:0] reset_history = '0;

  int held = 0;
  int outstanding = 0;
  bit [CREDIT_TO_CHUNK-1:0] credit_delay = '0;
  bit open[PORTS];
  bit open_looped[PORTS];
  longint cycle = 0;
  int reset_cycles = 0;

  // a broken stream for the bad case: one transfer, or one credit, at or after a given cycle
  string corrupt_kind = "";
  longint corrupt_cycle = 0;
  bit corrupt_done = 0;

  initial begin
    foreach (open[p]) begin
      open[p] = 0;
      open_looped[p] = 0;
    end
    void'($value$plusargs("prs_corrupt=%s", corrupt_kind));
    void'($value$plusargs("prs_corrupt_cycle=%d", corrupt_cycle));
    if (corrupt_kind != "")
      $display("INFO parser checker: corrupting %s at or after cycle %0d", corrupt_kind, corrupt_cycle);
  end

  function automatic void fail(string message);
    rcl_bench_pkg::bench_error($sformatf("parser checker: %s", message));
  endfunction

  always @(posedge clk) begin
    logic valid;
    logic [511:0] data;
    logic [63:0] meta;
    logic credit;
    bit in_reset;
    int port;
    int bytes;
    bit start;
    bit last;
    bit error;
    bit looped;

    valid = prs_valid;
    data = prs_data;
    meta = prs_meta;
    credit = prs_credit;
    cycle++;

    // the broken view
    if (corrupt_kind != "" && !corrupt_done && cycle >= corrupt_cycle) begin
      case (corrupt_kind)
        "pad":
          if (valid && meta[13:7] < 64) begin
            data[511:504] = 8'hA5;
            corrupt_done = 1;
          end
        "reserved":
          if (valid) begin
            meta[63] = 1'b1;
            corrupt_done = 1;
          end
        "start":
          if (valid && meta[3]) begin
            meta[3] = 1'b0;
            corrupt_done = 1;
          end
        "credit":
          if (credit && !prs_block_reset) begin
            credit = 1'b0;
            corrupt_done = 1;
          end
        default: begin
          fail($sformatf("unknown corruption %s", corrupt_kind));
          corrupt_done = 1;
        end
      endcase
    end

    // the domain is in reset from the third edge after core_rst_n falls to the third after it rises
    in_reset = !reset_history[2];

    if (rcl_bench_pkg::bench_checks_on) begin
      port = int'(meta[2:0]);
      start = meta[3];
      last = meta[4];
      error = meta[5];
      looped = meta[6];
      bytes = int'(meta[13:7]);

      // reset
      if (prs_block_reset !== in_reset)
        fail($sformatf("prs_block_reset is %b while the core domain is%s in reset", prs_block_reset,
                       in_reset ? "" : " not"));
      if (in_reset && valid)
        fail("chunk while the core domain is in reset");

      // outside a transfer
      if (!valid && meta !== '0)
        fail($sformatf("prs_meta %h while prs_valid is 0", meta));

      // the first two cycles of prs_block_reset may still carry the bytes of a chunk cut off by the reset
      reset_cycles = in_reset ? reset_cycles + 1 : 0;
      if (!valid && data !== '0 && !(in_reset && reset_cycles <= 2))
        fail($sformatf("prs_data not 0 while prs_valid is 0, %0d cycles into reset", reset_cycles));

      // credits
      if (credit_delay[CREDIT_TO_CHUNK-1])
        held++;
      if (valid) begin
        if (held == 0)
          fail($sformatf("chunk without a credit returned %0d or more cycles before", CREDIT_TO_CHUNK));
        else
          held--;
        outstanding--;
      end
      credit_delay = {credit_delay[CREDIT_TO_CHUNK-2:0], credit && !in_reset};
      if (credit && !in_reset) begin
        outstanding++;
        if (outstanding > MAX_CREDITS)
          fail($sformatf("the parser has returned %0d credits, more than %0d", outstanding, MAX_CREDITS));
      end
      if (in_reset) begin
        held = 0;
        outstanding = 0;
        credit_delay = '0;
      end

      if (valid) begin
        // fields
        if (meta[63:50] != '0)
          fail($sformatf("reserved prs_meta bits %h are not 0", meta[63:50]));
        if (bytes > 64)
          fail($sformatf("port %0d: chunk of %0d bytes", port, bytes));
        if (bytes == 0 && !(last && error && !start))
          fail($sformatf("port %0d: chunk of 0 bytes that is not a closing error chunk", port));
        for (int i = 0; i < 64; i++)
          if (i >= bytes && data[8*i +: 8] != 8'h00) begin
            fail($sformatf("port %0d: byte %0d is %h past a count of %0d", port, i, data[8*i +: 8], bytes));
            break;
          end
        if (!(start && looped) && meta[49:14] != '0)
          fail($sformatf("port %0d: passes, offset or arrival %h on a chunk that is not a looped first chunk",
                         port, meta[49:14]));
        if (start && looped && (meta[15:14] == 2'd0))
          fail($sformatf("port %0d: looped frame with passes 0", port));
        if (error && !last)
          fail($sformatf("port %0d: error bit on a chunk that is not the last", port));
        if (!last && bytes != 64)
          fail($sformatf("port %0d: chunk of %0d bytes inside a frame", port, bytes));

        // frames of one port
        if (start) begin
          if (open[port])
            fail($sformatf("port %0d: a new %s frame starts inside an open %s frame", port,
                           looped ? "looped" : "line", open_looped[port] ? "looped" : "line"));
          open[port] = 1;
          open_looped[port] = looped;
        end else if (!open[port]) begin
          fail($sformatf("port %0d: chunk without start outside a frame", port));
        end else if (looped != open_looped[port]) begin
          fail($sformatf("port %0d: %s chunk inside a %s frame", port, looped ? "looped" : "line",
                         open_looped[port] ? "looped" : "line"));
        end
        if (last)
          open[port] = 0;
      end

      // the parser drops its open frames while prs_block_reset is 1
      if (prs_block_reset)
        foreach (open[p])
          open[p] = 0;
    end

    reset_history = {reset_history[1:0], rst_n};
  end

endmodule
