--- a/tb/txc_ring_master.sv
+++ b/tb/txc_ring_master.sv
@@ -53,12 +53,30 @@ module txc_ring_master
   // edge after a write. Reads on consecutive edges pin the done edge; sparser reads allow any
   // edge between their bounds. Before the first core reset the core is undefined, and so is
   // config_current, which is not judged then.
+  // A write or done edge that falls inside the window of an earlier one meets a transfer in
+  // flight, and its window is 11 edges. So is that of a write taken while an invalidate is open
+  // with its done edge not ruled out before the write, because the edge after a done edge may
+  // hold the write and no read then shows done.
+  // A CMD write of 1 taken 1 to 7 edges after a done edge can wait for the transfer that clears
+  // the request in the core, which starts at most 7 edges after done, and its window is 17
+  // edges. The ring cannot see that transfer start, so every such write is given 17, and so is
+  // a write of 1 taken near the done edge of an open invalidate as above.
   localparam int WINDOW_EDGES = 10;
+  localparam int IN_FLIGHT_EDGES = 11;
+  localparam int WAIT_EDGES = 17;
+  localparam int CLEAR_START_EDGES = 7;
   localparam int CORE_RELOAD_EDGES = 12;
   longint  write_edges [$];               // edges that took a write of CTRL or CMD
   longint  cmd_write_edges [$];           // edges that took a write of CMD
   longint  done_low [$];                  // bounds on each edge that set invalidate_done
   longint  done_high [$];
+  longint  write_ends [$];                // first state edge that must read 1, per write
+  longint  done_ends [$];
+  bit      write_in_flight [$];
+  bit      write_waits [$];               // a CMD write of 1 that may wait for the clearing transfer
+  bit      write_near_done [$];           // the open invalidate may have been done before the write
+  bit      write_request [$];             // a CMD write of 1
+  bit      done_in_flight [$];
   bit      ring_reset_excuse = 1'b1;
   longint  core_excuse_from = -1;
   longint  core_excuse_until = -1;
@@ -72,6 +90,14 @@ module txc_ring_master
   longint  done_edges_exact = 0;          // done edges pinned to one edge by the reads
   longint  done_edges_seen = 0;
   longint  widest_done_bound = 0;
+  longint  latest_zero = 0;               // latest read of config_current 0, in edges after its write or done edge
+  longint  latest_zero_in_flight = 0;     // the same where a transfer was in flight at that edge
+  bit      latest_from_done = 1'b0;       // and that edge set invalidate_done
+  longint  latest_zero_waiting = 0;       // the same after a CMD write of 1 that may wait
+  longint  latest_zero_outside = 0;       // the same for reads of 0 outside every window
+  longint  writes_in_flight = 0;
+  longint  writes_waiting = 0;
+  longint  dones_in_flight = 0;
 
   initial begin
     ring_in_valid = 1'b0;
@@ -99,17 +125,87 @@ module txc_ring_master
   // WINDOW BOOKKEEPING
   function automatic void forget_windows();
     write_edges.delete();
+    write_near_done.delete();
+    write_request.delete();
+    write_waits.delete();
     cmd_write_edges.delete();
     done_low.delete();
     done_high.delete();
+    write_ends.delete();
+    done_ends.delete();
+    write_in_flight.delete();
+    done_in_flight.delete();
     invalidate_open = 1'b0;
   endfunction
 
+  // Some edge from low to high lies after one of the first count events and inside its window.
+  function automatic bit inside_window(ref longint starts [$], ref longint ends [$], input int count, input longint low,
+                                       input longint high);
+    for (int k = count - 1; k >= 0; k--) begin
+      if (ends[k] <= low)
+        break;
+      if (starts[k] < high)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Only the windows already worked out, those of writes before write_count and of done edges
+  // before done_count, are asked.
+  function automatic bit met_in_flight(longint low, longint high, int write_count, int done_count);
+    return inside_window(write_edges, write_ends, write_count, low, high) || inside_window(done_low, done_ends, done_count, low, high);
+  endfunction
+
+  // Some done edge among the first done_count may lie 1 to CLEAR_START_EDGES edges before
+  // ring_edge.
+  function automatic bit after_done(longint ring_edge, int done_count);
+    for (int k = done_count - 1; k >= 0; k--) begin
+      if (done_high[k] < ring_edge - CLEAR_START_EDGES)
+        break;
+      if (done_low[k] < ring_edge)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // The windows in time order, writes ahead of a done edge at the same edge.
+  function automatic void refresh_windows();
+    int  w;
+    int  d;
+    bit  in_flight;
+    bit  waits;
+    w = 0;
+    d = 0;
+    write_ends.delete();
+    done_ends.delete();
+    write_in_flight.delete();
+    write_waits.delete();
+    done_in_flight.delete();
+    while (w < write_edges.size() || d < done_low.size()) begin
+      if (d >= done_low.size() || (w < write_edges.size() && write_edges[w] <= done_low[d])) begin
+        in_flight = write_near_done[w] || met_in_flight(write_edges[w], write_edges[w], w, d);
+        waits = write_request[w] && (write_near_done[w] || after_done(write_edges[w], d));
+        write_in_flight.push_back(in_flight);
+        write_waits.push_back(waits);
+        write_ends.push_back(write_edges[w] + (waits ? WAIT_EDGES : in_flight ? IN_FLIGHT_EDGES : WINDOW_EDGES));
+        w++;
+      end else begin
+        in_flight = met_in_flight(done_low[d], done_high[d], w, d);
+        done_in_flight.push_back(in_flight);
+        done_ends.push_back(done_high[d] + (in_flight ? IN_FLIGHT_EDGES : WINDOW_EDGES));
+        d++;
+      end
+    end
+  endfunction
+
   function automatic void note_taken(packet_t packet);
     if (packet.address[15:8] != node_id || !packet.write)
       return;
-    if (packet.address[7:0] == REG_CTRL || packet.address[7:0] == REG_CMD)
+    if (packet.address[7:0] == REG_CTRL || packet.address[7:0] == REG_CMD) begin
       write_edges.push_back(cycle);
+      write_near_done.push_back(invalidate_open && open_low < cycle);
+      write_request.push_back(packet.address[7:0] == REG_CMD && packet.data[0]);
+    end
     if (packet.address[7:0] == REG_CMD) begin
       cmd_write_edges.push_back(cycle);
       if (packet.data[0] && !invalidate_open) begin
@@ -118,10 +214,29 @@ module txc_ring_master
         open_low = cycle + 1;
       end
     end
-    while (write_edges.size() > 64)
+    while (write_edges.size() > 64) begin
       void'(write_edges.pop_front());
+      void'(write_near_done.pop_front());
+      void'(write_request.pop_front());
+    end
     while (cmd_write_edges.size() > 64)
       void'(cmd_write_edges.pop_front());
+    refresh_windows();
+    if (packet.address[7:0] == REG_CTRL || packet.address[7:0] == REG_CMD) begin
+      if (write_waits[write_waits.size() - 1])
+        writes_waiting++;
+      else if (write_in_flight[write_in_flight.size() - 1])
+        writes_in_flight++;
+    end
+  endfunction
+
+  // Class of the write taken at ring_edge, as the reads so far place it: 0 alone, 1 with a
+  // transfer in flight, 2 a CMD write of 1 that may wait, -1 for no such write.
+  function automatic int write_class(longint ring_edge);
+    foreach (write_edges[k])
+      if (write_edges[k] == ring_edge)
+        return write_waits[k] ? 2 : write_in_flight[k] ? 1 : 0;
+    return -1;
   endfunction
 
   // The read at edge taken shows done (or CMD.invalidate clear) for the open invalidate.
@@ -135,6 +250,13 @@ module txc_ring_master
     end
     done_low.push_back(open_low);
     done_high.push_back(taken - 1);
+    while (done_low.size() > 64) begin
+      void'(done_low.pop_front());
+      void'(done_high.pop_front());
+    end
+    refresh_windows();
+    if (done_in_flight[done_in_flight.size() - 1])
+      dones_in_flight++;
     invalidate_open = 1'b0;
     done_edges_seen++;
     if (taken - 1 == open_low)
@@ -165,25 +287,72 @@ module txc_ring_master
     return core_first_low < 0 || state_edge < core_first_low;
   endfunction
 
+  // Also keeps the latest edge, counted from the write or done edge that allows the 0.
   function automatic bit zero_allowed(longint state_edge);
+    longint nearest;
+    bit     in_flight;
+    bit     waits;
+    bit     allowed;
+    bit     from_done;
     if (before_core_reset(state_edge) || ring_reset_excuse || in_core_reset(state_edge))
       return 1'b1;
+    allowed = 1'b0;
+    nearest = 0;
+    in_flight = 1'b0;
+    waits = 1'b0;
+    from_done = 1'b0;
     foreach (write_edges[k])
-      if (state_edge >= write_edges[k] && state_edge < write_edges[k] + WINDOW_EDGES)
-        return 1'b1;
+      if (state_edge >= write_edges[k] && state_edge < write_ends[k] && (!allowed || write_edges[k] > nearest)) begin
+        allowed = 1'b1;
+        nearest = write_edges[k];
+        in_flight = write_in_flight[k];
+        waits = write_waits[k];
+        from_done = 1'b0;
+      end
     foreach (done_low[k])
-      if (state_edge >= done_low[k] && state_edge < done_high[k] + WINDOW_EDGES)
-        return 1'b1;
-    return 1'b0;
+      if (state_edge >= done_low[k] && state_edge < done_ends[k] && (!allowed || done_high[k] > nearest)) begin
+        allowed = 1'b1;
+        nearest = done_high[k] > state_edge ? state_edge : done_high[k];
+        in_flight = done_in_flight[k];
+        waits = 1'b0;
+        from_done = 1'b1;
+      end
+    if (allowed && waits && state_edge + 1 - nearest > latest_zero_waiting)
+      latest_zero_waiting = state_edge + 1 - nearest;
+    if (allowed && !waits && in_flight && state_edge + 1 - nearest > latest_zero_in_flight) begin
+      latest_zero_in_flight = state_edge + 1 - nearest;
+      latest_from_done = from_done;
+    end
+    if (allowed && !waits && !in_flight && state_edge + 1 - nearest > latest_zero)
+      latest_zero = state_edge + 1 - nearest;
+    if (!allowed) begin
+      foreach (write_edges[k])
+        if (write_edges[k] <= state_edge && write_edges[k] > nearest)
+          nearest = write_edges[k];
+      foreach (done_high[k])
+        if (done_high[k] <= state_edge && done_high[k] > nearest)
+          nearest = done_high[k];
+      if (nearest > 0 && state_edge + 1 - nearest > latest_zero_outside)
+        latest_zero_outside = state_edge + 1 - nearest;
+    end
+    return allowed;
   endfunction
 
   function automatic string last_events();
     string text;
     text = "no write";
-    if (write_edges.size() != 0)
+    if (write_edges.size() != 0) begin
       text = $sformatf("last write at edge %0d", write_edges[write_edges.size() - 1]);
-    if (done_high.size() != 0)
+      if (write_waits[write_waits.size() - 1])
+        text = {text, ", a CMD write of 1 that may wait"};
+      else if (write_in_flight[write_in_flight.size() - 1])
+        text = {text, " with a transfer in flight"};
+    end
+    if (done_high.size() != 0) begin
       text = {text, $sformatf(", last done edge %0d to %0d", done_low[done_low.size() - 1], done_high[done_high.size() - 1])};
+      if (done_in_flight[done_in_flight.size() - 1])
+        text = {text, " with a transfer in flight"};
+    end
     return text;
   endfunction
 
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -299,6 +299,31 @@ module txc_tb;
       void'(count_history.pop_front());
   end
 
+  // REQ_READY EDGES
+  // The core edge that launched each change of req_ready, and the edge of the last quad taken.
+  realtime core_edge_time = 0.0;
+  realtime ready_rises [$];
+  realtime ready_falls [$];
+  realtime quad_taken_time = -1.0;
+
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    if (req_valid && req_ready)
+      quad_taken_time = $realtime;
+  end
+
+  always @(posedge req_ready) begin
+    ready_rises.push_back(core_edge_time);
+    if (ready_rises.size() > 64)
+      void'(ready_rises.pop_front());
+  end
+
+  always @(negedge req_ready) begin
+    ready_falls.push_back(core_edge_time);
+    if (ready_falls.size() > 64)
+      void'(ready_falls.pop_front());
+  end
+
   always @(posedge core_clk) begin
     cycle++;
     if (cycle > watchdog_cycles && !finished) begin
@@ -3644,6 +3669,508 @@ module txc_tb;
       expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0003, {"STATUS while the ", where, " waits for fills"});
     endtask
 
+    // INVALIDATE DONE BOUND
+    // The core sets its done flag one core edge before req_ready rises again. A read of CMD or
+    // STATUS taken more than 10 ring cycles after that edge must show the invalidate done, and
+    // no read may show it before that edge.
+    int done_edges_lone [$];              // ring edges from the write of 1 to the done edge
+
+    function automatic realtime edge_after(realtime edges [$], realtime after);
+      foreach (edges[k])
+        if (edges[k] > after)
+          return edges[k];
+      return -1.0;
+    endfunction
+
+    // The core edge that set the done flag of the invalidate written at written, -1 until then.
+    function automatic realtime done_flag_after(realtime written);
+      realtime fall;
+      realtime rise;
+      fall = edge_after(ready_falls, written);
+      if (fall < 0.0)
+        return -1.0;
+      rise = edge_after(ready_rises, fall);
+      return rise < 0.0 ? -1.0 : rise - core_period;
+    endfunction
+
+    function automatic bit shows_done(logic [7:0] offset, logic [31:0] value);
+      return offset == REG_CMD ? !value[0] : value[0];
+    endfunction
+
+    // Fails and returns 1 when the read breaks the bound, so a stream can stop judging.
+    function automatic bit judge_done_read(logic [7:0] offset, logic [31:0] value, realtime taken, realtime flag, string where);
+      string name;
+      name = offset == REG_CMD ? "CMD.invalidate" : "STATUS.invalidate_done";
+      if (shows_done(offset, value) && (flag < 0.0 || taken <= flag)) begin
+        fail($sformatf("%s: %s reads %0d at ring edge %0.3f ns, before the core set its done flag", where, name, value[0], taken));
+        return 1'b1;
+      end
+      if (!shows_done(offset, value) && flag >= 0.0 && taken - flag > 10.0 * RING_PERIOD) begin
+        fail($sformatf("%s: %s reads %0d at ring edge %0.3f ns, %0.2f ring cycles after the core set its done flag (%0.2f after req_ready rose)",
+                       where, name, value[0], taken, (taken - flag) / RING_PERIOD, (taken - flag - core_period) / RING_PERIOD));
+        return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // REQ_READY AFTER A WRITE OF 1
+    // Once the core holds the request, req_ready is low from its next core edge on. The core
+    // edge that launched the fall must therefore come within the bound of the write's class
+    // (alone, with a transfer in flight, or a write that may wait for the clearing transfer)
+    // and one core cycle of the ring edge that took the write. Writes taken while req_ready
+    // was low are counted and not judged.
+    int    ready_bounds [3] = '{8, 9, 15};
+    string ready_classes [3] = '{"alone", "with a transfer in flight", "that may wait"};
+    real   ready_worst [3] = '{-1.0, -1.0, -1.0};
+    int    ready_judged [3] = '{0, 0, 0};
+    int    ready_low_writes = 0;
+
+    function automatic realtime last_before(realtime edges [$], realtime at);
+      realtime last;
+      last = -1.0;
+      foreach (edges[k])
+        if (edges[k] < at)
+          last = edges[k];
+      return last;
+    endfunction
+
+    function automatic void judge_ready_fall(realtime written, longint ring_edge, string where);
+      int      kind;
+      realtime fall;
+      real     delay;
+      if (last_before(ready_falls, written) > last_before(ready_rises, written)) begin
+        ready_low_writes++;
+        return;
+      end
+      kind = ring.write_class(ring_edge);
+      fall = edge_after(ready_falls, written);
+      if (kind < 0) begin
+        fail($sformatf("%s: the ring master kept no window for the write of 1 at ring edge %0d", where, ring_edge));
+        return;
+      end
+      if (fall < 0.0) begin
+        fail($sformatf("%s: req_ready did not fall after the write of 1 at %0.3f ns", where, written));
+        return;
+      end
+      delay = (fall - written) / RING_PERIOD;
+      ready_judged[kind]++;
+      if (delay > ready_worst[kind])
+        ready_worst[kind] = delay;
+      // Half a picosecond covers the rounding of the two times.
+      if (fall - written > ready_bounds[kind] * RING_PERIOD + core_period + 0.0005)
+        fail($sformatf("%s: req_ready fell from the core edge at %0.3f ns, %0.2f ring cycles after the write of 1 %s at %0.3f ns, past %0d ring cycles and a core cycle",
+                       where, fall, delay, ready_classes[kind], written, ready_bounds[kind]));
+    endfunction
+
+    function automatic bit ctrl_due(int slot, int period);
+      if (period <= 0)
+        return 1'b0;
+      return slot % period == 0;
+    endfunction
+
+    function automatic packet_t read_of(logic [7:0] offset);
+      return {1'b0, 1'b0, node_id, offset, random32()};
+    endfunction
+
+    function automatic packet_t write_of(logic [7:0] offset, logic [31:0] value);
+      return {1'b1, 1'b0, node_id, offset, value};
+    endfunction
+
+    // Waits for the next packet of a stream and gives the time of the edge that took it. Every
+    // packet of a stream must be taken at the edge after the one before it.
+    task automatic await_in_stream(int tag, ref longint last_edge, output packet_t seen, output realtime taken, input string where);
+      bit ok;
+      ring.await(tag, seen, ok);
+      if (!ok)
+        fail($sformatf("%s: ring packet %0d was lost", where, tag));
+      taken = ring.accepted_time.exists(tag) ? ring.accepted_time[tag] : -1.0;
+      if (ring.accepted_cycle.exists(tag)) begin
+        if (last_edge >= 0 && ring.accepted_cycle[tag] != last_edge + 1)
+          fail($sformatf("%s: ring packet %0d taken %0d edges after the one before it", where, tag, ring.accepted_cycle[tag] - last_edge));
+        last_edge = ring.accepted_cycle[tag];
+      end
+      ring.accepted_time.delete(tag);
+    endtask
+
+    // Version 5.046 of Verilator folded a counter that a nested loop kept across calls of these
+    // tasks to its first value, so the loops that call them are flat.
+    real stream_delay;                    // results of the last done_stream
+    int  stream_done_edge;
+
+    // A write of 1 to CMD, then reads of offset at the ring edges that follow until done has
+    // been read and 14 reads more. With period above 0, CTRL is written with its own value at
+    // every period-th edge instead, until done has been read or 30 ring cycles past the bound.
+    // Gives the ring cycles from req_ready rising to the first read of done, and from the write
+    // to the edge that set done, as the reads pin it. With lead above 0, CTRL is written lead
+    // edges before the write of 1, with reads of offset between.
+
+    task automatic done_stream(logic [7:0] offset, int period, string where, input int lead = 0);
+      int          tags [$];
+      bit          writes [$];
+      packet_t     seen;
+      realtime     taken;
+      realtime     written;
+      realtime     flag;
+      realtime     first_done;
+      longint      last_edge;
+      int          slot;
+      int          after;
+      int          tag;
+      bit          is_write;
+      bit          writing;
+      bit          broken;
+      int          pinned_edge;
+      longint      write_edge;
+      last_edge = -1;
+      first_done = -1.0;
+      broken = 1'b0;
+      writing = period > 0;
+      after = -1;
+      pinned_edge = -1;
+      if (lead > 0)
+        tags.push_back(ring.post(write_of(REG_CTRL, ctrl_value())));
+      for (int s = 1; s < lead; s++)
+        tags.push_back(ring.post(read_of(offset)));
+      tags.push_back(ring.post(write_of(REG_CMD, 32'h1)));
+      writes.push_back(1'b1);
+      for (slot = 1; slot < 4; slot++) begin
+        is_write = writing && ctrl_due(slot, period);
+        tags.push_back(ring.post(is_write ? write_of(REG_CTRL, ctrl_value()) : read_of(offset)));
+        writes.push_back(is_write);
+      end
+      for (int s = 0; s < lead; s++)
+        await_in_stream(tags.pop_front(), last_edge, seen, taken, where);
+      await_in_stream(tags.pop_front(), last_edge, seen, written, where);
+      write_edge = last_edge;
+      void'(writes.pop_front());
+      while (tags.size() != 0) begin
+        tag = tags.pop_front();
+        is_write = writes.pop_front();
+        await_in_stream(tag, last_edge, seen, taken, where);
+        flag = done_flag_after(written);
+        if (!is_write) begin
+          if (!broken)
+            broken = judge_done_read(offset, seen.data, taken, flag, where);
+          if (shows_done(offset, seen.data) && after < 0) begin
+            after = 0;
+            first_done = taken;
+            pinned_edge = $rtoi((taken - written) / RING_PERIOD + 0.5) - 1;
+          end
+        end
+        if (after >= 0)
+          after++;
+        if (writing && (after >= 0 || (flag >= 0.0 && $realtime - flag > 40.0 * RING_PERIOD)))
+          writing = 1'b0;
+        if (after < 14 && slot < 400) begin
+          is_write = writing && ctrl_due(slot, period);
+          tags.push_back(ring.post(is_write ? write_of(REG_CTRL, ctrl_value()) : read_of(offset)));
+          writes.push_back(is_write);
+          slot++;
+        end
+      end
+      flag = done_flag_after(written);
+      stream_done_edge = pinned_edge;
+      stream_delay = -1.0;
+      if (flag < 0.0)
+        fail($sformatf("%s: req_ready did not fall and rise again after the write of CMD", where));
+      else if (first_done < 0.0)
+        fail($sformatf("%s: the invalidate was not read done in %0d ring edges", where, slot));
+      else
+        stream_delay = (first_done - flag - core_period) / RING_PERIOD;
+      judge_ready_fall(written, write_edge, where);
+    endtask
+
+    // Lone invalidates on the idle block at random phases, CMD and STATUS read in turn.
+    task automatic lone_invalidates(int count);
+      real worst [2];
+      int  which;
+      worst = '{-1.0, -1.0};
+      for (int k = 0; k < count; k++) begin
+        which = k % 2;
+        core_cycles(random_below(70));
+        done_stream(which ? REG_STATUS : REG_CMD, 0, $sformatf("lone invalidate %0d", k));
+        if (stream_delay > worst[which])
+          worst[which] = stream_delay;
+        if (stream_done_edge > 0)
+          done_edges_lone.push_back(stream_done_edge);
+      end
+      $display("NOTE lone invalidates: at most %0.2f ring cycles from req_ready rising to CMD.invalidate 0 and %0.2f to invalidate_done 1 (%0d invalidates, reads on every edge)",
+               worst[0], worst[1], count);
+    endtask
+
+    // A write of 1 on the idle block 1 to 5 edges after a CTRL write, whose transfer is then in
+    // flight.
+    task automatic invalidates_after_ctrl_write(int count);
+      real worst;
+      worst = -1.0;
+      for (int k = 0; k < count; k++) begin
+        core_cycles(random_below(70));
+        done_stream(k % 2 ? REG_STATUS : REG_CMD, 0, $sformatf("invalidate after a CTRL write, %0d", k), 1 + k % 5);
+        if (stream_delay > worst)
+          worst = stream_delay;
+      end
+      $display("NOTE invalidates after a CTRL write: at most %0.2f ring cycles from req_ready rising to done (%0d invalidates, 1 to 5 edges after the write)",
+               worst, count);
+    endtask
+
+    // CTRL written with its own value every period-th edge while the invalidate waits, with
+    // CMD and STATUS read in turn, 2 * rounds invalidates for each period.
+    task automatic invalidates_under_ctrl_writes(int rounds);
+      int    periods [9] = '{3, 4, 5, 6, 8, 10, 12, 16, 20};
+      real   worst [2];
+      real   period_worst [9];
+      int    latest;
+      int    period;
+      int    which;
+      string text;
+      worst = '{-1.0, -1.0};
+      period_worst = '{default: -1.0};
+      latest = 0;
+      for (int k = 0; k < 9 * 2 * rounds; k++) begin
+        period = k / (2 * rounds);
+        which = k % 2;
+        core_cycles(random_below(70));
+        done_stream(which ? REG_STATUS : REG_CMD, periods[period],
+                    $sformatf("invalidate under CTRL writes every %0d edges, %0d", periods[period], k % (2 * rounds)));
+        if (stream_delay > worst[which])
+          worst[which] = stream_delay;
+        if (stream_delay > period_worst[period])
+          period_worst[period] = stream_delay;
+        if (stream_done_edge > latest)
+          latest = stream_done_edge;
+      end
+      text = "";
+      foreach (periods[p])
+        text = {text, $sformatf(" %0d:%0.2f", periods[p], period_worst[p])};
+      $display("NOTE invalidates under CTRL writes: at most %0.2f ring cycles from req_ready rising to CMD.invalidate 0 and %0.2f to invalidate_done 1, done edge at most %0d edges after the write (%0d invalidates)",
+               worst[0], worst[1], latest, 2 * rounds * 9);
+      $display("NOTE invalidates under CTRL writes, worst by period:%s", text);
+    endtask
+
+    // WRITE OF 1 AROUND THE DONE EDGE
+    // STATUS is read on every edge up to the second write of 1, so the read at the edge after
+    // the done edge pins it when the read before shows 0, and the write is then known to come k
+    // edges after it. With one packet an edge, a write at the done edge or the edge after it
+    // leaves no read between, and is judged by what follows: a second invalidate, or the write
+    // merged, with no line invalidated and done set again later.
+    typedef struct {
+      int k_low;                          // edges from the done edge to the write, as pinned
+      int k_high;
+      bit in_flight;                      // config_current read 0 at the done edge
+      bit second;                         // req_ready fell again after the write
+      int done_slot;                      // the done edge as far as the reads show it, 0 if not
+    } second_write_t;
+
+    second_write_t result;                // of the last write_around_done
+
+    // The first write of 1 is at slot 0, CTRL is written with its own value at ctrl_slot (none
+    // if 0) and the second write of 1 at second_slot. After it STATUS alone or STATUS and CMD in
+    // turn are read. The quad of fresh lines is offered once req_ready has fallen for the first
+    // invalidate, so it is taken between the two.
+    task automatic write_around_done(int ctrl_slot, int second_slot, bit status_only, string where);
+      logic [29:0] fresh [$];
+      quad_t       quad;
+      int          tags [$];
+      logic [7:0]  kinds [$];             // offset read, 0xFF for a write, 0xFE for the second write of 1
+      logic [7:0]  offsets [$];
+      logic [31:0] values [$];
+      realtime     times [$];
+      packet_t     seen;
+      realtime     taken;
+      realtime     written;
+      realtime     second_written;
+      realtime     flag;
+      realtime     rise;
+      realtime     fall;
+      longint      last_edge;
+      longint      first_edge;
+      longint      second_edge;
+      int          slot;
+      int          after;
+      int          first;
+      bit          pushed;
+      bit          broken;
+      logic [7:0]  kind;
+      for (int s = 0; s < 4; s++)
+        fresh.push_back(fresh_line(s, random_below(32)));
+      quad = four_requests(fresh[0], fresh[1], fresh[2], fresh[3], random_selects());
+      last_edge = -1;
+      pushed = 1'b0;
+      broken = 1'b0;
+      after = -1;
+      second_written = -1.0;
+      result = '{default: 0};
+      tags.push_back(ring.post(write_of(REG_CMD, 32'h1)));
+      kinds.push_back(8'hFF);
+      slot = 1;
+      while (1'b1) begin
+        while (tags.size() < 4 && after < 14 && slot < 300) begin
+          if (slot == ctrl_slot) begin
+            tags.push_back(ring.post(write_of(REG_CTRL, ctrl_value())));
+            kinds.push_back(8'hFF);
+          end else if (slot == second_slot) begin
+            tags.push_back(ring.post(write_of(REG_CMD, 32'h1)));
+            kinds.push_back(8'hFE);
+          end else begin
+            kind = slot < second_slot || status_only || slot % 2 == 0 ? REG_STATUS : REG_CMD;
+            tags.push_back(ring.post(read_of(kind)));
+            kinds.push_back(kind);
+          end
+          slot++;
+        end
+        if (tags.size() == 0)
+          break;
+        kind = kinds.pop_front();
+        await_in_stream(tags.pop_front(), last_edge, seen, taken, where);
+        offsets.push_back(kind);
+        values.push_back(seen.data);
+        times.push_back(taken);
+        if (times.size() == 1) begin
+          written = taken;
+          first_edge = last_edge;
+        end
+        if (kind == 8'hFE) begin
+          second_written = taken;
+          second_edge = last_edge;
+        end
+        if (!pushed && edge_after(ready_falls, written) >= 0.0) begin
+          send(quad);
+          pushed = 1'b1;
+        end
+        flag = done_flag_after(written);
+        if (kind != 8'hFF && kind != 8'hFE) begin
+          if (second_written < 0.0 && !broken)
+            broken = judge_done_read(kind, seen.data, taken, flag, where);
+          if (second_written >= 0.0 && shows_done(kind, seen.data) && after < 0)
+            after = 0;
+        end
+        if (after >= 0)
+          after++;
+      end
+      if (after < 0)
+        fail($sformatf("%s: not read done in %0d ring edges after the second write of 1", where, slot));
+
+      // DONE EDGE OF THE FIRST INVALIDATE
+      first = -1;
+      for (int s = 1; s < second_slot && s < values.size(); s++)
+        if (offsets[s] == REG_STATUS && values[s][0]) begin
+          first = s;
+          break;
+        end
+      result.k_low = -99;
+      result.k_high = 99;
+      for (int s = (first < 0 ? second_slot : first) - 1; s >= 1; s--)
+        if (offsets[s] == REG_STATUS) begin
+          result.k_high = second_slot - s;
+          if (first >= 0 && s == first - 1)
+            result.in_flight = !values[s][2];
+          break;
+        end
+      if (first >= 0)
+        result.k_low = second_slot - (first - 1);
+      else if (second_slot - 1 >= 1 && offsets[second_slot - 1] == REG_STATUS)
+        result.in_flight = !values[second_slot - 1][2];
+
+      // SECOND INVALIDATE
+      rise = edge_after(ready_rises, edge_after(ready_falls, written));
+      fall = edge_after(ready_falls, second_written > rise ? second_written : rise);
+      result.second = fall >= 0.0;
+      if (first >= 0) begin
+        result.done_slot = first - 1;
+      end else if (!result.second) begin
+        for (int s = second_slot + 1; s < values.size() && result.done_slot == 0; s++)
+          if (offsets[s] != 8'hFF && shows_done(offsets[s], values[s]))
+            result.done_slot = s - 1;
+      end
+      if (result.k_low >= 1 && !result.second)
+        fail($sformatf("%s: the write of 1 taken %0d edges after the done edge started no invalidate", where, result.k_low));
+      judge_ready_fall(written, first_edge, where);
+      if (result.second)
+        judge_ready_fall(second_written, second_edge, {where, ", second write"});
+      if (result.second) begin
+        if (quad_taken_time < rise || quad_taken_time > fall)
+          fail($sformatf("%s: the quad was not taken between the two invalidates", where));
+        flag = done_flag_after(second_written > rise ? second_written : rise);
+        broken = 1'b0;
+        for (int s = second_slot + 1; s < values.size() && !broken; s++)
+          if (offsets[s] != 8'hFF)
+            broken = judge_done_read(offsets[s], values[s], times[s], flag, {where, ", second invalidate"});
+      end
+      drain(where, 8000);
+      if (result.second) begin
+        expect_all_miss(fresh, {where, ", lines taken between the invalidates"});
+      end else begin
+        mark_l2();
+        send(quad);
+        drain({where, ", lines after the merged write"});
+        expect_l2_requests(0, {where, ", merged write invalidates nothing"});
+      end
+    endtask
+
+    // Writes of 1 placed around the done edge as the earlier trials found it, with no other
+    // transfer or with CTRL written 2 to 5 edges before the done edge is due, until the write
+    // has been pinned 2, 3 and 4 edges after it, has started a second invalidate unpinned and
+    // has been merged, or the trials run out. With CTRL, only placements with config_current 0
+    // at the done edge count.
+    task automatic writes_around_done(bit with_ctrl, int trials, string where);
+      int            due [$];
+      int            pinned [8];
+      int            presumed_next;       // not pinned, second invalidate
+      int            merged;
+      int            unpinned;
+      int            in_flight;           // pinned, with config_current 0 at the done edge
+      int            guess;
+      int            ctrl_slot;
+      int            second_slot;
+      int            count;
+      bit            covered;
+      string         in_flight_text;
+      in_flight_text = with_ctrl ? " with a transfer in flight at the done edge" : "";
+      pinned = '{default: 0};
+      presumed_next = 0;
+      merged = 0;
+      unpinned = 0;
+      in_flight = 0;
+      due = done_edges_lone;
+      if (due.size() == 0)
+        due.push_back(8);
+      count = 0;
+      covered = 1'b0;
+      while (count < trials && !covered) begin
+        guess = due[random_below(due.size())];
+        second_slot = guess + int'(random_below(6));
+        ctrl_slot = with_ctrl ? guess - 2 - int'(random_below(4)) : 0;
+        if (second_slot < 3)
+          second_slot = 3;
+        if (with_ctrl && ctrl_slot < 1)
+          ctrl_slot = 1;
+        core_cycles(random_below(70));
+        write_around_done(ctrl_slot, second_slot, count % 2, $sformatf("%s %0d", where, count));
+        count++;
+        if (result.k_low == result.k_high && result.k_low >= 1 && result.k_low < 8 && (!with_ctrl || result.in_flight))
+          pinned[result.k_low]++;
+        if (result.done_slot > 0)
+          due.push_back(result.done_slot);
+        if (result.k_low == result.k_high && result.in_flight)
+          in_flight++;
+        if (result.k_low != result.k_high) begin
+          unpinned++;
+          if (result.second)
+            presumed_next++;
+        end
+        if (!result.second)
+          merged++;
+        covered = pinned[2] >= 1 && pinned[3] >= 1 && pinned[4] >= 1 && presumed_next >= 1 && merged >= 1;
+      end
+      $display("NOTE %s: %0d trials, done edge pinned with the write 2 to 7 edges after it %0d, %0d, %0d, %0d, %0d, %0d times%s",
+               where, count, pinned[2], pinned[3], pinned[4], pinned[5], pinned[6], pinned[7], in_flight_text);
+      $display("NOTE %s: %0d not pinned, of which %0d started a second invalidate, %0d merged in all, %0d pinned with config_current 0 at the done edge",
+               where, unpinned, presumed_next, merged, in_flight);
+      if (!covered)
+        fail($sformatf("%s: placements not all reached in %0d trials (pinned at 2, 3 and 4 edges %0d, %0d, %0d, unpinned with a second invalidate %0d, merged %0d)",
+                       where, count, pinned[2], pinned[3], pinned[4], presumed_next, merged));
+    endtask
+
     task automatic test_invalidate();
       logic [29:0] lines [$];
       logic [31:0] value;
@@ -3654,7 +4181,8 @@ module txc_tb;
       logic [31:0] held [9];
       realtime     frozen;
       longint      frozen_edge;
-      watchdog_cycles = 160000;
+      string       event_name;
+      watchdog_cycles = 250000;
       l2_plain(30);
       for (int k = 0; k < 32; k++)
         lines.push_back(line_of(90 + k / 16, k % 4 + 4 * ((k / 4) % 4), k % 4));
@@ -3785,8 +4313,31 @@ module txc_tb;
       drain("invalidate started under freeze", 8000);
       check_counters("after the invalidates under freeze");
       check_counters("invalidate");
+
+      // DONE WITHIN THE BOUND
+      // Reads on every ring edge hold CMD.invalidate and invalidate_done to the bound from the
+      // core's done flag, for lone invalidates and under CTRL writes, and then writes of 1 come
+      // around the done edge, with and without a CTRL transfer in flight there.
+      l2_plain(30);
+      wait_config_current("before the done bound");
+      lone_invalidates(48);
+      invalidates_after_ctrl_write(20);
+      invalidates_under_ctrl_writes(2);
+      writes_around_done(1'b0, 60, "write of 1 around the done edge");
+      writes_around_done(1'b1, 60, "write of 1 around the done edge with CTRL in flight");
       $display("NOTE config_current: %0d STATUS reads, %0d read 0; %0d of %0d done edges pinned to one edge, widest bound %0d edges",
                ring.status_reads, ring.status_zero_reads, ring.done_edges_exact, ring.done_edges_seen, ring.widest_done_bound);
+      event_name = "write";
+      if (ring.latest_from_done)
+        event_name = "done edge";
+      $display("NOTE config_current: 0 read at most %0d edges after a write or done edge, %0d after a %s that met a transfer in flight (%0d writes and %0d done edges did), %0d after a CMD write of 1 that may wait (%0d writes), %0d outside the windows",
+               ring.latest_zero, ring.latest_zero_in_flight, event_name, ring.writes_in_flight, ring.dones_in_flight, ring.latest_zero_waiting,
+               ring.writes_waiting, ring.latest_zero_outside);
+      $display("NOTE req_ready after a CMD write of 1: fell at most %0.2f ring cycles after the write alone (%0d writes), %0.2f with a transfer in flight (%0d), %0.2f after a write that may wait (%0d); %0d writes taken with req_ready low not judged",
+               ready_worst[0], ready_judged[0], ready_worst[1], ready_judged[1], ready_worst[2], ready_judged[2], ready_low_writes);
+      foreach (ready_judged[k])
+        if (ready_judged[k] == 0)
+          fail($sformatf("no write of 1 %s was judged at req_ready", ready_classes[k]));
       if (ring.done_edges_exact == 0)
         fail("no done edge was pinned to one ring edge, so the window after done was not checked exactly");
     endtask
