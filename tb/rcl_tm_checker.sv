module rcl_tm_checker (
  input  logic         clk,
  input  logic         rst_n,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data
);

  bit active = 0;
  bit checks_on = 0;
  longint checked = 0;
  longint transfers = 0;

  // core_rst_n at the last four rising edges, newest in bit 0
  logic [3:0] reset_history = '0;
  logic valid_history[2];
  logic [511:0] data_history[2];

  initial begin
    in_valid = 0;
    in_data = '0;
  end

  // both stages follow the synchronized reset, so the output is 0 in the reset window and the
  // cycle after it, and then repeats the input of two cycles before, that of the last cycle in
  // reset included; the first cycle of the reset may still carry an earlier input and is not judged
  always @(posedge clk) begin
    if (checks_on) begin
      if (!reset_history[2] || !reset_history[3]) begin
        if (out_valid) begin
          rcl_bench_pkg::bench_error("tm: tm_out_valid in reset or within two cycles after it");
        end
      end else if (reset_history[1]) begin
        if (out_valid !== valid_history[1] || out_data !== data_history[1]) begin
          rcl_bench_pkg::bench_error($sformatf("tm: output differs from the input two cycles before (valid %b, expected %b)",
                                               out_valid, valid_history[1]));
        end
        checked++;
        if (out_valid)
          transfers++;
      end
    end

    reset_history = {reset_history[2:0], rst_n};
    valid_history[1] = valid_history[0];
    data_history[1] = data_history[0];
    valid_history[0] = in_valid;
    data_history[0] = in_data;

    in_valid <= active && $urandom_range(3) != 0;
    in_data <= {16{$urandom}};
  end

endmodule
