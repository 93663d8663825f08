module rcl_loop_buffer
  import rcl_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(BUFFER_CHUNKS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_BITS = $clog2(BANK_ROWS),
  localparam int HALF_BITS = CHUNK_BITS / 2
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    read_valid,
  input  logic [ADDRESS_BITS-1:0] read_address,

  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [CHUNK_BITS-1:0]   write_data,

  output logic [CHUNK_BITS-1:0]   read_data
);

  logic [BANKS-1:0]      read_hit;
  logic [BANKS-1:0]      write_hit;
  logic [BANKS-1:0]      bank_selected;
  logic [CHUNK_BITS-1:0] bank_data [BANKS];

  // bank access, the read wins a conflict
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [ROW_BITS-1:0] row;

    assign read_hit[bank] = read_valid & (read_address[BANK_BITS-1:0] == BANK_BITS'(bank));
    assign write_hit[bank] = write_valid & (write_address[BANK_BITS-1:0] == BANK_BITS'(bank)) & ~read_hit[bank];
    assign row = read_hit[bank] ? read_address[ADDRESS_BITS-1:BANK_BITS] : write_address[ADDRESS_BITS-1:BANK_BITS];

    rcl_sram_256x256 u_low (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_hit[bank] | write_hit[bank]),
      .write      (write_hit[bank]),
      .address    (row),
      .write_data (write_data[HALF_BITS-1:0]),
      .read_data  (bank_data[bank][HALF_BITS-1:0])
    );

    rcl_sram_256x256 u_high (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_hit[bank] | write_hit[bank]),
      .write      (write_hit[bank]),
      .address    (row),
      .write_data (write_data[CHUNK_BITS-1:HALF_BITS]),
      .read_data  (bank_data[bank][CHUNK_BITS-1:HALF_BITS])
    );
  end

  // read capture, zero after a cycle without a read
  always_ff @(posedge clk) begin
    bank_selected <= read_hit;
  end

  always_ff @(posedge clk) begin
    read_data <= ({CHUNK_BITS{bank_selected[0]}} & bank_data[0])
               | ({CHUNK_BITS{bank_selected[1]}} & bank_data[1])
               | ({CHUNK_BITS{bank_selected[2]}} & bank_data[2])
               | ({CHUNK_BITS{bank_selected[3]}} & bank_data[3]);
  end

endmodule
