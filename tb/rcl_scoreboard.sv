package rcl_scoreboard_pkg;
  import rcl_bench_pkg::*;
  import rcl_ref_model_pkg::*;

  class rcl_scoreboard;
    rcl_ref_model model;
    rcl_frame open[PORTS];

    // statistics
    longint chunks;
    longint looped_chunks;
    longint line_chunks;
    int line_frames_done;
    int looped_frames_done;
    int cut_frames;
    int lost_frames;

    // start order per port, looped frames marked in bit 30
    bit log_starts;
    int start_log[PORTS][$];

    function new(rcl_ref_model model);
      this.model = model;
    endfunction

    // one cycle with prs_valid = 1
    function void chunk(logic [511:0] data, logic [63:0] meta);
      int port = int'(meta[2:0]);
      bit start = meta[3];
      bit last = meta[4];
      bit error = meta[5];
      bit looped = meta[6];
      int bytes = int'(meta[13:7]);
      rcl_frame frame = open[port];

      chunks++;
      if (looped)
        looped_chunks++;
      else
        line_chunks++;

      // metadata fields
      if (meta[63:50] != 0)
        bench_error($sformatf("port %0d: reserved metadata bits set (%h)", port, meta));
      if (bytes > 64)
        bench_error($sformatf("port %0d: chunk of %0d bytes", port, bytes));
      if (bytes == 0 && !(last && error))
        bench_error($sformatf("port %0d: empty chunk that is not a closing error chunk", port));
      if (error && !last)
        bench_error($sformatf("port %0d: error bit on a chunk that is not last", port));
      for (int i = bytes; i < 64; i++)
        if (data[8*i +: 8] !== 8'h00) begin
          bench_error($sformatf("port %0d: byte %0d is %h past the chunk's %0d bytes (meta %h)", port, i,
                                data[8*i +: 8], bytes, meta));
          break;
        end
      if (!(start && looped) && meta[49:14] != 0)
        bench_error($sformatf("port %0d: passes, offset or arrival set on a %s chunk (%h)",
                              port, looped ? "later looped" : "line", meta));

      if (start) begin
        if (frame != null) begin
          bench_error($sformatf("%s interrupted by a new frame before its end", frame.name()));
          open[port] = null;
        end
        frame = find(port, looped, data, meta);
        if (frame == null)
          return;
        frame.started = 1;
        open[port] = frame;
        if (log_starts)
          start_log[port].push_back(looped ? frame.id | (1 << 30) : frame.id);
        if (looped) begin
          if (int'(meta[15:14]) != frame.passes)
            bench_error($sformatf("%s: passes %0d, expected %0d", frame.name(), meta[15:14], frame.passes));
          if (int'(meta[25:16]) != frame.offset)
            bench_error($sformatf("%s: offset %0d, expected %0d", frame.name(), meta[25:16], frame.offset));
        end
      end else if (frame == null) begin
        bench_error($sformatf("port %0d: chunk without start outside a frame (meta %h)", port, meta));
        return;
      end

      if (frame.looped != looped)
        bench_error($sformatf("%s: looped bit changed inside the frame", frame.name()));
      if (frame.short_chunk && !(bytes == 0 && last && error))
        bench_error($sformatf("%s: a short chunk was followed by more data", frame.name()));

      // bytes
      for (int i = 0; i < bytes; i++) begin
        int index = frame.received + i;
        if (index >= frame.data.size()) begin
          bench_error($sformatf("%s: longer than expected at byte %0d", frame.name(), index));
          break;
        end
        if (data[8*i +: 8] != frame.data[index]) begin
          bench_error($sformatf("%s: byte %0d is %h, expected %h", frame.name(), index,
                                data[8*i +: 8], frame.data[index]));
          break;
        end
      end
      frame.received += bytes;
      if (!last) begin
        if (bytes != 64)
          frame.short_chunk = 1;
        return;
      end

      // frame end
      open[port] = null;
      frame.done = 1;
      if (frame.received >= frame.data.size()) begin
        if (error != frame.error)
          bench_error($sformatf("%s: error bit %0d, expected %0d", frame.name(), error, frame.error));
        if (looped)
          looped_frames_done++;
        else
          line_frames_done++;
        model.frame_done(frame);
      end else begin
        cut_frames++;
        frame.cut = 1;
        if (!frame.may_cut)
          bench_error($sformatf("%s: cut after %0d bytes", frame.name(), frame.received));
        else if (!error)
          bench_error($sformatf("%s: cut after %0d bytes without the error bit", frame.name(), frame.received));
        else if (frame.received < frame.min_bytes)
          bench_error($sformatf("%s: cut after %0d bytes, at least %0d were written before the cut",
                                frame.name(), frame.received, frame.min_bytes));
        else if (frame.received % 16 != 0)
          bench_error($sformatf("%s: cut after %0d bytes, inside a MAC word", frame.name(), frame.received));
        model.frame_cut(frame);
      end
    endfunction

    // the expected frame that a start chunk names, after the frames that it may pass
    function rcl_frame find(int port, bit looped, logic [511:0] data, logic [63:0] meta);
      int id;
      if (looped) begin
        id = int'(meta[49:26]);
      end else begin
        if (data[23:16] != 8'(8'hA0 | port)) begin
          bench_error($sformatf("port %0d: line frame with the tag of another port (%h)", port, data[31:0]));
          return null;
        end
        id = int'(data[15:0]);
      end

      for (int i = model.head(port, looped); i < model.frame_count(port, looped); i++) begin
        rcl_frame frame = model.frame_at(port, looped, i);
        if (frame.id == id) begin
          if (frame.started || frame.lost) begin
            bench_error($sformatf("%s arrived %s", frame.name(),
                                  frame.started ? "twice" : (frame.lost_by_reset ? "after a core reset" : "after a later frame")));
            return null;
          end
          return frame;
        end
        if (frame.started || frame.lost)
          continue;
        if (frame.may_lose || frame.status == LOOP_MAYBE) begin
          lost_frames++;
          model.frame_lost(frame);
        end else begin
          bench_error($sformatf("%s is missing, %s frame %0d arrived in its place",
                                frame.name(), looped ? "looped" : "line", id));
          frame.lost = 1;
        end
      end
      bench_error($sformatf("port %0d: unexpected %s frame %0d", port, looped ? "looped" : "line", id));
      return null;
    endfunction

    // the parser dropped its open frames
    function void block_reset();
      foreach (open[p])
        if (open[p] != null) begin
          open[p].lost = 1;
          open[p].lost_by_reset = 1;
          open[p] = null;
        end
      model.block_reset();
    endfunction

    // after the drain
    function void final_check();
      foreach (open[p])
        if (open[p] != null)
          bench_error($sformatf("%s never ended", open[p].name()));
      for (int p = 0; p < PORTS; p++) begin
        for (int i = model.head(p, 0); i < model.frame_count(p, 0); i++)
          settle(model.frame_at(p, 0, i));
        for (int i = model.head(p, 1); i < model.frame_count(p, 1); i++)
          settle(model.frame_at(p, 1, i));
        if (model.mac_open[p] != null && model.mac_open[p].pending() && !model.mac_open[p].started)
          model.mac_open[p].lost = 1;
      end
    endfunction

    function void settle(rcl_frame frame);
      if (!frame.pending())
        return;
      if (frame.started) begin
        bench_error($sformatf("%s never ended", frame.name()));
      end else if (frame.may_lose || frame.status == LOOP_MAYBE) begin
        lost_frames++;
        model.frame_lost(frame);
      end else if (frame == model.mac_open[frame.port]) begin
        // still being received at the MAC
        frame.lost = 1;
      end else begin
        bench_error($sformatf("%s never reached the parser", frame.name()));
        frame.lost = 1;
      end
    endfunction

  endclass

endpackage
