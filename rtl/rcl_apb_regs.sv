module rcl_apb_regs
  import rcl_pkg::*;
#(
  localparam int CAUSES = 7
) (
  input  logic                   apb_clk,
  input  logic                   apb_reset_n,
  input  logic                   apb_psel,
  // a transfer starts on psel, and only CTRL bit 0 is writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   core_clk,
  input  logic                   core_reset_n,
  output logic                   loop_enable,
  input  logic [PORTS-1:0]       rx_in_reset,
  input  logic [PORTS-1:0]       rx_drop,
  input  logic [CREDIT_BITS-1:0] credits,
  input  logic [CAUSES-1:0]      drop_event,
  input  logic                   loop_in_event,
  input  logic                   loop_out_event
);

  localparam logic [31:0] BLOCK_ID = 32'h5243_4C01;
  localparam int COUNTERS = CAUSES + PORTS + 2;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CREDITS_WORD = 10'h003;
  localparam logic [9:0] DROP_WORD = 10'h004;
  localparam logic [9:0] RX_DROP_WORD = 10'h010;
  localparam logic [9:0] LOOP_IN_WORD = 10'h018;
  localparam logic [9:0] LOOP_OUT_WORD = 10'h019;

  // apb side, four-phase request with held address and data
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic        request_data;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic [31:0] response_data;
  logic        response_error;

  rcl_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        IDLE: begin
          if (apb_psel & ~acknowledge_apb) begin
            request <= 1'b1;
            apb_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_state <= DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_state == IDLE) begin
      request_write <= apb_pwrite;
      request_word <= apb_paddr[11:2];
      request_data <= apb_pwdata[0];
    end
    apb_prdata <= (apb_reset_n && apb_state == REQUEST && acknowledge_apb) ? response_data : '0;
  end

  // core side
  logic request_core;

  rcl_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // acknowledge has no reset and follows the request even in reset, so a
  // request that meets a core reset is answered once and never replayed
  always_ff @(posedge core_clk) begin
    acknowledge <= request_core;
  end

  logic access;
  logic write_access;

  assign access = request_core & ~acknowledge;
  assign write_access = access & core_reset_n & request_write;

  // event inputs from the partitions are registered first
  logic [PORTS-1:0] rx_in_reset_q;
  logic [PORTS-1:0] rx_drop_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_in_reset_q <= '0;
      rx_drop_q <= '0;
    end else begin
      rx_in_reset_q <= rx_in_reset;
      rx_drop_q <= rx_drop;
    end
  end

  // counters
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         counter [COUNTERS];
  logic [9:0]          counter_word [COUNTERS];

  assign count_event = {loop_out_event, loop_in_event, rx_drop_q, drop_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    if (index < CAUSES) begin : g_drop
      assign counter_word[index] = DROP_WORD + 10'(index);
    end else if (index < CAUSES + PORTS) begin : g_rx_drop
      assign counter_word[index] = RX_DROP_WORD + 10'(index - CAUSES);
    end else if (index < COUNTERS - 1) begin : g_loop_in
      assign counter_word[index] = LOOP_IN_WORD;
    end else begin : g_loop_out
      assign counter_word[index] = LOOP_OUT_WORD;
    end

    assign count_clear[index] = write_access & (request_word == counter_word[index]);

    // a clear wins over an event of the same cycle
    always_ff @(posedge core_clk) begin
      if (!core_reset_n || count_clear[index]) begin
        counter[index] <= '0;
      end else if (count_event[index] && counter[index] != '1) begin
        counter[index] <= counter[index] + 1'b1;
      end
    end
  end

  // control
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      loop_enable <= 1'b1;
    end else if (write_access && request_word == CTRL_WORD) begin
      loop_enable <= request_data;
    end
  end

  // read
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (request_word)
      ID_WORD: read_value = BLOCK_ID;
      CTRL_WORD: read_value = {31'd0, loop_enable};
      STATUS_WORD: read_value = 32'(rx_in_reset_q);
      CREDITS_WORD: read_value = 32'(credits);
      default: begin
        mapped = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
          if (request_word == counter_word[index]) begin
            read_value = counter[index];
            mapped = 1'b1;
          end
        end
      end
    endcase
  end

  // a request taken in reset ends with an error and read data 0
  always_ff @(posedge core_clk) begin
    if (access) begin
      response_data <= core_reset_n ? read_value : '0;
      response_error <= ~core_reset_n | ~mapped;
    end
  end

endmodule
