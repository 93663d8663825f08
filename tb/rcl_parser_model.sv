module rcl_parser_model #(
  parameter int PLACES = 16
) (
  input  logic clk,
  input  logic prs_valid,
  input  logic prs_block_reset,
  output logic prs_credit
);

  bit enabled = 0;
  // percent of cycles in which one chunk leaves the buffer
  int drain_percent = 100;
  // withhold every credit
  bit hold = 0;
  // credits still to return while hold is 1
  int allowance = 0;
  // return the next credit only after the last one has brought its chunk
  bit one_at_a_time = 0;
  // count credit-to-chunk delays; set while the block is known to have chunks staged
  bit measure = 0;

  int occupied = 0;
  int outstanding = 0;
  int max_occupied = 0;
  longint cycle = 0;
  longint credits_given = 0;
  longint credits_cancelled = 0;

  bit waiting = 0;
  longint credit_cycle = 0;
  int max_delay = 0;
  int delay_samples = 0;

  initial prs_credit = 0;

  function automatic void fail(string message);
    rcl_bench_pkg::bench_error($sformatf("parser: %s", message));
  endfunction

  always @(posedge clk) begin
    bit credit;
    cycle++;
    if (!enabled) begin
      occupied = 0;
      outstanding = 0;
      waiting = 0;
      prs_credit <= 0;
    end else begin
      // a chunk uses a credit that was taken before this edge
      if (prs_valid) begin
        if (outstanding == 0)
          fail("chunk without a credit");
        else
          outstanding--;
        occupied++;
        if (occupied > PLACES)
          fail($sformatf("buffer overflow, %0d chunks in %0d places", occupied, PLACES));
        if (occupied > max_occupied)
          max_occupied = occupied;
        if (waiting) begin
          int delay;
          delay = int'(cycle - credit_cycle);
          waiting = 0;
          delay_samples++;
          if (delay > max_delay)
            max_delay = delay;
        end
      end

      // the credit driven in the cycle that ends here, ignored while the block is in reset
      if (prs_credit) begin
        if (prs_block_reset) begin
          credits_cancelled++;
        end else begin
          if (measure && outstanding == 0 && !waiting) begin
            waiting = 1;
            credit_cycle = cycle;
          end
          outstanding++;
          credits_given++;
        end
      end
      if (prs_block_reset) begin
        outstanding = 0;
        waiting = 0;
      end

      if (occupied > 0 && $urandom_range(99) < drain_percent)
        occupied--;

      credit = (!hold || allowance > 0) && PLACES - occupied - outstanding > 0
               && !(one_at_a_time && (outstanding > 0 || prs_credit));
      if (credit && hold)
        allowance--;
      prs_credit <= credit;
    end
  end

endmodule
