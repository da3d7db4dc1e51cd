diff --git a/tb/txc_tb.sv b/tb/txc_tb.sv
index 2285b64..66d4031 100644
--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -212,10 +212,57 @@ module txc_tb;
   bit          finished = 1'b0;
 
   realtime core_fall_time = -1.0;
+  realtime core_rise_time = -1.0;
+  realtime ring_fall_time = -1.0;
+  realtime ring_rise_time = -1.0;
 
   always @(negedge core_rst_n)
     core_fall_time = $realtime;
 
+  always @(posedge core_rst_n)
+    core_rise_time = $realtime;
+
+  always @(negedge ring_rst_n)
+    ring_fall_time = $realtime;
+
+  always @(posedge ring_rst_n)
+    ring_rise_time = $realtime;
+
+  // MISS PEAK BOUNDS
+  // The block counts a miss from its id to its last beat, so it never holds fewer than the L2
+  // model. The floor is the most misses that the L2 model has held at once since the last core
+  // reset, valid while count_enable has stayed 1 since then. The ceiling is the highest limit in
+  // force while a miss waited at l2_req_, since the last core reset.
+  int      peak_floor = 0;
+  bit      peak_floor_valid = 1'b1;
+  int      peak_ceiling = 0;
+  int      peak_old_ceiling = 0;     // the ceiling when the last core reset began
+  bit      peak_in_reset = 1'b0;
+  int      floor_values [$];
+  realtime floor_times [$];
+
+  always @(negedge core_clk) begin
+    if (!core_rst_n) begin
+      if (!peak_in_reset)
+        peak_old_ceiling = peak_ceiling;
+      peak_in_reset = 1'b1;
+      peak_ceiling = 0;
+      peak_floor = 0;
+      peak_floor_valid = ctrl_count;
+      floor_values.delete();
+      floor_times.delete();
+    end else begin
+      peak_in_reset = 1'b0;
+      if (l2_req_valid && l2.limit_bound > peak_ceiling)
+        peak_ceiling = l2.limit_bound;
+      if (peak_floor_valid && l2.outstanding_count > peak_floor) begin
+        peak_floor = l2.outstanding_count;
+        floor_values.push_back(peak_floor);
+        floor_times.push_back($realtime);
+      end
+    end
+  end
+
   always @(posedge core_clk) begin
     cycle++;
     if (cycle > watchdog_cycles && !finished) begin
@@ -471,6 +518,8 @@ module txc_tb;
         l2.limit_bound = effective_limit(limit);
       ctrl_limit = limit;
       ctrl_count = count_enable;
+      if (!count_enable)
+        peak_floor_valid = 1'b0;
       reg_write(REG_CTRL, value);
       settle_limit_bound(where);
     endtask
@@ -486,6 +535,182 @@ module txc_tb;
       expect_counter(REG_TEX_TRANSFERS, scoreboard.transfers, {where, " TEX_TRANSFERS"});
     endtask
 
+    // MISS PEAK
+    // A read shows the peak that the core held at most 10 ring cycles before the edge that takes
+    // it. Up to 10 ring cycles after a core reset ends it may still show the peak from before.
+    int peak_expected = -1;          // exact peak in the quiet reset cases, else -1
+    int peak_reads = 0;
+
+    function automatic int floor_at(realtime time_point);
+      int value;
+      value = 0;
+      foreach (floor_times[k])
+        if (floor_times[k] <= time_point)
+          value = floor_values[k];
+      return value;
+    endfunction
+
+    function automatic int ceiling_at(realtime taken);
+      if (taken < core_fall_time)
+        return peak_old_ceiling;
+      if (core_fall_time >= 0.0 && (core_rise_time < core_fall_time || taken < core_rise_time + 10.0 * RING_PERIOD))
+        return peak_old_ceiling > peak_ceiling ? peak_old_ceiling : peak_ceiling;
+      return peak_ceiling;
+    endfunction
+
+    // Steady reads have no reset in their window, so the floor applies as well.
+    function automatic void judge_peak(logic [31:0] value, realtime taken, bit steady, string where);
+      int least;
+      int most;
+      least = 0;
+      if (steady && peak_floor_valid)
+        least = floor_at(taken - 10.0 * RING_PERIOD - core_period);
+      most = ceiling_at(taken);
+      peak_reads++;
+      if (value[31:7] != '0)
+        fail($sformatf("%s: MISS_PEAK reads %h, bits 31 to 7 set", where, value));
+      else if (value > 32'(most))
+        fail($sformatf("%s: MISS_PEAK reads %0d, above %0d, the highest limit in force for a miss since the core reset", where, value, most));
+      else if (value < 32'(least))
+        fail($sformatf("%s: MISS_PEAK reads %0d, below the %0d misses that the L2 held 10 ring cycles earlier", where, value, least));
+    endfunction
+
+    task automatic check_peak(string where);
+      logic [31:0] value;
+      realtime     taken;
+      reg_read_taken(REG_MISS_PEAK, value, taken);
+      judge_peak(value, taken, 1'b1, where);
+    endtask
+
+    task automatic expect_peak(int value, string where);
+      logic [31:0] seen;
+      realtime     taken;
+      reg_read_taken(REG_MISS_PEAK, seen, taken);
+      judge_peak(seen, taken, 1'b1, where);
+      if (seen != 32'(value))
+        fail($sformatf("%s: MISS_PEAK reads %0d, expected %0d", where, seen, value));
+    endtask
+
+    function automatic packet_t peak_read();
+      return {1'b0, 1'b0, node_id, REG_MISS_PEAK, random32()};
+    endfunction
+
+    // MISS_PEAK READS ON CONSECUTIVE RING EDGES
+    // Reads follow the packets already posted and go on until stream_stop is set.
+    logic [31:0] stream_values [$];
+    realtime     stream_times [$];
+    bit          stream_stop = 1'b1;
+    bit          streaming = 1'b0;
+
+    task automatic stream_peak(int posted [$]);
+      int      tags [$];
+      int      tag;
+      packet_t seen;
+      bit      ok;
+      tags = posted;
+      while (!stream_stop || tags.size() != 0) begin
+        while (!stream_stop && tags.size() < 4)
+          tags.push_back(ring.post(peak_read()));
+        tag = tags.pop_front();
+        ring.await(tag, seen, ok);
+        if (ok) begin
+          stream_values.push_back(seen.data);
+          stream_times.push_back(ring.accepted_time[tag]);
+        end
+        ring.accepted_time.delete(tag);
+      end
+      streaming = 1'b0;
+    endtask
+
+    task automatic start_peak_stream(int posted [$]);
+      stream_values.delete();
+      stream_times.delete();
+      stream_stop = 1'b0;
+      streaming = 1'b1;
+      fork
+        stream_peak(posted);
+      join_none
+    endtask
+
+    task automatic stop_peak_stream(realtime ended);
+      while ($realtime < ended + 14.0 * RING_PERIOD)
+        @(negedge ring_clk);
+      stream_stop = 1'b1;
+      wait (!streaming);
+    endtask
+
+    // Through a core reset alone the shadow keeps its value, also at the first ring edge after the
+    // reset ends. From 10 ring cycles after that it shows the peak counted since the reset.
+    function automatic void judge_core_reset_stream(realtime fall, realtime rise, string where);
+      logic [31:0] kept;
+      logic [31:0] value;
+      realtime     taken;
+      bit          cleared;
+      int          first_edge;
+      kept = '0;
+      cleared = 1'b0;
+      first_edge = 0;
+      foreach (stream_values[k]) begin
+        value = stream_values[k];
+        taken = stream_times[k];
+        judge_peak(value, taken, 1'b0, where);
+        if (taken < rise + RING_PERIOD) begin
+          if (taken > rise)
+            first_edge++;
+          if (value < kept)
+            fail($sformatf("%s: MISS_PEAK fell from %0d to %0d at %0.1f ns, before the first ring edge after the core reset", where, kept, value, taken));
+          else if (peak_expected >= 0 && value != 32'(peak_expected))
+            fail($sformatf("%s: MISS_PEAK reads %0d at %0.1f ns, before the core reset was seen to end, expected %0d", where, value, taken, peak_expected));
+          kept = value;
+        end else if (peak_expected >= 0) begin
+          if (value == '0)
+            cleared = 1'b1;
+          else if (cleared || value != 32'(peak_expected) || taken >= rise + 10.0 * RING_PERIOD)
+            fail($sformatf("%s: MISS_PEAK reads %0d %0.1f ns after the core reset, expected %s", where, value, taken - rise,
+                           taken >= rise + 10.0 * RING_PERIOD || cleared ? "0" : $sformatf("%0d or 0", peak_expected)));
+        end
+      end
+      if (first_edge == 0)
+        fail($sformatf("%s: no MISS_PEAK read was taken at the first ring edge after the core reset", where));
+      if (stream_times.size() == 0 || stream_times[0] >= fall)
+        fail($sformatf("%s: no MISS_PEAK read was taken before the core reset", where));
+    endfunction
+
+    // The read that waited at the closed ring port reads 0. After a ring reset alone the shadow
+    // reads 0 until the first snapshot lands and then the peak that the core kept; after both
+    // resets it shows the peak counted since the core reset.
+    function automatic void judge_ring_reset_stream(int kind, realtime fall, string where);
+      logic [31:0] last;
+      logic [31:0] value;
+      int          least;
+      bit          landed;
+      last = '0;
+      landed = 1'b0;
+      least = kind == 1 && peak_floor_valid ? floor_at(fall) : 0;
+      if (peak_expected > least)
+        least = peak_expected;
+      foreach (stream_values[k]) begin
+        value = stream_values[k];
+        judge_peak(value, stream_times[k], 1'b0, where);
+        if (k == 0 && value != '0)
+          fail($sformatf("%s: MISS_PEAK reads %0d at the first open ring edge, expected 0", where, value));
+        if (kind == 2 && value > 32'(peak_ceiling))
+          fail($sformatf("%s: MISS_PEAK reads %0d after both resets, above %0d, the highest limit in force since", where, value, peak_ceiling));
+        if (value < last)
+          fail($sformatf("%s: MISS_PEAK fell from %0d to %0d at %0.1f ns after the ring reset", where, last, value, stream_times[k]));
+        else if (kind == 1 && value != '0 && (value < 32'(least) || (peak_expected >= 0 && value != 32'(peak_expected))))
+          fail($sformatf("%s: MISS_PEAK reads %0d after the ring reset, expected %s%0d kept by the core", where, value,
+                         peak_expected >= 0 ? "" : "at least ", least));
+        if (value != '0)
+          landed = 1'b1;
+        last = value;
+      end
+      if (stream_values.size() == 0)
+        fail($sformatf("%s: every MISS_PEAK read was lost", where));
+      if (kind == 1 && least > 0 && !landed)
+        fail($sformatf("%s: MISS_PEAK read 0 up to 14 ring cycles after the ring reset, the core kept %0d", where, least));
+    endfunction
+
     // RESETS
     // The reset runs start from power-up at the minimum lengths: test=reset with both resets
     // from time 0, core_rst_n for 64 core cycles and ring_rst_n for 8 ring cycles,
@@ -530,6 +755,7 @@ module txc_tb;
         expect_register(REG_CTRL, 32'h0000_0140, 32'h0000_017F, "CTRL after power on");
         expect_register(REG_STATUS, 32'h0000_0006, 32'h0000_0007, "STATUS after power on");
         check_counters("power on");
+        check_peak("power on");
       end
     endtask
 
@@ -864,6 +1090,20 @@ module txc_tb;
         fail($sformatf("%s: %0d misses outstanding, expected %0d", where, l2.outstanding_count, count));
     endtask
 
+    // Misses to fresh lines, one to each slice in every quad, with fills held until the caller
+    // releases them.
+    task automatic hold_misses(int count, int outstanding, string where);
+      logic [29:0] lines [4];
+      drain({where, " before"});
+      l2.hold_fills = 1'b1;
+      for (int k = 0; k < count; k += 4) begin
+        for (int s = 0; s < 4; s++)
+          lines[s] = fresh_line(s, (k / 4) % 32);
+        send(across_slices(lines, random_selects()));
+      end
+      wait_outstanding(outstanding, 3000, where);
+    endtask
+
     // Lines held in the cache, read again after events that must not change them.
     logic [29:0] resident [$];
 
@@ -1416,6 +1656,31 @@ module txc_tb;
       expect_l2_requests(count, where);
     endtask
 
+    // No fill returns while the table fills, so the block holds at most two misses more than the
+    // L2 model, in its request and staging registers.
+    function automatic void judge_peak_ramp(string where);
+      logic [31:0] last;
+      int          steps;
+      last = '0;
+      steps = 0;
+      foreach (stream_values[k]) begin
+        judge_peak(stream_values[k], stream_times[k], 1'b1, where);
+        if (stream_values[k] > 32'(floor_at(stream_times[k]) + 2))
+          fail($sformatf("%s: MISS_PEAK reads %0d at %0.1f ns with %0d misses at the L2", where, stream_values[k],
+                         stream_times[k], floor_at(stream_times[k])));
+        if (stream_values[k] < last)
+          fail($sformatf("%s: MISS_PEAK fell from %0d to %0d at %0.1f ns", where, last, stream_values[k], stream_times[k]));
+        else if (stream_values[k] != last)
+          steps++;
+        last = stream_values[k];
+      end
+      $display("NOTE %s: %0d reads on consecutive ring edges, %0d steps up to %0d", where, stream_values.size(), steps, last);
+      if (last != 64)
+        fail($sformatf("%s: MISS_PEAK reads %0d with the table full, expected 64", where, last));
+      if (steps < 4)
+        fail($sformatf("%s: only %0d steps seen on the way to 64", where, steps));
+    endfunction
+
     // All-hit quads whose four requests go to one slice, slices in rotation, each request four
     // selects in four banks. Each slice then takes one request a cycle and the gather
     // assembles one quad a cycle, so the ceiling is 16 texels a cycle. With a credit spent in
@@ -1473,11 +1738,20 @@ module txc_tb;
       real         wait0;
       real         wait1;
       quad_t       quad;
+      int          no_tags [$];
       watchdog_cycles = 120000;
       l2_plain(40);
 
       // MISS TABLE FULL
+      // MISS_PEAK is read on every ring edge while the first 64 misses take their ids. With
+      // l2_req_ready high in a fifth of the cycles the peak climbs over several snapshots.
+      l2.request_ready_percent = 20;
+      start_peak_stream(no_tags);
       fill_miss_table(64, 80, "miss table full at the default limit");
+      stream_stop = 1'b1;
+      wait (!streaming);
+      l2.request_ready_percent = 100;
+      judge_peak_ramp("MISS_PEAK while the miss table fills");
       set_ctrl(5, 1'b1, "limit 5");
       fill_miss_table(5, 24, "miss limit 5");
       set_ctrl(0, 1'b1, "limit 0");
@@ -1577,6 +1851,7 @@ module txc_tb;
         fail($sformatf("busy head: 120 quads took %0d cycles, over 1000", cycles));
 
       check_counters("limits");
+      expect_peak(64, "limits");
     endtask
 
     // LATENCY RUN
@@ -1666,16 +1941,18 @@ module txc_tb;
           default: set_ctrl(random_range(1, 64), 1'b1, "random limit");
         endcase
       end else if (pick < 65) begin
-        offset = 8'h30 + 8'(4 * random_below(52));
+        offset = 8'h34 + 8'(4 * random_below(51));
         expect_register(offset, 32'h0, 32'hFFFF_FFFF, "unlisted offset");
       end else if (pick < 75) begin
         ring.transact({1'(random32()), 1'(random32()), node_id ^ 8'(random_range(1, 255)), 8'(random32()), random32()}, seen, ok);
       end else if (pick < 85) begin
         expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0003, "STATUS");
-      end else begin
+      end else if (pick < 92) begin
         reg_read(REG_REQUESTS, value);
         if (value > 32'(scoreboard.requests_taken))
           fail($sformatf("REQUESTS reads %0d with only %0d requests taken", value, scoreboard.requests_taken));
+      end else begin
+        check_peak("random ring operation");
       end
     endtask
 
@@ -1746,16 +2023,19 @@ module txc_tb;
       join
       scoreboard.ready_percent = 100;
       check_counters("random");
-      $display("NOTE random: %0d quads, %0d L2 requests, %0d stray beats", scoreboard.quads_taken, l2.total_requests, l2.total_strays);
+      $display("NOTE random: %0d quads, %0d L2 requests, %0d stray beats, %0d reads of MISS_PEAK", scoreboard.quads_taken,
+               l2.total_requests, l2.total_strays, peak_reads);
     endtask
 
     // RESET RUNS
     real phases [5] = '{0.05, 0.27, 0.5, 0.73, 0.95};
     real stretches [5] = '{0.0, 0.31, 0.62, 0.13, 0.87};
 
-    // One reset of the given kind. A ring write waits at the closed ring port and must be
-    // taken in its first open cycle; the core's first open cycle takes the quad waiting there,
-    // and the first cycle of l2_fill_ready the stray beat that the L2 model holds from the release.
+    // One reset of the given kind. A MISS_PEAK read and a CTRL write wait at the closed ring port,
+    // and the read must be taken in its first open cycle; the core's first open cycle takes the
+    // quad waiting there, and the first cycle of l2_fill_ready the stray beat that the L2 model
+    // holds from the release. MISS_PEAK is read on consecutive ring edges through the reset, from
+    // before it for the core reset alone, whose reads the caller starts.
     task automatic reset_once(int kind, real phase, real stretch, int limit_after, string where);
       int          core_taken;
       int          core_missed;
@@ -1766,6 +2046,7 @@ module txc_tb;
       int          ring_taken;
       int          ring_missed;
       int          tag;
+      int          peak_tags [$];
       packet_t     seen;
       bit          ok;
       logic [31:0] value;
@@ -1788,10 +2069,12 @@ module txc_tb;
             @(negedge ring_rst_n);
             l2.limit_bound = 64;
             ring_cycles(4);
+            peak_tags.push_back(ring.post(peak_read()));
             value = '0;
             value[6:0] = 7'(limit_after);
             value[8] = 1'b1;
             tag = ring.post({1'b1, 1'b0, node_id, REG_CTRL, value});
+            start_peak_stream(peak_tags);
           end
         end
       join
@@ -1821,6 +2104,63 @@ module txc_tb;
       settle_limit_bound(where);
       expect_register(REG_CTRL, {23'b0, ctrl_count, 1'b0, 7'(ctrl_limit)}, 32'h0000_017F, {where, " CTRL"});
       expect_register(REG_STATUS, 32'h0000_0006, 32'h0000_0007, {where, " STATUS"});
+      stop_peak_stream(kind == 0 ? core_rise_time : ring_rise_time);
+      if (kind == 0)
+        judge_core_reset_stream(core_fall_time, core_rise_time, {where, " MISS_PEAK"});
+      else
+        judge_ring_reset_stream(kind, ring_fall_time, {where, " MISS_PEAK"});
+    endtask
+
+    // MISS PEAK THROUGH QUIET RESETS
+    // With no traffic the peak is exact. A core reset alone clears it once the next snapshot
+    // lands, a lower limit bounds it, and after a ring reset alone the shadow reads 0 until the
+    // peak that the core kept lands.
+    task automatic peak_quiet_resets(int limit, string where);
+      logic [31:0] value;
+      realtime     taken;
+      int          no_tags [$];
+      traffic_on = 1'b0;
+
+      // KNOWN PEAK
+      set_ctrl(64, 1'b1, {where, ", default limit"});
+      hold_misses(24, 24, {where, ", 24 misses held"});
+      core_cycles(20);
+      l2.hold_fills = 1'b0;
+      drain({where, ", 24 misses"}, 8000);
+      ring_cycles(11);
+      reg_read_taken(REG_MISS_PEAK, value, taken);
+      judge_peak(value, taken, 1'b1, {where, ", before a core reset"});
+      if (value < 24)
+        fail($sformatf("%s: MISS_PEAK reads %0d after 24 misses were outstanding at once", where, value));
+
+      // CORE RESET ALONE
+      peak_expected = int'(value);
+      start_peak_stream(no_tags);
+      ring_cycles(3);
+      pulse_reset(0, 0.4, 0.0);
+      wait_ports_open(where);
+      stop_peak_stream(core_rise_time);
+      judge_core_reset_stream(core_fall_time, core_rise_time, {where, ", core reset alone with no traffic"});
+      peak_expected = -1;
+
+      // LOWER LIMIT
+      set_ctrl(limit, 1'b1, {where, ", lower limit"});
+      hold_misses(24, limit, $sformatf("%s, 24 misses at limit %0d", where, limit));
+      core_cycles(150);
+      if (l2.outstanding_count != limit)
+        fail($sformatf("%s: %0d misses outstanding at limit %0d", where, l2.outstanding_count, limit));
+      expect_peak(limit, $sformatf("%s, table held at limit %0d", where, limit));
+      l2.hold_fills = 1'b0;
+      drain($sformatf("%s, misses at limit %0d", where, limit), 8000);
+      expect_peak(limit, $sformatf("%s, misses at limit %0d filled", where, limit));
+
+      // RING RESET ALONE
+      peak_expected = limit;
+      reset_once(1, 0.2, 0.0, limit, {where, ", ring reset alone with no traffic"});
+      peak_expected = -1;
+      expect_peak(limit, {where, ", after the ring reset"});
+      $display("NOTE %s: MISS_PEAK %0d before a core reset alone, 0 after it, %0d at limit %0d, kept through a ring reset alone",
+               where, value, limit, limit);
     endtask
 
     // Waits for a cycle in which one handshake is under way, so the reset lands on it.
@@ -1846,6 +2186,7 @@ module txc_tb;
       string ports [4] = '{"a quad taken", "tex_valid", "l2_req_valid", "a fill beat taken"};
       int    kind;
       int    limit_before;
+      int    no_tags [$];
       watchdog_cycles = 150000;
       l2.shuffle = 1'b1;
       l2.beat_order = 2;
@@ -1863,6 +2204,8 @@ module txc_tb;
         l2.latency_max = k % 2 == 0 ? 90 : 30;
         fresh_percent = k % 2 == 0 ? 12 : 3;
         set_ctrl(limit_before, 1'b1, "before reset");
+        if (kind == 0)
+          start_peak_stream(no_tags);
         traffic_on = 1'b1;
         core_cycles(random_range(100, 400));
         wait_for_handshake(k % 4, 400);
@@ -1871,7 +2214,10 @@ module txc_tb;
         core_cycles(random_range(100, 300));
         traffic_on = 1'b0;
         check_counters($sformatf("after %s %0d", names[kind], k));
+        check_peak($sformatf("after %s %0d", names[kind], k));
       end
+      peak_quiet_resets(6, "reset run");
+      $display("NOTE resets: %0d reads of MISS_PEAK", peak_reads);
       $display("NOTE resets: ports reopened at most %0d core cycles after core_rst_n rose", monitor.core_reopen_worst);
       $display("NOTE resets: %0d stray beats offered at l2_fill_ from the release, %0d taken in the first cycle of l2_fill_ready, %0d not",
                l2.release_strays, monitor.fill_first_access_taken, monitor.fill_first_access_missed);
@@ -2008,14 +2354,15 @@ module txc_tb;
     endtask
 
     // RESETS IN EACH CYCLE OF A SNAPSHOT TRANSFER
-    // Counters are read back to back on the ring while a reset lands in the snapshot transfer
-    // from the core to the ring. The last counted event of a trial lands with a snapshot that
-    // reads on consecutive ring edges pin to one edge, and the reset then starts at a stepped
+    // Counters and MISS_PEAK are read back to back on the ring while a reset lands in the snapshot
+    // transfer from the core to the ring. The last counted event of a trial lands with a snapshot
+    // that reads on consecutive ring edges pin to one edge, and the reset then starts at a stepped
     // offset from two edges after it: the core reset alone at every core cycle, the ring reset
     // alone and both at every ring cycle, over the longest snapshot period and two more ring
     // cycles, so each cycle of the next transfer meets each kind of reset.
-    logic [7:0] shadow_offsets [6] = '{REG_REQUESTS, REG_HITS, REG_MISSES, REG_FILL_BEATS, REG_BANK_CONFLICTS, REG_TEX_TRANSFERS};
-    longint     shadow_expected [6];
+    logic [7:0] shadow_offsets [7] = '{REG_REQUESTS, REG_HITS, REG_MISSES, REG_FILL_BEATS, REG_BANK_CONFLICTS, REG_TEX_TRANSFERS,
+                                       REG_MISS_PEAK};
+    longint     shadow_expected [7];
     int         shadow_kind = 0;
     realtime    shadow_fall = -1.0;      // assertion of the trial's reset
     realtime    shadow_release = -1.0;   // core_rst_n rising, or ring_rst_n for the ring reset alone
@@ -2036,7 +2383,7 @@ module txc_tb;
     function automatic void judge_shadow(int index, logic [31:0] value, realtime taken, string where);
       string name;
       bit    counts;
-      name = $sformatf("%s: counter at offset %h read %0.1f ns", where, shadow_offsets[index], taken);
+      name = $sformatf("%s: shadow at offset %h read %0.1f ns", where, shadow_offsets[index], taken);
       counts = value == 32'(shadow_expected[index]);
       if (taken < shadow_quiet + 10.0 * RING_PERIOD)
         return;
@@ -2101,7 +2448,7 @@ module txc_tb;
         while (!shadow_stop && tags.size() < 4) begin
           tags.push_back(ring.post({1'b0, 1'b0, node_id, shadow_offsets[next], random32()}));
           index.push_back(next);
-          next = (next + 1) % 6;
+          next = (next + 1) % 7;
         end
         tag = tags.pop_front();
         ring.await(tag, seen, ok);
@@ -2215,6 +2562,8 @@ module txc_tb;
       realtime     start;
       bit          found;
       string       where;
+      logic [31:0] peak;
+      realtime     taken;
       where = $sformatf("shadows, %s %0d %s cycles into a snapshot transfer", names[kind], offset, kind == 0 ? "core" : "ring");
       drain({where, " before"});
       for (int s = 0; s < 4; s++)
@@ -2225,6 +2574,9 @@ module txc_tb;
       check_counters({where, ", counters before"});
       if (scoreboard.extra_bank_cycles_total == 0)
         fail({where, ": no bank conflict counted before the reset"});
+      // The last miss has long landed, and the hit below leaves the peak as it is.
+      reg_read_taken(REG_MISS_PEAK, peak, taken);
+      judge_peak(peak, taken, 1'b1, {where, ", peak before"});
 
       // Last event seen to land
       fork
@@ -2242,6 +2594,7 @@ module txc_tb;
       shadow_expected[3] = l2.total_beats;
       shadow_expected[4] = scoreboard.extra_bank_cycles_total;
       shadow_expected[5] = scoreboard.transfers;
+      shadow_expected[6] = peak;
 
       // Reads through the reset
       shadow_kind = kind;
@@ -2353,7 +2706,9 @@ module txc_tb;
         end
         traffic_on = 1'b0;
         check_counters($sformatf("ring first, traffic round %0d", round));
+        check_peak($sformatf("ring first, traffic round %0d", round));
       end
+      peak_quiet_resets(5, "ring first");
     endtask
 
     // INVALIDATE RUN
@@ -2608,11 +2963,13 @@ module txc_tb;
       packet_t     seen;
       packet_t     sent;
       bit          ok;
-      logic [7:0]  offsets [8] = '{8'h01, 8'h02, 8'h30, 8'h34, 8'h40, 8'h80, 8'hC4, 8'hFC};
+      logic [7:0]  offsets [8] = '{8'h01, 8'h02, 8'h38, 8'h34, 8'h40, 8'h80, 8'hC4, 8'hFC};
       logic [29:0] lines [$];
       quad_t       quad;
       longint      requests;
       longint      start;
+      logic [31:0] peak;
+      realtime     taken;
       watchdog_cycles = 60000;
       l2_plain(20);
       ring.out_ready_percent = 60;
@@ -2624,6 +2981,7 @@ module txc_tb;
       expect_register(REG_STATUS, 32'h0000_0006, 32'hFFFF_FFFF, "STATUS once the core is up");
       for (int k = 4; k < 12; k++)
         expect_register(8'(4 * k), 32'h0, 32'hFFFF_FFFF, $sformatf("counter at %h after reset", 4 * k));
+      expect_register(REG_MISS_PEAK, 32'h0, 32'hFFFF_FFFF, "MISS_PEAK after reset");
       foreach (offsets[k])
         expect_register(offsets[k], 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted offset %h", offsets[k]));
 
@@ -2633,7 +2991,7 @@ module txc_tb;
       set_ctrl(7'h7F, 1'b0, "CTRL write");
       expect_register(REG_CTRL, 32'h0000_007F, 32'h0000_017F, "CTRL after writing 0x07F");
       set_ctrl(64, 1'b1, "CTRL write");
-      for (int k = 0; k < 12; k++)
+      for (int k = 0; k < 13; k++)
         if (k != 1 && k != 2) begin
           reg_read(8'(4 * k), original[k]);
           reg_write(8'(4 * k), 32'hFFFF_FFFF);
@@ -2713,6 +3071,29 @@ module txc_tb;
       expect_counter(REG_HITS, 8, "HITS counting again");
       expect_counter(REG_TEX_TRANSFERS, 6, "TEX_TRANSFERS counting again");
 
+      // MISS PEAK AND COUNT ENABLE
+      // With count_enable at 0 the peak keeps its value while more misses are outstanding. A write
+      // that sets count_enable with a limit below the outstanding count records that count.
+      drain("before the miss peak cases");
+      ring_cycles(11);
+      reg_read_taken(REG_MISS_PEAK, peak, taken);
+      judge_peak(peak, taken, 1'b1, "MISS_PEAK before the count_enable cases");
+      if (peak >= 32)
+        fail($sformatf("MISS_PEAK reads %0d before 32 misses are held, so counting off cannot show", peak));
+      set_ctrl(64, 1'b0, "count disable for the miss peak");
+      hold_misses(32, 32, "32 misses with counting off");
+      core_cycles(150);
+      expect_peak(int'(peak), "MISS_PEAK with 32 misses outstanding and counting off");
+      set_ctrl(8, 1'b1, "limit 8 with count_enable and 32 misses outstanding");
+      ring_cycles(11);
+      expect_peak(32, "MISS_PEAK once count_enable is set with limit 8 and 32 misses outstanding");
+      l2.hold_fills = 1'b0;
+      drain("misses after the limit fell to 8", 8000);
+      expect_peak(32, "MISS_PEAK after the 32 misses were filled at limit 8");
+      for (int k = 1; k < 4; k++)
+        expect_register(REG_MISS_PEAK + 8'(k), 32'h0, 32'hFFFF_FFFF, $sformatf("unaligned offset %h next to MISS_PEAK", REG_MISS_PEAK + 8'(k)));
+      set_ctrl(64, 1'b1, "limit back to 64");
+
       // CMD AND STATUS
       reg_write(REG_CMD, 32'h1);
       wait_invalidate_done("register test invalidate");
@@ -2932,12 +3313,18 @@ module txc_tb;
       return quad;
     endfunction
 
+    // The reference model gives a peak of 38 misses outstanding for the whole workload
+    // (python3 model/throughput.py --order spread, at every FILL_DEPTH).
+    localparam int WORKLOAD_MISS_PEAK = 38;
+
     task automatic test_workload();
       int     rows;
       int     quad_number;
       longint cycles;
       longint misses;
       real    rate;
+      logic [31:0] peak;
+      realtime     taken;
       rows = 256;
       void'($value$plusargs("rows=%d", rows));
       watchdog_cycles = 20 * 64 * rows + 20000;
@@ -2970,6 +3357,11 @@ module txc_tb;
       if (scoreboard.extra_bank_cycles_total != 0)
         fail("workload: footprints made bank conflicts in the reference");
       check_counters("workload");
+      reg_read_taken(REG_MISS_PEAK, peak, taken);
+      judge_peak(peak, taken, 1'b1, "workload");
+      $display("NOTE workload: MISS_PEAK %0d after the run, the L2 model held at most %0d misses", peak, peak_floor);
+      if (rows == 256 && peak != 32'(WORKLOAD_MISS_PEAK))
+        fail($sformatf("workload: MISS_PEAK reads %0d, the reference model gives %0d", peak, WORKLOAD_MISS_PEAK));
       $display("FIGURE texels_per_cycle %0.3f", rate);
     endtask
 
diff --git a/tb/txc_tb_pkg.sv b/tb/txc_tb_pkg.sv
index f8eeccc..43274b0 100644
--- a/tb/txc_tb_pkg.sv
+++ b/tb/txc_tb_pkg.sv
@@ -30,6 +30,7 @@ package txc_tb_pkg;
   localparam logic [7:0] REG_TAG_STALLS     = 8'h24;
   localparam logic [7:0] REG_BANK_CONFLICTS = 8'h28;
   localparam logic [7:0] REG_TEX_TRANSFERS  = 8'h2C;
+  localparam logic [7:0] REG_MISS_PEAK      = 8'h30;
   localparam logic [31:0] CTRL_DEFAULT      = 32'h0000_0140;
   localparam logic [31:0] ID_CONSTANT       = 32'h5458_4300;
 
