module rcl_tm_pipe
  import rcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  tm_in_valid,
  input  logic [CHUNK_BITS-1:0] tm_in_data,
  output logic                  tm_out_valid,
  output logic [CHUNK_BITS-1:0] tm_out_data
);

  logic                  west_valid;
  logic [CHUNK_BITS-1:0] west_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      tm_out_valid <= 1'b0;
    end else begin
      west_valid <= tm_in_valid;
      tm_out_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= tm_in_data;
    tm_out_data <= west_data;
  end

endmodule
