`timescale 1ns / 1ps

module rcl_tb;
  import rcl_bench_pkg::*;
  import rcl_ref_model_pkg::*;
  import rcl_scoreboard_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic [PORTS-1:0] rx_clk = '0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic apb_rst_n = 0;

  // MAC receive
  logic [PORTS-1:0] mac_valid;
  logic [PORTS-1:0] mac_start;
  logic [PORTS-1:0] mac_end;
  logic [3:0] mac_empty[PORTS];
  logic [PORTS-1:0] mac_error;
  logic [127:0] mac_data[PORTS];

  // return stream
  logic ret_valid;
  logic ret_ready;
  logic [511:0] ret_data;
  logic [63:0] ret_meta;

  // parser
  logic prs_valid;
  logic [511:0] prs_data;
  logic [63:0] prs_meta;
  logic prs_credit;
  logic prs_block_reset;

  // traffic manager bus
  logic tm_in_valid;
  logic [511:0] tm_in_data;
  logic tm_out_valid;
  logic [511:0] tm_out_data;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan, held off
  logic scan_en = 0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  rcl_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .mac0_valid(mac_valid[0]),
    .mac0_start(mac_start[0]),
    .mac0_end(mac_end[0]),
    .mac0_empty(mac_empty[0]),
    .mac0_error(mac_error[0]),
    .mac0_data(mac_data[0]),
    .mac1_valid(mac_valid[1]),
    .mac1_start(mac_start[1]),
    .mac1_end(mac_end[1]),
    .mac1_empty(mac_empty[1]),
    .mac1_error(mac_error[1]),
    .mac1_data(mac_data[1]),
    .mac2_valid(mac_valid[2]),
    .mac2_start(mac_start[2]),
    .mac2_end(mac_end[2]),
    .mac2_empty(mac_empty[2]),
    .mac2_error(mac_error[2]),
    .mac2_data(mac_data[2]),
    .mac3_valid(mac_valid[3]),
    .mac3_start(mac_start[3]),
    .mac3_end(mac_end[3]),
    .mac3_empty(mac_empty[3]),
    .mac3_error(mac_error[3]),
    .mac3_data(mac_data[3]),
    .mac4_valid(mac_valid[4]),
    .mac4_start(mac_start[4]),
    .mac4_end(mac_end[4]),
    .mac4_empty(mac_empty[4]),
    .mac4_error(mac_error[4]),
    .mac4_data(mac_data[4]),
    .mac5_valid(mac_valid[5]),
    .mac5_start(mac_start[5]),
    .mac5_end(mac_end[5]),
    .mac5_empty(mac_empty[5]),
    .mac5_error(mac_error[5]),
    .mac5_data(mac_data[5]),
    .mac6_valid(mac_valid[6]),
    .mac6_start(mac_start[6]),
    .mac6_end(mac_end[6]),
    .mac6_empty(mac_empty[6]),
    .mac6_error(mac_error[6]),
    .mac6_data(mac_data[6]),
    .mac7_valid(mac_valid[7]),
    .mac7_start(mac_start[7]),
    .mac7_end(mac_end[7]),
    .mac7_empty(mac_empty[7]),
    .mac7_error(mac_error[7]),
    .mac7_data(mac_data[7]),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_meta(ret_meta),
    .prs_valid(prs_valid),
    .prs_data(prs_data),
    .prs_meta(prs_meta),
    .prs_credit(prs_credit),
    .prs_block_reset(prs_block_reset),
    .tm_in_valid(tm_in_valid),
    .tm_in_data(tm_in_data),
    .tm_out_valid(tm_out_valid),
    .tm_out_data(tm_out_data),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // drivers and the parser

  rcl_mac_driver u_mac0 (
    .rx_clk(rx_clk[0]),
    .rst_n(rx_rst_n[0] & core_rst_n),
    .valid(mac_valid[0]),
    .start(mac_start[0]),
    .last(mac_end[0]),
    .empty(mac_empty[0]),
    .error(mac_error[0]),
    .data(mac_data[0])
  );

  rcl_mac_driver u_mac1 (
    .rx_clk(rx_clk[1]),
    .rst_n(rx_rst_n[1] & core_rst_n),
    .valid(mac_valid[1]),
    .start(mac_start[1]),
    .last(mac_end[1]),
    .empty(mac_empty[1]),
    .error(mac_error[1]),
    .data(mac_data[1])
  );

  rcl_mac_driver u_mac2 (
    .rx_clk(rx_clk[2]),
    .rst_n(rx_rst_n[2] & core_rst_n),
    .valid(mac_valid[2]),
    .start(mac_start[2]),
    .last(mac_end[2]),
    .empty(mac_empty[2]),
    .error(mac_error[2]),
    .data(mac_data[2])
  );

  rcl_mac_driver u_mac3 (
    .rx_clk(rx_clk[3]),
    .rst_n(rx_rst_n[3] & core_rst_n),
    .valid(mac_valid[3]),
    .start(mac_start[3]),
    .last(mac_end[3]),
    .empty(mac_empty[3]),
    .error(mac_error[3]),
    .data(mac_data[3])
  );

  rcl_mac_driver u_mac4 (
    .rx_clk(rx_clk[4]),
    .rst_n(rx_rst_n[4] & core_rst_n),
    .valid(mac_valid[4]),
    .start(mac_start[4]),
    .last(mac_end[4]),
    .empty(mac_empty[4]),
    .error(mac_error[4]),
    .data(mac_data[4])
  );

  rcl_mac_driver u_mac5 (
    .rx_clk(rx_clk[5]),
    .rst_n(rx_rst_n[5] & core_rst_n),
    .valid(mac_valid[5]),
    .start(mac_start[5]),
    .last(mac_end[5]),
    .empty(mac_empty[5]),
    .error(mac_error[5]),
    .data(mac_data[5])
  );

  rcl_mac_driver u_mac6 (
    .rx_clk(rx_clk[6]),
    .rst_n(rx_rst_n[6] & core_rst_n),
    .valid(mac_valid[6]),
    .start(mac_start[6]),
    .last(mac_end[6]),
    .empty(mac_empty[6]),
    .error(mac_error[6]),
    .data(mac_data[6])
  );

  rcl_mac_driver u_mac7 (
    .rx_clk(rx_clk[7]),
    .rst_n(rx_rst_n[7] & core_rst_n),
    .valid(mac_valid[7]),
    .start(mac_start[7]),
    .last(mac_end[7]),
    .empty(mac_empty[7]),
    .error(mac_error[7]),
    .data(mac_data[7])
  );
  rcl_ret_driver u_ret (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ready(ret_ready),
    .valid(ret_valid),
    .data(ret_data),
    .meta(ret_meta)
  );

  rcl_parser_model #(.PLACES(16)) u_parser (
    .clk(core_clk),
    .prs_valid(prs_valid),
    .prs_block_reset(prs_block_reset),
    .prs_credit(prs_credit)
  );

  rcl_parser_checker u_prs_check (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .prs_valid(prs_valid),
    .prs_data(prs_data),
    .prs_meta(prs_meta),
    .prs_credit(prs_credit),
    .prs_block_reset(prs_block_reset)
  );

  rcl_tm_checker u_tm (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(tm_in_valid),
    .in_data(tm_in_data),
    .out_valid(tm_out_valid),
    .out_data(tm_out_data)
  );

  rcl_apb_master u_apb (
    .pclk(apb_clk),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  rcl_ref_model model = new();
  rcl_scoreboard board = new(model);

  // clock generation

  real core_period_ns = 1.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // receive clocks in two groups 80 ppm apart, since eight phases cost a third more run time,
  // with rising edges on odd picoseconds so that no reset change (on even ones) meets an edge
  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    initial begin
      real period_ps;
      real phase_ps;
      longint rise;
      longint fall;
      longint now_ps;
      period_ps = 2560.0 * (1.0 + (p % 2 == 0 ? 40.0e-6 : -40.0e-6));
      phase_ps = p % 2 == 0 ? 101.0 : 1377.0;
      now_ps = 0;
      for (longint n = 0; ; n++) begin
        rise = longint'(phase_ps + n * period_ps);
        if (rise % 2 == 0)
          rise++;
        fall = rise + 1280;
        #(real'(rise - now_ps) / 1000.0);
        rx_clk[p] = 1;
        #(real'(fall - rise) / 1000.0);
        rx_clk[p] = 0;
        now_ps = fall;
      end
    end
  end

  initial begin
    #1.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // core-side monitor

  bit block_reset_seen = 1;
  int cycles_since_reset = 0;
  bit ret_refused = 0;

  bit window_on = 0;
  longint window_cycles = 0;
  longint window_chunks = 0;
  longint window_looped = 0;
  longint window_ret_offered = 0;
  longint window_ret_taken = 0;

  bit trace = 0;
  bit rotation_check = 0;
  int recent_ports[$];
  bit [2:0] core_samples = '0;

  always @(posedge core_clk) begin
    if (bench_checks_on) begin
      if (prs_block_reset && !block_reset_seen)
        board.block_reset();
      block_reset_seen = prs_block_reset;
      cycles_since_reset = prs_block_reset ? 0 : cycles_since_reset + 1;

      // prs_block_reset over the reset window, with one cycle of slack at each end for its
      // output register
      if (!core_samples[1] && !core_samples[2] && !prs_block_reset)
        bench_error("prs_block_reset is 0 while the core domain is in reset");
      if (core_samples[0] && core_samples[1] && core_samples[2] && prs_block_reset)
        bench_error("prs_block_reset is 1 outside the core reset");

      if (!prs_valid && prs_meta !== '0)
        bench_error($sformatf("prs_meta %h while prs_valid is 0", prs_meta));
      if (trace && (prs_block_reset || !core_rst_n))
        $display("%t core: rst_n %b block_reset %b prs_valid %b meta %h tm_out_valid %b", $realtime, core_rst_n,
                 prs_block_reset, prs_valid, prs_meta, tm_out_valid);
      if (prs_valid && trace)
        $display("%t prs port %0d meta %h data %h", $realtime, prs_meta[2:0], prs_meta, prs_data[127:0]);
      if (prs_valid)
        board.chunk(prs_data, prs_meta);

      // with every port backlogged the slots go round-robin, so no port comes twice in eight chunks
      if (prs_valid && rotation_check) begin
        foreach (recent_ports[i])
          if (recent_ports[i] == int'(prs_meta[2:0]))
            bench_error($sformatf("port %0d sent twice within %0d chunks while every port was backlogged",
                                  prs_meta[2:0], PORTS));
        recent_ports.push_back(int'(prs_meta[2:0]));
        if (recent_ports.size() > PORTS - 1)
          void'(recent_ports.pop_front());
      end
      if (!rotation_check)
        recent_ports.delete();

      if (ret_valid && ret_ready) begin
        if (prs_block_reset)
          bench_error("ret_ready while the core domain is in reset");
        model.ret_chunk(ret_data, ret_meta);
      end
      if (ret_valid && !ret_ready && !prs_block_reset && cycles_since_reset > 4) begin
        if (ret_refused)
          bench_error("return stream refused a chunk in two cycles in a row");
        ret_refused = 1;
      end else begin
        ret_refused = 0;
      end

      if (window_on) begin
        window_cycles++;
        if (prs_valid)
          window_chunks++;
        if (prs_valid && prs_meta[6])
          window_looped++;
        if (ret_valid)
          window_ret_offered++;
        if (ret_valid && ret_ready)
          window_ret_taken++;
      end
    end
    core_samples = {core_samples[1:0], core_rst_n};
  end

  // MAC-side monitors

  function automatic word_state_e reset_state(bit previous, bit before_previous);
    if (previous && before_previous)
      return WORD_ACCEPT;
    if (!previous && !before_previous)
      return WORD_REJECT;
    return WORD_UNSURE;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_mac_monitor
    bit [1:0] rx_history = '0;
    bit [1:0] core_history = '0;

    always @(posedge rx_clk[p]) begin
      word_state_e rx_state;
      word_state_e core_state;
      word_state_e state;
      bit core_window;
      rx_state = reset_state(rx_history[0], rx_history[1]);
      core_state = reset_state(core_history[0], core_history[1]);
      // frames that start after the core reset input falls are lost with the FIFO
      core_window = !core_rst_n;
      if (rx_state == WORD_REJECT || core_state == WORD_REJECT)
        state = WORD_REJECT;
      else if (rx_state == WORD_ACCEPT && core_state == WORD_ACCEPT)
        state = WORD_ACCEPT;
      else if (rx_state == WORD_UNSURE && rx_history[0] && core_state == WORD_ACCEPT)
        state = WORD_RELEASE;
      else
        state = WORD_UNSURE;
      if (bench_checks_on && trace && mac_valid[p])
        $display("%t mac%0d start %b end %b empty %0d state %s data %h", $realtime, p, mac_start[p], mac_end[p],
                 mac_empty[p], state.name(), mac_data[p]);
      if (bench_checks_on)
        model.mac_word(p, mac_valid[p], mac_start[p], mac_end[p], int'(mac_empty[p]), mac_error[p],
                       mac_data[p], state, core_window);
      rx_history = {rx_history[0], rx_rst_n[p]};
      core_history = {core_history[0], core_rst_n};
    end
  end

  // per-port driver access

  task automatic mac_push(int port, byte unsigned bytes[$], bit bad, bit with_end = 1, bit with_start = 1);
    case (port)
      0: u_mac0.push(bytes, bad, with_end, with_start);
      1: u_mac1.push(bytes, bad, with_end, with_start);
      2: u_mac2.push(bytes, bad, with_end, with_start);
      3: u_mac3.push(bytes, bad, with_end, with_start);
      4: u_mac4.push(bytes, bad, with_end, with_start);
      5: u_mac5.push(bytes, bad, with_end, with_start);
      6: u_mac6.push(bytes, bad, with_end, with_start);
      7: u_mac7.push(bytes, bad, with_end, with_start);
      default: ;
    endcase
  endtask

  function automatic int mac_queued(int port);
    case (port)
      0: return u_mac0.queued();
      1: return u_mac1.queued();
      2: return u_mac2.queued();
      3: return u_mac3.queued();
      4: return u_mac4.queued();
      5: return u_mac5.queued();
      6: return u_mac6.queued();
      7: return u_mac7.queued();
      default: return 0;
    endcase
  endfunction

  function automatic void mac_flush(int port);
    case (port)
      0: u_mac0.flush();
      1: u_mac1.flush();
      2: u_mac2.flush();
      3: u_mac3.flush();
      4: u_mac4.flush();
      5: u_mac5.flush();
      6: u_mac6.flush();
      7: u_mac7.flush();
      default: ;
    endcase
  endfunction

  function automatic bit mac_idle(int port);
    case (port)
      0: return u_mac0.idle();
      1: return u_mac1.idle();
      2: return u_mac2.idle();
      3: return u_mac3.idle();
      4: return u_mac4.idle();
      5: return u_mac5.idle();
      6: return u_mac6.idle();
      7: return u_mac7.idle();
      default: return 1;
    endcase
  endfunction

  task automatic mac_wait_idle();
    for (int p = 0; p < PORTS; p++)
      while (!mac_idle(p))
        @(negedge core_clk);
  endtask

  function automatic void mac_follow_reset(int port, bit on, bit early = 0);
    case (port)
      0: begin
        u_mac0.follow_reset = on;
        u_mac0.early_start = early;
      end
      1: begin
        u_mac1.follow_reset = on;
        u_mac1.early_start = early;
      end
      2: begin
        u_mac2.follow_reset = on;
        u_mac2.early_start = early;
      end
      3: begin
        u_mac3.follow_reset = on;
        u_mac3.early_start = early;
      end
      4: begin
        u_mac4.follow_reset = on;
        u_mac4.early_start = early;
      end
      5: begin
        u_mac5.follow_reset = on;
        u_mac5.early_start = early;
      end
      6: begin
        u_mac6.follow_reset = on;
        u_mac6.early_start = early;
      end
      7: begin
        u_mac7.follow_reset = on;
        u_mac7.early_start = early;
      end
      default: ;
    endcase
  endfunction

  function automatic void mac_rate(int port, bit limited, int gap);
    case (port)
      0: begin
        u_mac0.rate_limited = limited;
        u_mac0.gap_bytes = gap;
      end
      1: begin
        u_mac1.rate_limited = limited;
        u_mac1.gap_bytes = gap;
      end
      2: begin
        u_mac2.rate_limited = limited;
        u_mac2.gap_bytes = gap;
      end
      3: begin
        u_mac3.rate_limited = limited;
        u_mac3.gap_bytes = gap;
      end
      4: begin
        u_mac4.rate_limited = limited;
        u_mac4.gap_bytes = gap;
      end
      5: begin
        u_mac5.rate_limited = limited;
        u_mac5.gap_bytes = gap;
      end
      6: begin
        u_mac6.rate_limited = limited;
        u_mac6.gap_bytes = gap;
      end
      7: begin
        u_mac7.rate_limited = limited;
        u_mac7.gap_bytes = gap;
      end
      default: ;
    endcase
  endfunction
  // traffic sources

  bit line_on[PORTS];
  int line_min[PORTS];
  int line_max[PORTS];
  int line_error_percent = 0;
  int line_seq[PORTS];

  function automatic void line_bytes(int port, int length, ref byte unsigned bytes[$]);
    int seq = line_seq[port];
    line_seq[port] = (seq + 1) % 65536;
    bytes.delete();
    bytes.push_back(8'(seq));
    bytes.push_back(8'(seq >> 8));
    bytes.push_back(8'(8'hA0 | port));
    for (int i = 3; i < length; i++)
      bytes.push_back(8'($urandom));
  endfunction

  task automatic line_frame(int port, int length, bit bad = 0, bit with_end = 1, bit with_start = 1);
    byte unsigned bytes[$];
    line_bytes(port, length, bytes);
    mac_push(port, bytes, bad, with_end, with_start);
  endtask

  task automatic line_source(int port);
    forever begin
      @(negedge core_clk);
      if (line_on[port] && mac_queued(port) < 2)
        line_frame(port, $urandom_range(line_max[port], line_min[port]),
                   $urandom_range(99) < line_error_percent);
    end
  endtask

  bit loop_on = 0;
  bit loop_port_on[PORTS];
  int loop_min = 256;
  int loop_max = 1024;
  int strip_max = 80;
  int next_arrival = 1;

  function automatic rcl_loop_frame loop_frame(int port, int length, int strip, int passes = -1);
    rcl_loop_frame frame;
    if (passes < 0)
      passes = $urandom_range(2);
    frame = new(port, passes, strip, $urandom_range(700), length, next_arrival);
    next_arrival = (next_arrival + 1) % (1 << 24);
    return frame;
  endfunction

  task automatic loop_push(rcl_loop_frame frame, int chunks = -1);
    if (chunks < 0)
      chunks = frame.sent_chunks();
    for (int i = 0; i < chunks; i++)
      u_ret.push(frame.chunk(i), frame.meta(i));
  endtask

  // a frame is offered only when the model is sure that it finds room, and only once the
  // previous frame has been taken and counted by the model
  task automatic loop_source();
    int port = 0;
    forever begin
      @(negedge core_clk);
      if (loop_on && u_ret.idle()) begin
        int length = $urandom_range(loop_max, loop_min);
        int strip = $urandom_range(strip_max < length - 1 ? strip_max : length - 1);
        for (int k = 0; k < PORTS; k++) begin
          port = (port + 1) % PORTS;
          if (loop_port_on[port] && model.can_offer(port, (length + 63) / 64)) begin
            loop_push(loop_frame(port, length, strip));
            break;
          end
        end
      end
    end
  endtask

  task automatic line_traffic(int length_min, int length_max, int ports = 8'hFF);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        line_min[p] = length_min;
        line_max[p] = length_max;
        line_on[p] = 1;
      end
  endtask

  task automatic loop_traffic(int length_min, int length_max, int strips, int ports = 8'hFF);
    loop_min = length_min;
    loop_max = length_max;
    strip_max = strips;
    for (int p = 0; p < PORTS; p++)
      loop_port_on[p] = ports[p];
    loop_on = 1;
  endtask

  task automatic traffic_off();
    loop_on = 0;
    for (int p = 0; p < PORTS; p++)
      line_on[p] = 0;
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // every reset change lands a quarter core cycle after a core edge, on an even picosecond
  task automatic reset_slot();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  // drivers empty and the parser pins quiet
  task automatic drain(int quiet_cycles = 64, int limit_cycles = 10000);
    int quiet = 0;
    int waited = 0;
    traffic_off();
    for (int p = 0; p < PORTS; p++)
      mac_flush(p);
    u_parser.hold = 0;
    u_parser.one_at_a_time = 0;
    u_parser.drain_percent = 100;
    while (quiet < quiet_cycles) begin
      bit busy = !u_ret.idle();
      @(posedge core_clk);
      for (int p = 0; p < PORTS; p++)
        if (!mac_idle(p))
          busy = 1;
      quiet = (busy || prs_valid) ? 0 : quiet + 1;
      waited++;
      if (waited > limit_cycles) begin
        bench_error($sformatf("no drain within %0d cycles", limit_cycles));
        break;
      end
    end
  endtask

  // APB access with the model's view of each register

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, output bit slverr);
    u_apb.read(address, value, slverr);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, output bit slverr);
    u_apb.write(address, value, slverr);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (value !== expected || slverr)
      bench_error($sformatf("apb read %h%s: %h with pslverr %0d, expected %h", address,
                            what == "" ? "" : {" (", what, ")"}, value, slverr, expected));
  endtask

  task automatic write_ctrl(bit enable);
    bit slverr;
    apb_write(ADDR_CTRL, {31'b0, enable}, slverr);
    if (slverr)
      bench_error("apb write of CTRL answered pslverr");
    model.loop_enable = enable;
  endtask

  task automatic clear_counter(int index);
    bit slverr;
    model.clear_begin(index);
    apb_write(counter_address(index), $urandom, slverr);
    model.clear_end(index);
    if (slverr)
      bench_error($sformatf("apb clear of %s answered pslverr", counter_name(index)));
  endtask

  task automatic check_counter(int index);
    logic [31:0] value;
    bit slverr;
    longint low = model.count_lo[index];
    apb_read(counter_address(index), value, slverr);
    if (slverr || value < low || value > model.count_hi[index])
      bench_error($sformatf("%s reads %0d (pslverr %0d), expected %0d to %0d", counter_name(index), value,
                            slverr, low, model.count_hi[index]));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    bit slverr;
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, {31'b0, model.loop_enable}, "CTRL");
    expect_read(ADDR_STATUS, 32'h0, "STATUS");
    apb_read(ADDR_CREDITS, value, slverr);
    if (value != u_parser.outstanding || slverr)
      bench_error($sformatf("CREDITS reads %0d, the parser has returned %0d unused credits", value, u_parser.outstanding));
  endtask

  // run control

  string test_name = "workload";
  real watchdog_ns = 60000.0;

  task automatic reset_start();
    core_rst_n = 0;
    rx_rst_n = '0;
    apb_rst_n = 0;
    #100.0;
    // every domain has been in reset for more than two of its clock edges
    bench_checks_on = 1;
    u_parser.enabled = 1;
    u_tm.checks_on = 1;
    u_apb.checks_on = 1;
    board.block_reset();
    reset_slot();
    rx_rst_n = '1;
    core_rst_n = 1;
    #20.0;
    reset_slot();
    apb_rst_n = 1;
    wait_cycles(40);
  endtask

  task automatic finish_run();
    drain();
    board.final_check();
    check_registers();
    $display("INFO frames: line %0d, looped %0d, cut %0d, lost %0d; chunks %0d (looped %0d); tm transfers %0d",
             board.line_frames_done, board.looped_frames_done, board.cut_frames, board.lost_frames,
             board.chunks, board.looped_chunks, u_tm.transfers);
    $display("INFO parser credits taken %0d, cancelled in reset %0d; tm cycles checked %0d",
             u_parser.credits_given, u_parser.credits_cancelled, u_tm.checked);
    $display("INFO looped frames stored %0d; dropped disabled %0d passes %0d length %0d strip %0d region %0d context %0d framing %0d",
             model.looped_stored, model.looped_dropped[0], model.looped_dropped[1], model.looped_dropped[2],
             model.looped_dropped[3], model.looped_dropped[4], model.looped_dropped[5], model.looped_dropped[6]);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_errors);
      $error("bench found %0d errors", bench_errors);
    end
    $finish;
  endtask

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

  task automatic measure_window(real ns);
    window_cycles = 0;
    window_chunks = 0;
    window_looped = 0;
    window_ret_offered = 0;
    window_ret_taken = 0;
    window_on = 1;
    #(ns);
    window_on = 0;
  endtask

  // directed return-stream frames

  task automatic offer(rcl_loop_frame frame, bit need_room = 1, int chunks = -1);
    do
      @(negedge core_clk);
    while (!u_ret.idle() || need_room && !model.can_offer(frame.port, frame.chunks));
    loop_push(frame, chunks);
  endtask

  task automatic offer_new(int port, int length, int strip, int passes = -1);
    offer(loop_frame(port, length, strip, passes), strip < length && passes < 3 && length <= MAX_STORED_BYTES);
  endtask

  task automatic ret_quiet();
    do
      @(negedge core_clk);
    while (!u_ret.idle());
    wait_cycles(8);
  endtask

  // staging fills while credits are withheld, then credits come back one at a time
  task automatic credit_phase(int credits, bit rotation = 0);
    int first;
    int waited = 0;
    u_parser.hold = 1;
    wait_cycles(40);
    first = u_parser.delay_samples;
    u_parser.one_at_a_time = 1;
    u_parser.measure = 1;
    u_parser.hold = 0;
    rotation_check = rotation;
    while (u_parser.delay_samples < first + credits && waited < 20 * credits) begin
      wait_cycles(1);
      waited++;
    end
    if (u_parser.delay_samples < first + credits)
      bench_error($sformatf("credit phase: %0d of %0d credits brought a chunk", u_parser.delay_samples - first, credits));
    rotation_check = 0;
    u_parser.measure = 0;
    u_parser.one_at_a_time = 0;
  endtask

  function automatic void report_window(string label);
    $display("INFO %s window: %0d cycles, parser slots used %0.1f%%, looped %0.1f%%, return stream offered %0.1f%% and took %0.1f%% of offers",
             label, window_cycles, percent(window_chunks, window_cycles), percent(window_looped, window_cycles),
             percent(window_ret_offered, window_cycles), percent(window_ret_taken, window_ret_offered));
  endfunction

  // the return stream takes at least one chunk in every two cycles
  task automatic check_looped_rate(string label, real minimum_percent);
    real looped = percent(window_looped, window_cycles);
    report_window(label);
    if (looped < minimum_percent)
      bench_error($sformatf("%s: looped chunks in %0.1f%% of cycles, expected at least %0.1f%%", label, looped, minimum_percent));
    if (window_ret_offered > 0 && percent(window_ret_taken, window_ret_offered) < 50.0)
      bench_error($sformatf("%s: return stream took %0.1f%% of offered chunks", label, percent(window_ret_taken, window_ret_offered)));
  endtask

  // runs

  task automatic test_workload();
    real slot_percent;
    u_tm.active = 1;
    line_error_percent = 2;
    line_traffic(256, 256);
    loop_traffic(256, 1024, 80);
    wait_ns(1000.0);
    measure_window(3000.0);
    slot_percent = percent(window_chunks, window_cycles);
    report_window("workload");
    credit_phase(32, 1);
    $display("FIGURE parser_slot_pct %0.1f", slot_percent);
    $display("FIGURE credit_to_chunk_cycles %0d", u_parser.max_delay);
    if (u_tm.transfers == 0)
      bench_error("no traffic manager transfer was checked");
  endtask

  task automatic test_worst257();
    line_traffic(257, 257);
    loop_traffic(1792, 1792, 63);
    wait_ns(800.0);
    measure_window(2500.0);
    report_window("257-byte");
  endtask

  task automatic test_jumbo();
    line_traffic(9216, 9216, 8'h03);
    loop_traffic(1024, 1792, 40, 8'hFC);
    wait_ns(800.0);
    measure_window(2500.0);
    check_looped_rate("jumbo", 40.0);
  endtask

  task automatic test_looped();
    real alone_bound;
    loop_traffic(1024, 1792, 40);
    wait_ns(600.0);
    measure_window(1500.0);
    check_looped_rate("looped, all ports", 40.0);
    loop_traffic(1024, 1792, 40, 8'h10);
    wait_ns(300.0);
    measure_window(1000.0);
    report_window("looped, port 4 alone");

    // one port's window allows STAGE_DEPTH reads per round trip of 7 cycles, and chunks read
    // before the window opened may leave inside it
    alone_bound = 100.0 * (STAGE_DEPTH * window_cycles / 7.0 + IN_FLIGHT_CHUNKS) / window_cycles;
    if (percent(window_looped, window_cycles) > alone_bound)
      bench_error($sformatf("looped, port 4 alone: %0.1f%% of cycles, more than the window allows (%0.1f%%)",
                            percent(window_looped, window_cycles), alone_bound));
  endtask

  task automatic test_strip();
    int strips[6] = '{0, 63, 64, 70, 128, 255};
    line_traffic(64, 512);
    wait_ns(300.0);
    foreach (strips[i]) begin
      int strip = strips[i];
      int lengths[6] = '{strip + 1, strip + 17, strip + 64, strip + 65, 1792, $urandom_range(1792, strip + 1)};
      foreach (lengths[j])
        offer_new($urandom_range(PORTS - 1), lengths[j], strip);
    end
    // strip not less than the length
    offer_new(1, 64, 64);
    offer_new(2, 255, 255);
    offer_new(3, 1, 1);
    offer_new(4, 100, 200);
    offer_new(5, 1, 0);
    ret_quiet();
    wait_ns(500.0);
  endtask

  // a line frame and a looped frame wait on port 3 at the end of another line frame, and the
  // line frame must go first (port 0 uses up the credits beforehand, so that all of them wait)
  task automatic line_first();
    int order[$];
    drain();
    u_parser.hold = 1;
    board.start_log[3].delete();
    board.log_starts = 1;
    line_frame(0, 1280);
    wait_ns(250.0);
    if (u_parser.outstanding != 0)
      bench_error($sformatf("line-first case: the block still holds %0d credits", u_parser.outstanding));
    line_frame(3, 512);
    line_frame(3, 256);
    wait_ns(40.0);
    offer_new(3, 512, 0);
    offer_new(3, 300, 0);
    ret_quiet();
    wait_ns(100.0);
    u_parser.hold = 0;
    drain();
    board.log_starts = 0;
    order = board.start_log[3];
    if (order.size() != 4 || order[0][30] || order[1][30] || !order[2][30] || !order[3][30])
      bench_error($sformatf("port 3 sent its frames in the order %p (bit 30 marks looped), expected two line frames first", order));
  endtask

  // port 2's merge is held inside a long line frame by withheld credits while a 28-chunk looped
  // frame with skew 1 fills its window, read slots and carry; credits then return one at a time
  task automatic decap_full();
    int order[$];
    int waited = 0;
    drain();
    u_parser.hold = 1;
    board.start_log[2].delete();
    board.log_starts = 1;
    line_frame(0, 1280);
    wait_ns(250.0);
    if (u_parser.outstanding != 0)
      bench_error($sformatf("decap case: the block still holds %0d credits", u_parser.outstanding));
    line_frame(2, 1280);
    wait_ns(60.0);
    offer_new(2, 1792, 1);
    ret_quiet();
    wait_ns(100.0);
    u_parser.one_at_a_time = 1;
    u_parser.hold = 0;
    while ((board.start_log[2].size() < 2 || board.open[2] != null) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    drain();
    board.log_starts = 0;
    order = board.start_log[2];
    if (order.size() != 2 || order[0][30] || !order[1][30])
      bench_error($sformatf("decap case: port 2 sent its frames in the order %p (bit 30 marks looped), expected the line frame first", order));
  endtask

  // a backlog of port 0 leaves at one chunk in 5 cycles and one more cycle at each frame start,
  // once port 1 has used up the credits that the block held
  task automatic line_drain();
    int chunks = 0;
    int measured = 0;
    int starts = 0;
    longint cycle = 0;
    longint first = 0;
    drain();
    u_parser.hold = 1;
    line_frame(1, 1280);
    wait_ns(250.0);
    repeat (8)
      line_frame(0, 256);
    while (!mac_idle(0))
      @(negedge core_clk);
    wait_ns(40.0);
    u_parser.hold = 0;
    while (chunks < 32 && cycle < 1000) begin
      @(posedge core_clk);
      cycle++;
      if (prs_valid && prs_meta[2:0] == 3'd0) begin
        chunks++;
        // the chunks that staging and the gearbox held at the release leave faster
        if (chunks == STAGE_DEPTH + 2)
          first = cycle;
        if (chunks > STAGE_DEPTH + 2) begin
          measured++;
          if (prs_meta[3])
            starts++;
        end
      end
    end
    $display("INFO line backlog of port 0: %0d chunks after chunk %0d in %0d cycles, %0d of them frame starts",
             measured, STAGE_DEPTH + 2, cycle - first, starts);
    if (chunks < 32)
      bench_error($sformatf("line backlog of port 0: %0d of 32 chunks within 1000 cycles", chunks));
    else if (cycle - first > 5 * measured + starts)
      bench_error($sformatf("line backlog of port 0: %0d chunks took %0d cycles, at most %0d expected",
                            measured, cycle - first, 5 * measured + starts));
  endtask

  task automatic test_credits();
    // line traffic at about half rate, so that withheld credits fill no receive FIFO
    for (int p = 0; p < PORTS; p++)
      mac_rate(p, 1, 300);
    line_traffic(128, 512);
    loop_traffic(256, 1024, 100);
    wait_ns(500.0);
    repeat (3) begin
      credit_phase(24);
      wait_ns(250.0);
    end

    // CREDITS while withheld credits run out
    begin
      logic [31:0] value;
      bit slverr;
      int held;
      u_parser.hold = 1;
      wait_cycles(20);
      held = u_parser.outstanding;
      apb_read(ADDR_CREDITS, value, slverr);
      if (value > held || value < u_parser.outstanding || slverr)
        bench_error($sformatf("CREDITS reads %0d while the block held %0d to %0d credits", value,
                              u_parser.outstanding, held));
      u_parser.hold = 0;
    end
    // a slow parser with looped traffic alone
    for (int p = 0; p < PORTS; p++)
      line_on[p] = 0;
    u_parser.drain_percent = 30;
    wait_ns(800.0);
    u_parser.drain_percent = 100;
    $display("FIGURE credit_to_chunk_cycles %0d", u_parser.max_delay);
    line_first();
    decap_full();
    line_drain();
    $display("INFO parser buffer held up to %0d chunks", u_parser.max_occupied);
  endtask

  task automatic rx_reset(int port, real ns);
    reset_slot();
    rx_rst_n[port] = 0;
    #(ns);
    rx_rst_n[port] = 1;
  endtask

  task automatic test_resets_rx();
    int order[PORTS];
    line_traffic(64, 600);
    loop_traffic(256, 1024, 80);
    wait_ns(300.0);

    // each receive reset alone at its minimum length, once mid-frame, once with a start right after
    // it and once with a start at the release itself
    for (int round = 0; round < 3; round++) begin
      foreach (order[i])
        order[i] = i;
      order.shuffle();
      foreach (order[i]) begin
        mac_follow_reset(order[i], round > 0, round == 2);
        wait_ns(real'($urandom_range(120, 20)));
        rx_reset(order[i], 20.5);
      end
    end

    // receive resets with a backlog in the FIFO, held there by withheld credits
    u_parser.hold = 1;
    wait_ns(120.0);
    fork
      rx_reset(6, 20.5);
      rx_reset(7, 20.5);
    join
    wait_ns(60.0);
    u_parser.hold = 0;
    wait_ns(150.0);

    // a long reset seen in STATUS
    fork
      rx_reset(2, 300.0);
      begin
        wait_ns(100.0);
        expect_read(ADDR_STATUS, 32'h4, "STATUS during the reset of port 2");
      end
    join
    wait_ns(100.0);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the reset of port 2");

    // the reset swept over the core cycles in which word 10 of a frame crosses
    line_on[5] = 0;
    mac_follow_reset(5, 1);
    for (int k = 0; k < 8; k++) begin
      longint first;
      while (!mac_idle(5))
        @(negedge core_clk);
      first = u_mac5.words_sent;
      line_frame(5, 512);
      while (u_mac5.words_sent < first + 10)
        @(posedge rx_clk[5]);
      reset_slot();
      #(k * core_period_ns);
      rx_rst_n[5] = 0;
      #20.5;
      rx_rst_n[5] = 1;
      wait_ns(60.0);
    end

    // every port cut by its own receive reset with no frame after it, so only the reset closes the frame
    traffic_off();
    for (int p = 0; p < PORTS; p++)
      while (!mac_idle(p))
        @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      mac_follow_reset(p, 1);
      line_frame(p, 400);
    end
    wait_ns(40.0);
    reset_slot();
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 0;
      #(core_period_ns);
    end
    #20.5;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1;
      #(core_period_ns);
    end
    wait_ns(200.0);
    for (int p = 0; p < PORTS; p++)
      if (board.open[p] != null && !board.open[p].looped)
        bench_error($sformatf("%s was cut by a receive reset and not closed", board.open[p].name()));
  endtask

  task automatic core_reset(real ns);
    reset_slot();
    core_rst_n = 0;
    #(ns);
    core_rst_n = 1;
  endtask

  task automatic test_resets_core();
    logic [31:0] value;
    bit slverr;
    bit abandoned;
    line_traffic(64, 600);
    loop_traffic(256, 1024, 80);
    u_tm.active = 1;
    for (int p = 0; p < PORTS; p++)
      mac_follow_reset(p, 1);
    u_ret.follow_reset = 1;
    wait_ns(400.0);

    // core reset alone at its minimum length, at a random point and inside a return-stream frame
    wait_ns(real'($urandom_range(200, 20)));
    core_reset(64.0);
    wait_ns(250.0);
    do
      @(negedge core_clk);
    while (!(ret_valid && !ret_meta[0] && !ret_meta[1]));
    core_reset(64.0);
    wait_ns(250.0);

    // APB transfers that the core domain takes in reset
    fork
      core_reset(400.0);
      begin
        wait_ns(40.0);
        apb_read(ADDR_ID, value, slverr);
        if (value !== 32'h0 || !slverr)
          bench_error($sformatf("ID read during the core reset gave %h with pslverr %0d", value, slverr));
        apb_write(ADDR_CTRL, 32'h0, slverr);
        if (!slverr)
          bench_error("CTRL write during the core reset completed without pslverr");
      end
    join
    wait_ns(100.0);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after a write that met the core reset");

    // core reset with the parser buffer partly full and credits outstanding
    u_parser.drain_percent = 0;
    wait_cycles(10);
    $display("INFO core reset with %0d chunks in the parser and %0d credits outstanding",
             u_parser.occupied, u_parser.outstanding);
    core_reset(64.0);
    wait_ns(30.0);
    u_parser.drain_percent = 100;
    wait_ns(250.0);

    // APB reset alone in the access phase of a read, then a read in the first cycle after it
    @(posedge apb_clk);
    fork
      u_apb.transfer(0, ADDR_ID, '0, value, slverr, abandoned);
      begin
        @(posedge apb_clk);
        reset_slot();
        apb_rst_n = 0;
        #80.0;
        apb_rst_n = 1;
      end
    join
    u_apb.wait_reset_end();
    u_apb.transfer(0, ADDR_ID, '0, value, slverr, abandoned);
    if (value !== ID_VALUE || slverr || abandoned)
      bench_error($sformatf("ID read in the first cycle after the APB reset gave %h with pslverr %0d", value, slverr));
    wait_ns(100.0);

    // APB reset swept over a CTRL write, which either takes effect or is lost, with the return
    // stream idle so that no looped frame depends on the outcome
    loop_on = 0;
    ret_quiet();
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          @(posedge apb_clk);
          u_apb.transfer(1, ADDR_CTRL, 32'h0, value, slverr, abandoned);
        end
        begin
          #(5.0 + 10.0 * k);
          reset_slot();
          apb_rst_n = 0;
          #80.0;
          apb_rst_n = 1;
        end
      join
      u_apb.wait_reset_end();
      u_apb.transfer(0, ADDR_CTRL, '0, value, slverr, abandoned);
      if (value > 1 || slverr || abandoned)
        bench_error($sformatf("CTRL read after an APB reset in a write gave %h with pslverr %0d", value, slverr));
      expect_read(ADDR_ID, ID_VALUE, "ID after an APB reset in a write");
      write_ctrl(1);
    end
    loop_on = 1;

    // every reset at once, each at its minimum length
    wait_ns(real'($urandom_range(200, 20)));
    reset_slot();
    core_rst_n = 0;
    rx_rst_n = '0;
    apb_rst_n = 0;
    #20.5;
    rx_rst_n = '1;
    #43.5;
    core_rst_n = 1;
    #16.0;
    apb_rst_n = 1;
    u_apb.wait_reset_end();
    u_apb.transfer(0, ADDR_CTRL, '0, value, slverr, abandoned);
    if (value !== 32'h1 || slverr || abandoned)
      bench_error($sformatf("CTRL read in the first cycle after all resets gave %h with pslverr %0d", value, slverr));
    wait_ns(300.0);
    u_tm.active = 0;
  endtask

  task automatic test_drops();
    line_traffic(64, 256);
    wait_ns(200.0);

    // disabled, once with a late end that must not count as framing
    write_ctrl(0);
    repeat (3)
      offer_new($urandom_range(PORTS - 1), $urandom_range(1792, 65), 10);
    begin
      rcl_loop_frame frame = loop_frame(2, 200, 10);
      frame.move_end(5);
      offer(frame, 0);
    end
    ret_quiet();
    write_ctrl(1);

    // passes, length and strip
    repeat (3)
      offer_new($urandom_range(PORTS - 1), 300, 20, 3);
    offer_new(0, 1793, 20);
    offer_new(1, 2047, 0);
    offer_new(2, 100, 100);
    offer_new(3, 100, 120);

    // framing
    begin
      rcl_loop_frame frame;
      frame = loop_frame(4, 300, 10);
      frame.move_end(2);
      offer(frame, 0);
      frame = loop_frame(4, 300, 10);
      frame.move_end(6);
      offer(frame, 0);
      frame = loop_frame(5, 300, 10);
      frame.last_bytes = 64;
      offer(frame, 0);
      frame = loop_frame(6, 300, 10);
      offer(frame, 0, 2);
      offer_new(6, 500, 30);
      frame = loop_frame(7, 40, 0);
      frame.move_end(1);
      offer(frame, 0, 1);
      offer_new(7, 500, 30);
      // a chunk without start outside a frame
      frame = loop_frame(3, 300, 10);
      u_ret.push(frame.chunk(1), frame.meta(1));
      offer_new(3, 200, 0);
      // the end flag on the first chunk of a longer frame
      frame = loop_frame(0, 300, 10);
      frame.move_end(0);
      offer(frame, 0);
      // frames already dropped for another cause count that cause alone
      frame = loop_frame(1, 300, 10, 3);
      offer(frame, 0, 2);
      offer_new(1, 260, 4);
      frame = loop_frame(2, 150, 150);
      frame.last_bytes = 7;
      offer(frame, 0);
      frame = loop_frame(4, 1900, 0);
      frame.move_end(3);
      offer(frame, 0);
    end

    // MAC: a frame closed by an early start, and a frame whose start is missing
    line_on[1] = 0;
    line_frame(1, 200, 0, 0);
    line_frame(1, 200);
    line_frame(1, 200, 0, 1, 0);
    line_frame(1, 300);
    ret_quiet();
    while (!mac_idle(1))
      @(negedge core_clk);
    drain();

    // region and context with every credit withheld
    u_parser.hold = 1;
    wait_cycles(50);
    repeat (7)
      offer(loop_frame(5, 1792, 10), 0);
    repeat (30)
      offer(loop_frame(6, 64, 0), 0);
    ret_quiet();
    wait_cycles(100);
    u_parser.hold = 0;
    drain();
    board.final_check();
    if (model.looped_dropped[CAUSE_REGION] == 0)
      bench_error("no frame was dropped for lack of region space");
    if (model.looped_dropped[CAUSE_CONTEXT] == 0)
      bench_error("no frame was dropped for lack of context entries");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit slverr;
    logic [11:0] unmapped[8] = '{12'h02C, 12'h030, 12'h03C, 12'h068, 12'h06C, 12'h100, 12'h804, 12'hFFC};

    // reset values
    wait_cycles(50);
    check_registers();

    // CTRL and the read-only registers
    write_ctrl(0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, slverr);
    model.loop_enable = 1;
    expect_read(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    apb_write(ADDR_ID, 32'h0, slverr);
    apb_write(ADDR_STATUS, 32'hFF, slverr);
    apb_write(ADDR_CREDITS, 32'h1FF, slverr);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a write");
    apb_read(ADDR_CREDITS, value, slverr);
    if (value != u_parser.outstanding)
      bench_error($sformatf("CREDITS after a write reads %0d, expected %0d", value, u_parser.outstanding));

    // the two low address bits are ignored
    expect_read(12'h001, ID_VALUE, "ID at byte 1");
    expect_read(12'h003, ID_VALUE, "ID at byte 3");
    expect_read(12'h006, 32'h1, "CTRL at byte 2");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, slverr);
      if (value !== 32'h0 || !slverr)
        bench_error($sformatf("unmapped read %h gave %h with pslverr %0d", unmapped[i], value, slverr));
      apb_write(unmapped[i], 32'h0, slverr);
      if (!slverr)
        bench_error($sformatf("unmapped write %h completed without pslverr", unmapped[i]));
    end
    expect_read(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");

    // back-to-back transfers with psel held high between them
    begin
      logic [31:0] id_value;
      logic [31:0] ctrl_value;
      logic [31:0] unused;
      bit id_error;
      bit ctrl_error;
      bit write_error;
      bit unmapped_error;
      bit abandoned;
      @(posedge apb_clk);
      u_apb.transfer(0, ADDR_ID, '0, id_value, id_error, abandoned);
      u_apb.transfer(1, ADDR_CTRL, 32'h0, unused, write_error, abandoned);
      u_apb.transfer(0, ADDR_CTRL, '0, ctrl_value, ctrl_error, abandoned);
      u_apb.transfer(0, 12'h07C, '0, unused, unmapped_error, abandoned);
      u_apb.transfer(1, ADDR_CTRL, 32'h1, unused, write_error, abandoned);
      if (id_value !== ID_VALUE || id_error || ctrl_value !== 32'h0 || ctrl_error || !unmapped_error)
        bench_error($sformatf("back-to-back transfers gave ID %h, CTRL %h, pslverr %b%b%b", id_value, ctrl_value,
                              id_error, ctrl_error, unmapped_error));
      expect_read(ADDR_CTRL, 32'h1, "CTRL after back-to-back transfers");
    end

    // events on every looped counter, then a clear of each
    write_ctrl(0);
    offer_new(0, 200, 0);
    ret_quiet();
    write_ctrl(1);
    offer_new(1, 200, 0, 3);
    offer_new(2, 1800, 0);
    offer_new(3, 200, 200);
    begin
      rcl_loop_frame frame = loop_frame(4, 300, 0);
      frame.move_end(1);
      offer(frame, 0);
    end
    repeat (4)
      offer_new($urandom_range(PORTS - 1), 300, 10);
    line_traffic(64, 128, 8'h01);
    ret_quiet();
    drain();
    board.final_check();
    // the final register check reads every counter back as 0
    for (int i = 0; i < COUNTERS; i++) begin
      check_counter(i);
      clear_counter(i);
    end

    // clears and reads that meet a stream of events, one per cycle at most
    repeat (3) begin
      for (int n = 0; n < 200; n++)
        loop_push(loop_frame($urandom_range(PORTS - 1), 64, 0, 3));
      wait_ns(real'($urandom_range(120, 20)));
      clear_counter(CNT_DROP + CAUSE_PASSES);
      ret_quiet();
      check_counter(CNT_DROP + CAUSE_PASSES);
    end
    for (int n = 0; n < 200; n++)
      loop_push(loop_frame($urandom_range(PORTS - 1), 64, 0, 3));
    repeat (3) begin
      longint low = model.count_lo[CNT_DROP + CAUSE_PASSES];
      apb_read(counter_address(CNT_DROP + CAUSE_PASSES), value, slverr);
      if (value < low || value > model.count_hi[CNT_DROP + CAUSE_PASSES])
        bench_error($sformatf("DROP_PASSES read during events gave %0d, expected %0d to %0d", value, low,
                              model.count_hi[CNT_DROP + CAUSE_PASSES]));
    end
    ret_quiet();
  endtask

  task automatic test_overflow();
    model.allow_overflow = 1;
    line_traffic(65, 65);
    u_parser.drain_percent = 80;
    wait_ns(2000.0);

    // every FIFO held full while the core side moves one chunk at a time, so that each port's
    // reader stands still for tens of cycles at many pointer positions
    u_parser.one_at_a_time = 1;
    wait_ns(3000.0);
    u_parser.one_at_a_time = 0;
    drain();
    board.final_check();
    for (int p = 0; p < PORTS; p++) begin
      check_counter(CNT_RX_DROP + p);
      if (model.count_lo[CNT_RX_DROP + p] == 0)
        bench_error($sformatf("port %0d: no line frame was cut by a full receive FIFO", p));
      clear_counter(CNT_RX_DROP + p);
    end
    $display("INFO overflow: %0d frames cut and %0d lost whole", board.cut_frames, board.lost_frames);
  endtask

  // every receive FIFO held full with its core side stopped, at each of its word places in turn
  task automatic test_fifo_positions();
    int rounds = 130;
    int credits;
    int sizes[$];
    int short_ports = 0;

    void'($value$plusargs("fifo_rounds=%d", rounds));
    model.allow_overflow = 1;

    // one-word frames use up the credits returned after reset, and leave every port empty
    u_parser.hold = 1;
    wait_cycles(4);
    credits = u_parser.outstanding;
    for (int i = 0; i < credits; i++)
      line_frame(i % PORTS, 16);
    while (u_parser.outstanding > 0)
      wait_cycles(1);
    wait_cycles(20);

    // first fill: three chunks for staging and the gearbox, then 129 words from the head chunk on,
    // which the FIFO and the word that it has passed toward the gearbox hold. These are 25 pairs of
    // a 3-word and a 2-word frame, then a 2-word frame and the frame that the full FIFO cuts.
    for (int i = 0; i < 25; i++) begin
      sizes.push_back(3);
      sizes.push_back(2);
    end
    sizes.push_back(2);
    sizes.push_back(2);
    for (int p = 0; p < PORTS; p++) begin
      repeat (STAGE_DEPTH + 1)
        line_frame(p, 32);
      foreach (sizes[i])
        line_frame(p, 16 * sizes[i]);
    end
    mac_wait_idle();
    wait_ns(15.0);

    // each round takes two chunks of every port and refills their words with a whole frame and
    // a frame cut after its first word, so the full point moves on by 5 words, or 4 at the short
    // pair. A pass over all 129 words moves it by one place, and five passes reach every place.
    // Two credits a port at every staging depth, since the refill replaces the words of two chunks.
    for (int r = 0; r < rounds; r++) begin
      int taken;
      u_parser.allowance = 2 * PORTS;
      while (u_parser.allowance > 0)
        wait_cycles(1);
      // the granted chunks leave, the gearbox refills and the read pointer reaches rx_clk
      wait_cycles(30);
      taken = sizes.pop_front();
      taken += sizes.pop_front();
      sizes.push_back(taken - 2);
      sizes.push_back(2);
      for (int p = 0; p < PORTS; p++) begin
        line_frame(p, 16 * (taken - 2));
        line_frame(p, 32);
      end
      mac_wait_idle();
      wait_ns(15.0);
    end
    drain();
    board.final_check();

    // place of the oldest word at each cut, counted from the words that reached the parser, since
    // the FIFO then holds the closing word and the 127 words before it
    for (int p = 0; p < PORTS; p++) begin
      bit reached[FIFO_WORDS] = '{default: 0};
      int first[$];
      int words[$];
      bit whole[$];
      int places = 0;
      int cuts = 0;
      int next = 0;
      for (int i = 0; i < model.frame_count(p, 0); i++) begin
        rcl_frame frame = model.frame_at(p, 0, i);
        int count = 0;
        if (frame.cut)
          count = frame.received / 16 + 1;
        else if (frame.done)
          count = (frame.data.size() + 15) / 16;
        first.push_back(next);
        words.push_back(count);
        whole.push_back(frame.done && !frame.cut);
        next += count;
      end
      foreach (words[i])
        if (!whole[i] && words[i] > 0) begin
          int oldest = first[i] + words[i] - FIFO_WORDS;
          cuts++;
          for (int j = i; j >= 0; j--)
            if (oldest >= first[j] && oldest < first[j] + words[j]) begin
              if (whole[j])
                reached[oldest % FIFO_WORDS] = 1;
              break;
            end
        end
      foreach (reached[i])
        places += reached[i];
      $display("INFO fifo_positions: port %0d held full at %0d of %0d places with a whole frame at the oldest word, %0d cuts",
               p, places, FIFO_WORDS, cuts);
      if (places < FIFO_WORDS)
        short_ports++;
    end
    if (short_ports > 0)
      bench_error($sformatf("fifo_positions: %0d ports were not held full at every place", short_ports));
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    $display("INFO STAGE_DEPTH %0d", STAGE_DEPTH);
    for (int p = 0; p < PORTS; p++) begin
      line_on[p] = 0;
      line_seq[p] = $urandom_range(65535);
      loop_port_on[p] = 0;
    end
    next_arrival = $urandom_range(1 << 20);
    for (int p = 0; p < PORTS; p++)
      fork
        automatic int port = p;
        line_source(port);
      join_none
    fork
      loop_source();
    join_none
    fork
      begin
        #(watchdog_ns);
        bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $error("watchdog");
        $finish;
      end
    join_none

    reset_start();
    case (test_name)
      "workload": test_workload();
      "worst257": test_worst257();
      "jumbo": test_jumbo();
      "strip": test_strip();
      "credits": test_credits();
      "resets_rx": test_resets_rx();
      "resets_core": test_resets_core();
      "drops": test_drops();
      "apb": test_apb();
      "overflow": test_overflow();
      "fifo_positions": test_fifo_positions();
      "looped": test_looped();
      default: bench_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
