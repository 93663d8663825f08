module rcl_ret_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  output logic         valid,
  output logic [511:0] data,
  output logic [63:0]  meta
);

  logic [511:0] chunk_data[$];
  logic [63:0] chunk_meta[$];

  // percent of cycles in which a new chunk is offered
  int offer_percent = 100;
  // start the first chunk in the first cycle after a core reset ends
  bit follow_reset = 0;

  bit reset_seen = 1;

  initial begin
    valid = 0;
    data = '0;
    meta = '0;
  end

  task automatic push(input logic [511:0] chunk, input logic [63:0] chunk_metadata);
    chunk_data.push_back(chunk);
    chunk_meta.push_back(chunk_metadata);
  endtask

  function automatic bit idle();
    return chunk_data.size() == 0 && !valid;
  endfunction

  always @(posedge clk) begin
    bit reset_ok;
    reset_ok = rst_n && reset_seen;
    reset_seen = rst_n;

    if (valid) begin
      if (ready) begin
        void'(chunk_data.pop_front());
        void'(chunk_meta.pop_front());
        valid <= 0;
      end
    end

    // a chunk once offered stays offered until it is taken
    if (chunk_data.size() > 0 && (valid && !ready
        || (!follow_reset || reset_ok) && $urandom_range(99) < offer_percent)) begin
      valid <= 1;
      data <= chunk_data[0];
      meta <= chunk_meta[0];
    end else if (!(valid && !ready)) begin
      valid <= 0;
      data <= {16{$urandom}};
      meta <= {$urandom, $urandom};
    end
  end

endmodule
