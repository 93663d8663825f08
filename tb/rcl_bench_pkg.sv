package rcl_bench_pkg;

  // sizes from the interface
  localparam int PORTS = 8;
  localparam int STAGE_DEPTH = 2;
  localparam int FIFO_WORDS = 128;
  localparam int REGION_CHUNKS = 128;
  localparam int CONTEXT_ENTRIES = 16;
  localparam int MAX_STORED_BYTES = 1792;
  localparam int MAX_CREDITS = 511;

  // chunks of one port that may have left the loop buffer without reaching the parser pins:
  // the read window, the carry, staging, the output and parser registers, and 5 of margin
  localparam int IN_FLIGHT_CHUNKS = 2 * STAGE_DEPTH + 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CREDITS = 12'h00C;
  localparam logic [11:0] ADDR_DROP_BASE = 12'h010;
  localparam logic [11:0] ADDR_RX_DROP_BASE = 12'h040;
  localparam logic [11:0] ADDR_LOOP_IN = 12'h060;
  localparam logic [11:0] ADDR_LOOP_OUT = 12'h064;
  localparam logic [31:0] ID_VALUE = 32'h52434C01;

  // drop causes in the order of the interface, which is also their counter order
  typedef enum int {
    CAUSE_DISABLED = 0,
    CAUSE_PASSES = 1,
    CAUSE_LENGTH = 2,
    CAUSE_STRIP = 3,
    CAUSE_REGION = 4,
    CAUSE_CONTEXT = 5,
    CAUSE_FRAMING = 6,
    CAUSE_NONE = 7
  } drop_cause_e;

  // counters as indices of the model's bounds
  localparam int CNT_DROP = 0;
  localparam int CNT_RX_DROP = 7;
  localparam int CNT_LOOP_IN = 15;
  localparam int CNT_LOOP_OUT = 16;
  localparam int COUNTERS = 17;

  // return-stream outcome of a looped frame
  typedef enum int {
    LOOP_STORED,
    LOOP_MAYBE,
    LOOP_DROPPED
  } loop_status_e;

  typedef byte unsigned byte_queue_t[$];

  // error reporting shared by the models and the bench
  int bench_errors = 0;
  bit bench_checks_on = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic logic [11:0] counter_address(int index);
    if (index < CNT_RX_DROP)
      return ADDR_DROP_BASE + 12'(4 * index);
    if (index < CNT_LOOP_IN)
      return ADDR_RX_DROP_BASE + 12'(4 * (index - CNT_RX_DROP));
    if (index == CNT_LOOP_IN)
      return ADDR_LOOP_IN;
    return ADDR_LOOP_OUT;
  endfunction

  function automatic string counter_name(int index);
    string names[7] = '{"DROP_DISABLED", "DROP_PASSES", "DROP_LENGTH", "DROP_STRIP",
                        "DROP_REGION", "DROP_CONTEXT", "DROP_FRAMING"};
    if (index < CNT_RX_DROP)
      return names[index];
    if (index < CNT_LOOP_IN)
      return $sformatf("RX_DROP%0d", index - CNT_RX_DROP);
    if (index == CNT_LOOP_IN)
      return "LOOP_IN";
    return "LOOP_OUT";
  endfunction

  // one frame as the parser must see it
  class rcl_frame;
    int port;
    bit looped;
    int id;
    byte unsigned data[$];
    bit error;
    int passes;
    int offset;
    int arrival;

    // outcomes that the interface leaves open
    bit may_lose;
    bit may_cut;
    int min_bytes;
    bit loss_counts;
    bit lost_by_reset;

    // looped frames in the loop buffer
    loop_status_e status;
    bit maybe_region;
    bit maybe_context;
    int stored_chunks;
    int header_chunks;

    // progress at the parser pins
    bit started;
    bit done;
    bit lost;
    bit cut;
    int received;
    bit short_chunk;

    function new(int port, bit looped, int id);
      this.port = port;
      this.looped = looped;
      this.id = id;
      this.status = LOOP_STORED;
    endfunction

    function bit pending();
      return !done && !lost;
    endfunction

    function string name();
      return $sformatf("%s frame %0d of port %0d (%0d bytes)", looped ? "looped" : "line", id, port, data.size());
    endfunction
  endclass

  // a return-stream frame as the driver sends it
  class rcl_loop_frame;
    int port;
    int passes;
    int strip;
    int offset;
    int length;
    int arrival;
    byte unsigned data[$];
    int end_chunk;
    int last_bytes;
    int chunks;

    function new(int port, int passes, int strip, int offset, int length, int arrival);
      this.port = port;
      this.passes = passes;
      this.strip = strip;
      this.offset = offset;
      this.length = length;
      this.arrival = arrival;
      chunks = (length + 63) / 64;
      if (chunks == 0)
        chunks = 1;
      end_chunk = chunks - 1;
      last_bytes = length - 64 * (chunks - 1);
      for (int i = 0; i < 64 * chunks; i++)
        data.push_back(8'($urandom));
    endfunction

    // framing faults: the end flag on another chunk, or a wrong count on the last chunk
    function void move_end(int index);
      end_chunk = index;
      while (data.size() < 64 * (index + 1))
        data.push_back(8'($urandom));
    endfunction

    function int sent_chunks();
      return end_chunk + 1;
    endfunction

    function logic [63:0] meta(int index);
      logic [63:0] m = '0;
      m[0] = (index == 0);
      m[1] = (index == end_chunk);
      if (index == 0) begin
        m[4:2] = 3'(port);
        m[6:5] = 2'(passes);
        m[14:7] = 8'(strip);
        m[24:15] = 10'(offset);
        m[35:25] = 11'(length);
        m[59:36] = 24'(arrival);
      end else begin
        m[7:2] = 6'((index == chunks - 1 ? last_bytes : 64) - 1);
      end
      return m;
    endfunction

    function logic [511:0] chunk(int index);
      logic [511:0] c;
      for (int i = 0; i < 64; i++)
        c[8*i +: 8] = data[64*index + i];
      return c;
    endfunction
  endclass

endpackage
