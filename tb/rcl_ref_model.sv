package rcl_ref_model_pkg;
  import rcl_bench_pkg::*;

  typedef enum int {
    WORD_REJECT,
    WORD_UNSURE,
    WORD_RELEASE,
    WORD_ACCEPT
  } word_state_e;

  class rcl_ref_model;
    rcl_frame line_frames[PORTS][$];
    rcl_frame loop_frames[PORTS][$];

    // counter bounds since the last clear or core reset
    longint count_lo[COUNTERS];
    longint count_hi[COUNTERS];
    bit clear_open[COUNTERS];
    longint clear_events[COUNTERS];

    bit loop_enable = 1;
    bit allow_overflow = 0;

    // first frame of each list that may still be pending
    int line_head[PORTS];
    int loop_head[PORTS];

    // MAC side
    rcl_frame mac_open[PORTS];

    // return-stream ingress
    bit in_frame;
    int chunk_index;
    int cur_port;
    int cur_passes;
    int cur_strip;
    int cur_offset;
    int cur_length;
    int cur_arrival;
    int cur_chunks;
    drop_cause_e cur_cause;
    loop_status_e cur_status;
    bit cur_maybe_region;
    bit cur_maybe_context;
    byte unsigned cur_data[$];

    // statistics
    int looped_stored;
    int looped_dropped[COUNTERS];

    function new();
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
    endfunction

    // frame lists

    function int frame_count(int port, bit looped);
      return looped ? loop_frames[port].size() : line_frames[port].size();
    endfunction

    function rcl_frame frame_at(int port, bit looped, int index);
      return looped ? loop_frames[port][index] : line_frames[port][index];
    endfunction

    function int head(int port, bit looped);
      int index = looped ? loop_head[port] : line_head[port];
      while (index < frame_count(port, looped) && !frame_at(port, looped, index).pending())
        index++;
      if (looped)
        loop_head[port] = index;
      else
        line_head[port] = index;
      return index;
    endfunction

    // counters

    function void count_event(int index);
      if (clear_open[index]) begin
        clear_events[index]++;
        return;
      end
      count_lo[index]++;
      count_hi[index]++;
    endfunction

    function void count_maybe(int index);
      count_hi[index]++;
    endfunction

    // an event between the start and the end of a clearing write may land on either side of it
    function void clear_begin(int index);
      clear_open[index] = 1;
      clear_events[index] = 0;
    endfunction

    function void clear_end(int index);
      clear_open[index] = 0;
      count_lo[index] = 0;
      count_hi[index] = clear_events[index];
    endfunction

    // core reset has acted
    function void block_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = head(p, 0); i < line_frames[p].size(); i++)
          if (line_frames[p][i].pending()) begin
            line_frames[p][i].lost = 1;
            line_frames[p][i].lost_by_reset = 1;
          end
        for (int i = head(p, 1); i < loop_frames[p].size(); i++)
          if (loop_frames[p][i].pending()) begin
            loop_frames[p][i].lost = 1;
            loop_frames[p][i].lost_by_reset = 1;
          end
        mac_open[p] = null;
      end
      in_frame = 0;
      loop_enable = 1;
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
        clear_open[i] = 0;
      end
    endfunction

    // MAC words, in the order that the port samples them

    function void mac_word(int port, bit valid, bit start, bit last, int empty, bit error,
                           logic [127:0] data, word_state_e state, bit core_window);
      rcl_frame frame = mac_open[port];
      int bytes = last ? 16 - empty : 16;

      if (!valid) begin
        if (state == WORD_REJECT && frame != null) begin
          close_by_reset(frame);
          mac_open[port] = null;
        end
        return;
      end
      if (state == WORD_REJECT) begin
        if (frame != null)
          close_by_reset(frame);
        mac_open[port] = null;
        return;
      end

      if (start) begin
        int id;
        if (frame != null) begin
          // an early start closes the open frame with an error
          frame.error = 1;
          mac_open[port] = null;
        end
        id = int'(data[15:0]);
        if (data[23:16] != 8'(8'hA0 | port))
          bench_error($sformatf("bench: MAC start word of port %0d carries no frame tag", port));
        frame = new(port, 0, id);
        // a start word that meets the release of the receive reset is taken or discarded
        // together with its whole frame, so such a frame may be lost but never cut
        frame.may_lose = (state == WORD_UNSURE) || (state == WORD_RELEASE) || core_window;
        if (allow_overflow) begin
          frame.may_lose = 1;
          frame.may_cut = 1;
          frame.min_bytes = 16;
          frame.loss_counts = 1;
        end
        line_frames[port].push_back(frame);
        mac_open[port] = frame;
      end else if (frame == null) begin
        return;
      end

      if (state == WORD_UNSURE && !frame.may_cut) begin
        frame.may_cut = 1;
        frame.min_bytes = frame.data.size();
      end
      for (int i = 0; i < bytes; i++)
        frame.data.push_back(data[8*i +: 8]);
      if (last) begin
        frame.error = error;
        mac_open[port] = null;
      end
    endfunction

    // the receive logic went into reset with the frame open
    function void close_by_reset(rcl_frame frame);
      if (!frame.may_cut) begin
        frame.may_cut = 1;
        frame.min_bytes = frame.data.size();
      end
      frame.error = 1;
    endfunction

    // region and context room of a port, as bounds

    function int chunks_seen(rcl_frame frame);
      return (frame.received + 63) / 64;
    endfunction

    function void room_bounds(int port, output int upper_chunks, output int lower_chunks,
                              output int upper_frames, output int lower_frames);
      upper_chunks = 0;
      lower_chunks = 0;
      upper_frames = 0;
      lower_frames = 0;
      for (int i = head(port, 1); i < loop_frames[port].size(); i++) begin
        rcl_frame frame = loop_frames[port][i];
        if (!frame.pending() || frame.status == LOOP_DROPPED)
          continue;
        upper_chunks += frame.stored_chunks;
        upper_frames++;
        if (frame.status == LOOP_STORED) begin
          int left = frame.stored_chunks - frame.header_chunks - chunks_seen(frame);
          lower_chunks += left > 0 ? left : 0;
          lower_frames++;
        end
      end
      lower_chunks -= IN_FLIGHT_CHUNKS;
      lower_frames -= IN_FLIGHT_CHUNKS + 1;
    endfunction

    // true when a frame of this many chunks is certain to find room
    function bit can_offer(int port, int chunks);
      int upper_chunks, lower_chunks, upper_frames, lower_frames;
      room_bounds(port, upper_chunks, lower_chunks, upper_frames, lower_frames);
      return upper_chunks + chunks <= REGION_CHUNKS && upper_frames < CONTEXT_ENTRIES;
    endfunction

    // return-stream chunks, in the order of their transfers

    function void ret_chunk(logic [511:0] data, logic [63:0] meta);
      bit start = meta[0];
      bit last = meta[1];
      bit expected_last;

      if (start) begin
        if (in_frame)
          finish_frame(1);
        open_frame(meta);
      end else begin
        if (!in_frame)
          return;
        chunk_index++;
      end
      for (int i = 0; i < 64; i++)
        cur_data.push_back(data[8*i +: 8]);

      expected_last = (chunk_index == cur_chunks - 1);
      if (last) begin
        bit bad = !expected_last;
        if (!start && int'(meta[7:2]) + 1 != cur_length - 64 * (cur_chunks - 1))
          bad = 1;
        finish_frame(bad);
      end else if (expected_last || chunk_index >= cur_chunks) begin
        finish_frame(1);
      end
    endfunction

    function void open_frame(logic [63:0] meta);
      int upper_chunks, lower_chunks, upper_frames, lower_frames;
      bit region_fits, region_full, context_fits, context_full;

      in_frame = 1;
      chunk_index = 0;
      cur_data.delete();
      cur_port = int'(meta[4:2]);
      cur_passes = int'(meta[6:5]);
      cur_strip = int'(meta[14:7]);
      cur_offset = int'(meta[24:15]);
      cur_length = int'(meta[35:25]);
      cur_arrival = int'(meta[59:36]);
      cur_chunks = (cur_length + 63) / 64;
      if (cur_chunks == 0)
        cur_chunks = 1;
      cur_status = LOOP_STORED;
      cur_maybe_region = 0;
      cur_maybe_context = 0;
      cur_cause = CAUSE_NONE;

      if (!loop_enable)
        cur_cause = CAUSE_DISABLED;
      else if (cur_passes >= 3)
        cur_cause = CAUSE_PASSES;
      else if (cur_length > MAX_STORED_BYTES)
        cur_cause = CAUSE_LENGTH;
      else if (cur_strip >= cur_length)
        cur_cause = CAUSE_STRIP;
      if (cur_cause != CAUSE_NONE)
        return;

      room_bounds(cur_port, upper_chunks, lower_chunks, upper_frames, lower_frames);
      region_fits = REGION_CHUNKS - upper_chunks >= cur_chunks;
      region_full = REGION_CHUNKS - lower_chunks < cur_chunks;
      context_fits = upper_frames < CONTEXT_ENTRIES;
      context_full = lower_frames >= CONTEXT_ENTRIES;
      if (region_full) begin
        cur_cause = CAUSE_REGION;
      end else if (!region_fits) begin
        cur_status = LOOP_MAYBE;
        cur_maybe_region = 1;
        cur_maybe_context = !context_fits;
      end else if (context_full) begin
        cur_cause = CAUSE_CONTEXT;
      end else if (!context_fits) begin
        cur_status = LOOP_MAYBE;
        cur_maybe_context = 1;
      end
    endfunction

    function void finish_frame(bit framing_fault);
      rcl_frame frame;
      in_frame = 0;
      if (cur_cause != CAUSE_NONE) begin
        count_event(CNT_DROP + int'(cur_cause));
        looped_dropped[int'(cur_cause)]++;
        return;
      end
      if (framing_fault) begin
        // a frame that may also have met a full region or context counts one of those causes
        if (cur_status == LOOP_MAYBE) begin
          count_maybe(CNT_DROP + int'(CAUSE_FRAMING));
          if (cur_maybe_region)
            count_maybe(CNT_DROP + int'(CAUSE_REGION));
          if (cur_maybe_context)
            count_maybe(CNT_DROP + int'(CAUSE_CONTEXT));
        end else begin
          count_event(CNT_DROP + int'(CAUSE_FRAMING));
          looped_dropped[int'(CAUSE_FRAMING)]++;
        end
        return;
      end

      frame = new(cur_port, 1, cur_arrival);
      for (int i = cur_strip; i < cur_length; i++)
        frame.data.push_back(cur_data[i]);
      frame.passes = (cur_passes + 1) % 4;
      frame.offset = (cur_offset + cur_strip) % 1024;
      frame.arrival = cur_arrival;
      frame.status = cur_status;
      frame.maybe_region = cur_maybe_region;
      frame.maybe_context = cur_maybe_context;
      frame.stored_chunks = cur_chunks;
      frame.header_chunks = cur_strip / 64;
      loop_frames[cur_port].push_back(frame);
      if (cur_status == LOOP_STORED) begin
        count_event(CNT_LOOP_IN);
        looped_stored++;
      end else begin
        count_maybe(CNT_LOOP_IN);
        if (cur_maybe_region)
          count_maybe(CNT_DROP + int'(CAUSE_REGION));
        if (cur_maybe_context)
          count_maybe(CNT_DROP + int'(CAUSE_CONTEXT));
      end
    endfunction

    // outcomes found at the parser pins

    function void frame_done(rcl_frame frame);
      if (frame.looped) begin
        count_event(CNT_LOOP_OUT);
        if (frame.status == LOOP_MAYBE) begin
          frame.status = LOOP_STORED;
          count_lo[CNT_LOOP_IN]++;
          looped_stored++;
        end
      end
    endfunction

    function void frame_cut(rcl_frame frame);
      if (frame.loss_counts)
        count_event(CNT_RX_DROP + frame.port);
    endfunction

    function void frame_lost(rcl_frame frame);
      frame.lost = 1;
      if (frame.lost_by_reset)
        return;
      if (!frame.looped && frame.loss_counts)
        count_event(CNT_RX_DROP + frame.port);
      if (frame.looped && frame.status == LOOP_MAYBE) begin
        frame.status = LOOP_DROPPED;
        // a frame that could only have met one of the two limits counts exactly there
        if (frame.maybe_region && !frame.maybe_context) begin
          count_lo[CNT_DROP + int'(CAUSE_REGION)]++;
          looped_dropped[int'(CAUSE_REGION)]++;
        end else if (frame.maybe_context && !frame.maybe_region) begin
          count_lo[CNT_DROP + int'(CAUSE_CONTEXT)]++;
          looped_dropped[int'(CAUSE_CONTEXT)]++;
        end
      end
    endfunction

  endclass

endpackage
