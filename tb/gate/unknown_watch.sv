module unknown_watch #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter bit    CONTROL = 1
) (
  input  logic             sample,
  input  logic             before_reset,
  input  logic             checking,
  input  logic [WIDTH-1:0] value,
  output int               unknown_samples,
  output int               samples,
  output int               unknown_before
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] unknown_bits = '0;
  realtime          first_unknown;

  initial begin
    unknown_samples = 0;
    samples = 0;
    unknown_before = 0;
  end

  always @(negedge sample) begin
    if (before_reset && $isunknown(value)) begin
      unknown_before++;
    end
    if (checking) begin
      samples++;
      for (int i = 0; i < WIDTH; i++) begin
        unknown_bits[i] |= $isunknown(value[i]);
      end
      if ($isunknown(value)) begin
        if (unknown_samples == 0) begin
          first_unknown = $realtime;
        end
        unknown_samples++;
      end
    end
  end

  function automatic void report();
    string kind = CONTROL ? "control" : "data";
    if (unknown_samples == 0) begin
      $display("%s %s: known in %0d samples (unknown in %0d before reset)", kind, NAME, samples, unknown_before);
    end else begin
      $display("%s %s: unknown in %0d of %0d samples from %0t, %0d of %0d bits", kind, NAME,
               unknown_samples, samples, first_unknown, $countones(unknown_bits), WIDTH);
    end
  endfunction

endmodule
