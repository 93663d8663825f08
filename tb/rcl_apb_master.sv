module rcl_apb_master (
  input  logic        pclk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 64;

  // The outputs change 1 ns after the rising edge. Set from this task at the edge itself, they
  // were seen at that edge by some flops of the slave's netlist and not by others.
  localparam realtime DRIVE_DELAY = 1ns;

  bit checks_on = 0;
  longint transfers = 0;
  bit [2:0] reset_history = '0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // pready must stay low while the slave is in reset, leaving its first cycle open, and outside
  // reset it may be 1 only in the last cycle of an access phase
  always @(posedge pclk) begin
    if (checks_on && reset_history[2:1] == 2'b00 && pready) begin
      rcl_bench_pkg::bench_error("apb: pready while the APB slave is in reset");
    end
    reset_history = {reset_history[1:0], rst_n};
  end

  // sampled between edges, where the master's outputs and pready have settled
  always @(negedge pclk) begin
    if (checks_on && rst_n && reset_history == 3'b111 && pready && !(psel && penable)) begin
      rcl_bench_pkg::bench_error($sformatf("apb: pready outside an access phase (psel %b penable %b)", psel, penable));
    end
  end

  // called right after a rising edge, so the setup phase is sampled at the next one
  // abandoned is 1 when the APB reset cuts the transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit abandoned);
    int waited = 0;
    abandoned = 0;
    psel <= #(DRIVE_DELAY) 1;
    penable <= #(DRIVE_DELAY) 0;
    pwrite <= #(DRIVE_DELAY) write;
    paddr <= #(DRIVE_DELAY) address;
    pwdata <= #(DRIVE_DELAY) write ? wdata : $urandom;
    @(posedge pclk);
    penable <= #(DRIVE_DELAY) 1;
    forever begin
      @(posedge pclk);
      if (!rst_n) begin
        abandoned = 1;
        break;
      end
      if (pready)
        break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        rcl_bench_pkg::bench_error($sformatf("apb: no pready within %0d cycles at address %h", TIMEOUT_CYCLES, address));
        abandoned = 1;
        break;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    psel <= #(DRIVE_DELAY) 0;
    penable <= #(DRIVE_DELAY) 0;
    pwrite <= #(DRIVE_DELAY) $urandom;
    paddr <= #(DRIVE_DELAY) $urandom;
    transfers++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    bit abandoned;
    @(posedge pclk);
    transfer(0, address, '0, rdata, slverr, abandoned);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    logic [31:0] rdata;
    bit abandoned;
    @(posedge pclk);
    transfer(1, address, wdata, rdata, slverr, abandoned);
  endtask

  // returns at the edge after which a transfer starts in the first cycle out of reset
  task automatic wait_reset_end();
    bit seen = 0;
    forever begin
      @(posedge pclk);
      if (rst_n && seen)
        break;
      seen = rst_n;
    end
  endtask

endmodule
