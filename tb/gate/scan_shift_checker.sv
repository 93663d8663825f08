module scan_shift_checker
  import scan_chains_pkg::*;
(
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 200;
  localparam int CYCLES = LONGEST_CHAIN + WINDOW;

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES + 1];

  initial begin
    scan_clk = 1'b0;
    forever #5ns scan_clk = ~scan_clk;
  end

  // shift
  // The flops start unknown, so a chain's output stays X until the first
  // bit driven at its input arrives. That cycle is the chain's length.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < CYCLES; n++) begin
        sent[c][n] = $urandom_range(1, 0);
      end
      scan_in[c] = sent[c][0];
    end
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        if (n < CYCLES) begin
          scan_in[c] = sent[c][n];
        end
      end
    end
    judge();
    $finish;
  end

  task automatic judge();
    int total = 0;
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      int mismatches = 0;
      bit inverts;
      for (int n = 1; n <= CYCLES; n++) begin
        if (!$isunknown(seen[c][n])) begin
          length = n;
          break;
        end
      end
      if (length == 0) begin
        $display("chain %0d: no known bit within %0d cycles (netlist length %0d)", c, CYCLES, CHAIN_LENGTH[c]);
        failed++;
        continue;
      end
      inverts = seen[c][length] ^ sent[c][0];
      for (int n = length; n < length + WINDOW && n <= CYCLES; n++) begin
        if ($isunknown(seen[c][n]) || (seen[c][n] ^ sent[c][n - length]) != inverts) begin
          if (mismatches < 4) begin
            $display("chain %0d: bit %0d out at cycle %0d is %b, sent %b", c, n - length, n, seen[c][n], sent[c][n - length]);
          end
          mismatches++;
        end
      end
      total += length;
      $display("chain %0d: length %0d (netlist %0d), %s, %0d bits compared, %0d mismatches",
               c, length, CHAIN_LENGTH[c], inverts ? "inverts" : "keeps polarity",
               (length + WINDOW <= CYCLES + 1) ? WINDOW : CYCLES + 1 - length, mismatches);
      if (length + WINDOW > CYCLES + 1 || mismatches != 0) begin
        $display("chain %0d: pattern not intact", c);
        failed++;
      end
      if (length != CHAIN_LENGTH[c] || inverts != CHAIN_INVERTS[c] || CHAIN_START[c] != c) begin
        $display("chain %0d: differs from the netlist (length %0d, %s, from scan_in[%0d])", c, CHAIN_LENGTH[c],
                 CHAIN_INVERTS[c] ? "inverts" : "keeps polarity", CHAIN_START[c]);
        failed++;
      end
    end
    $display("chain lengths add up to %0d, the netlist has %0d scan flops and %0d other flops",
             total, SCAN_FLOPS, NON_SCAN_FLOPS);
    if (total != SCAN_FLOPS || NON_SCAN_FLOPS != 0 || FLOPS_ON_TWO_CHAINS != 0) begin
      $display("chain lengths do not cover the scan flops");
      failed++;
    end
    if (GATES_OFF_SCAN_ENABLE != 0) begin
      $display("%0d clock gates take another test enable than scan_en", GATES_OFF_SCAN_ENABLE);
      failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d faults", failed);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    end
  endtask

endmodule
