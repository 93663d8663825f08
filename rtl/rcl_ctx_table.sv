module rcl_ctx_table
  import rcl_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(PORTS * CTX_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [63:0]           write_data,

  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_address,
  output logic [63:0]           read_data
);

  rcl_regfile_128x64 u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
