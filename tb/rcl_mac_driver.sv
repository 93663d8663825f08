module rcl_mac_driver (
  input  logic         rx_clk,
  input  logic         rst_n,
  output logic         valid,
  output logic         start,
  output logic         last,
  output logic [3:0]   empty,
  output logic         error,
  output logic [127:0] data
);

  // frames waiting, as one byte stream with lengths
  byte unsigned stream[$];
  int lengths[$];
  bit errors[$];
  bit ends[$];
  bit starts[$];

  // line rate, every frame taking its bytes and a 20-byte gap at 16 bytes per cycle
  bit rate_limited = 1;
  int gap_bytes = 20;
  bit paused = 0;
  // abandon the frame being sent when the port goes into reset, and start the next one
  // in the first cycle after the reset ends
  bit follow_reset = 0;
  // with follow_reset, start the next frame at the first edge that sees the reset released, so
  // that its start word meets the release in the port's reset synchronizer
  bit early_start = 0;

  int bank = 0;
  int remaining = 0;
  bit frame_end = 0;
  bit frame_error = 0;
  bit first_word = 0;
  bit frame_start = 0;
  bit reset_seen = 1;
  longint words_sent = 0;

  initial begin
    valid = 0;
    start = 0;
    last = 0;
    empty = 0;
    error = 0;
    data = '0;
  end

  task automatic push(input byte unsigned bytes[$], input bit bad, input bit with_end, input bit with_start = 1);
    foreach (bytes[i])
      stream.push_back(bytes[i]);
    lengths.push_back(bytes.size());
    errors.push_back(bad);
    ends.push_back(with_end);
    starts.push_back(with_start);
  endtask

  // drops the frames not yet started
  function automatic void flush();
    while (stream.size() > remaining)
      void'(stream.pop_back());
    lengths.delete();
    errors.delete();
    ends.delete();
    starts.delete();
  endfunction

  function automatic bit idle();
    return lengths.size() == 0 && remaining == 0;
  endfunction

  function automatic int queued();
    return lengths.size();
  endfunction

  always @(posedge rx_clk) begin
    bit reset_ok;
    reset_ok = rst_n && (reset_seen || early_start);
    reset_seen = rst_n;

    if (rate_limited) begin
      bank += 16;
      if (remaining == 0 && lengths.size() == 0 && bank > 16)
        bank = 16;
    end

    if (follow_reset && !rst_n) begin
      repeat (remaining)
        void'(stream.pop_front());
      remaining = 0;
      bank = 0;
    end

    valid <= 0;
    start <= 0;
    last <= 0;
    empty <= 0;
    error <= 0;

    if (remaining == 0 && lengths.size() > 0 && !paused
        && (!rate_limited || bank >= 0) && (!follow_reset || reset_ok)) begin
      remaining = lengths.pop_front();
      frame_error = errors.pop_front();
      frame_end = ends.pop_front();
      frame_start = starts.pop_front();
      first_word = 1;
      if (rate_limited)
        bank -= remaining + gap_bytes;
    end

    if (remaining > 0) begin
      logic [127:0] word;
      int bytes;
      word = '0;
      bytes = remaining > 16 ? 16 : remaining;
      for (int i = 0; i < bytes; i++)
        word[8*i +: 8] = stream.pop_front();
      for (int i = bytes; i < 16; i++)
        word[8*i +: 8] = 8'($urandom);
      remaining -= bytes;
      valid <= 1;
      start <= first_word && frame_start;
      data <= word;
      if (remaining == 0 && frame_end) begin
        last <= 1;
        empty <= 4'(16 - bytes);
        error <= frame_error;
      end else begin
        empty <= 4'($urandom);
        error <= 1'($urandom);
      end
      first_word = 0;
      words_sent++;
    end
  end

endmodule
