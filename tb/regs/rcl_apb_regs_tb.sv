`timescale 1ns / 1ps

module rcl_apb_regs_tb;
  import rcl_pkg::*;

  localparam int CAUSES = 7;
  localparam int COUNTERS = CAUSES + PORTS + 2;
  localparam int FIRST_RX_DROP = CAUSES;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_reset_n = 0;
  logic apb_reset_n = 0;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic loop_enable;
  logic [PORTS-1:0] rx_in_reset = '0;
  logic [PORTS-1:0] rx_drop = '0;
  logic [CREDIT_BITS-1:0] credits = '0;
  logic [CAUSES-1:0] drop_event = '0;
  logic loop_in_event = 0;
  logic loop_out_event = 0;

  rcl_apb_regs dut (
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .loop_enable(loop_enable),
    .rx_in_reset(rx_in_reset),
    .rx_drop(rx_drop),
    .credits(credits),
    .drop_event(drop_event),
    .loop_in_event(loop_in_event),
    .loop_out_event(loop_out_event)
  );

  rcl_apb_master u_apb (
    .pclk(apb_clk),
    .rst_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  function automatic logic [11:0] address(int index);
    if (index < FIRST_RX_DROP)
      return 12'h010 + 12'(4 * index);
    if (index < COUNTERS - 2)
      return 12'h040 + 12'(4 * (index - FIRST_RX_DROP));
    return index == COUNTERS - 2 ? 12'h060 : 12'h064;
  endfunction

  // expected counters, stepped on every core edge from the events and clears that the counter sees
  longint expected[COUNTERS];
  bit [COUNTERS-1:0] rx_drop_seen = '0;
  bit events_on = 0;
  int errors = 0;
  int clears_met = 0;
  int clears_alone = 0;
  int reads_met = 0;
  longint read_expected = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  always @(posedge core_clk) begin
    bit [COUNTERS-1:0] event_now;
    event_now = {loop_out_event, loop_in_event, rx_drop_seen[FIRST_RX_DROP +: PORTS], drop_event};
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset_n && dut.counter[i] !== 32'(expected[i]))
        fail($sformatf("counter %0d is %h, expected %h", i, dut.counter[i], 32'(expected[i])));
    end
    // the value that a read in this cycle returns, before the event of the cycle
    if (dut.access && !dut.request_write)
      for (int i = 0; i < COUNTERS; i++)
        if ({dut.request_word, 2'b00} == address(i)) begin
          read_expected = expected[i];
          if (event_now[i])
            reads_met++;
        end
    for (int i = 0; i < COUNTERS; i++) begin
      if (dut.count_clear[i]) begin
        expected[i] = 0;
        if (event_now[i])
          clears_met++;
        else
          clears_alone++;
      end else if (event_now[i] && expected[i] < 64'hFFFF_FFFF) begin
        expected[i]++;
      end
    end

    // partition pulses pass an input register before they reach their counters
    rx_drop_seen[FIRST_RX_DROP +: PORTS] <= rx_drop;

    if (events_on) begin
      drop_event <= CAUSES'($urandom);
      rx_drop <= PORTS'($urandom);
      loop_in_event <= 1'($urandom);
      loop_out_event <= 1'($urandom);
    end else begin
      drop_event <= '0;
      rx_drop <= '0;
      loop_in_event <= 0;
      loop_out_event <= 0;
    end
  end

  task automatic read_counter(int index);
    logic [31:0] value;
    bit slverr;
    read_expected = -1;
    u_apb.read(address(index), value, slverr);
    if (slverr || read_expected < 0 || value !== 32'(read_expected))
      fail($sformatf("counter %0d read %h with pslverr %0d, expected %h", index, value, slverr, 32'(read_expected)));
  endtask

  task automatic clear_counter(int index);
    logic [31:0] value;
    bit slverr;
    u_apb.write(address(index), $urandom, slverr);
    if (slverr)
      fail($sformatf("clear of counter %0d answered pslverr", index));
  endtask

  // a counter set close to its top value, where no run of the bench can bring it
  task automatic deposit(int index, logic [31:0] value);
    @(negedge core_clk);
    dut.counter[index] = value;
    expected[index] = value;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (expected[i])
      expected[i] = 0;
    #100.0;
    @(negedge core_clk);
    core_reset_n = 1;
    apb_reset_n = 1;
    u_apb.checks_on = 1;
    repeat (20)
      @(posedge apb_clk);

    // saturation: each counter from near its top, up to 0xFFFFFFFF and held there
    events_on = 1;
    for (int i = 0; i < COUNTERS; i++)
      deposit(i, 32'hFFFF_FFF0 + 32'($urandom_range(8)));
    repeat (100)
      @(posedge core_clk);
    for (int i = 0; i < COUNTERS; i++) begin
      if (expected[i] != 64'hFFFF_FFFF)
        fail($sformatf("counter %0d did not reach its top value in the run", i));
      read_counter(i);
    end

    // clears and reads that meet an event, with events in about half of the cycles
    repeat (4)
      for (int i = 0; i < COUNTERS; i++) begin
        clear_counter(i);
        read_counter(i);
        repeat ($urandom_range(3))
          @(posedge core_clk);
      end
    events_on = 0;
    repeat (10)
      @(posedge core_clk);
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);

    $display("INFO clears that met an event %0d, clears alone %0d, reads that met an event %0d", clears_met,
             clears_alone, reads_met);
    if (clears_met < 10 || clears_alone < 10 || reads_met < 10)
      fail("too few clears or reads met an event");
    if (errors == 0) begin
      $display("REGS PASS");
    end else begin
      $display("REGS FAIL %0d errors", errors);
      $error("register bench found %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("REGS FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
