--- a/tb/ptw_tb.sv
+++ b/tb/ptw_tb.sv
@@ -245,6 +245,31 @@
   int parked = 0;
   bit trace = 1'b0;
 
+  // install window cases: lookup pressure, the walks of a case and the reads counted in it
+  bit pressure_on = 1'b0;
+  int pressure_count = 0;
+  target_t pressure_targets[$];
+  int case_reads[line_addr_t];
+  bit [3:0] case_context;
+  target_t case_leader;
+  target_t case_second;
+  target_t duplicate_third;
+  line_addr_t case_lines[$];
+  longint case_release;
+  longint stream_start;
+  bit [15:0] stream_low;
+
+  // under the snoop stream the second miss is pushed 4 cycles after the release and parks 10 (level 0)
+  // or 15 (level 1) cycles after it. The stream ends at 20, the install completes at 22 and the walk
+  // wakes at 23, and a stream kept up to 50 makes the install time out at 34. A root write aborts its
+  // walks at the fourth clk edge after the pclk falling edge 20 ns into the access. These are the
+  // cycles of release 1.1, and each sweep reaches several cycles past them on both sides.
+  localparam int SECOND_AT = 4;
+  localparam int STREAM_END = 20;
+  localparam int TIMEOUT_STREAM_END = 50;
+  localparam real APB_LAUNCH_NS = 20.0;
+  localparam int ROOT_ABORT_EDGES = 4;
+
   // the liveness pass of Verilator 5.046 loses a write to a local variable when a method call or a
   // timing control follows it inside the same branch or loop body, so such writes come after the
   // calls or return from a function of their own (random_data_line, stuck_mask)
@@ -980,6 +1005,251 @@
       end
     endtask
 
+    // context 15 keeps root 0, and its misses to lines of that table that hold no valid entry take
+    // exactly one lookup each and hit once the line is cached. The first 16 such lines from line 16 on
+    // are used, which are lines 16 to 31 unless a case has mapped pages under root 0.
+    function automatic bit [35:0] pressure_vpn();
+      bit [63:0] value;
+      value = rng64();
+      return {pressure_targets[pressure_count % pressure_targets.size()].vpn[35:30], value[29:0]};
+    endfunction
+
+    task automatic lookup_pressure();
+      while (pressure_on) begin
+        if (miss_queue.size() == 0) begin
+          push_miss(4'd15, pressure_vpn(), 4'd0);
+          pressure_count++;
+        end
+        tick();
+      end
+    endtask
+
+    function automatic bit line_empty(line_addr_t address);
+      line_t data;
+      data = model.line_now(address);
+      for (int k = 0; k < 8; k++)
+        if (data[64 * k])
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    function automatic void pressure_lines();
+      pressure_targets.delete();
+      for (int index = 16; index < 64 && pressure_targets.size() < 16; index++)
+        if (line_empty({32'd0, 6'(index)}))
+          pressure_targets.push_back('{4'd15, {6'(index), 30'(rng64())}, 4'd1});
+    endfunction
+
+    function automatic int reads_in_case(line_addr_t address);
+      return reads_of(address) - (case_reads.exists(address) ? case_reads[address] : 0);
+    endfunction
+
+    // a leader fetches its level-L line while the install of that line is held off, either by
+    // pressure misses that take the tag SRAM in nearly every cycle or by a snoop in every cycle (the
+    // stream). The second miss follows the leader at level L+1, or shares its lines down to level L
+    // and matches no walk. The caller releases the line and pushes the second miss after the fill.
+    task automatic open_window(bit [3:0] context_id, bit [35:0] vpn, int level, bit follows, bit stream);
+      case_context = context_id;
+      case_leader = make_target(context_id, vpn);
+      case_second = make_target(context_id, vpn_near(vpn, follows ? level + 1 : level));
+      void'(model.path_lines(context_id, vpn, case_lines));
+      store(case_lines[level], model.line_now(case_lines[level]));
+      wait_snoops();
+
+      // level-0 line cached first
+      if (level > 0) begin
+        push_miss(context_id, vpn_near(vpn, 0), 4'd0);
+        wait_quiet(5000, 40);
+      end
+      if (stream)
+        stream_low = quiet_low();
+      else
+        walk_until_cached(pressure_targets, "install window pressure lines");
+
+      case_reads = reads_of_line;
+      hold_line(case_lines[level]);
+      hold_line(case_lines[level + 1]);
+      push_target(case_leader);
+      wait_read_of(case_lines[level], reads_of(case_lines[level]));
+      if (!stream) begin
+        pressure_on = 1'b1;
+        fork
+          lookup_pressure();
+        join_none
+      end
+    endtask
+
+    task automatic release_window(int level, string what);
+      release_line(case_lines[level], cycle);
+      case_release = cycle;
+      if (trace)
+        $display("trace %0d window level %0d line %010h released: %s", cycle, level, case_lines[level], what);
+    endtask
+
+    // cycles counted from the release, whose beat is taken in the next cycle and waits 15 cycles for
+    // the data SRAMs
+    task automatic run_window(int level, int second_at, int pressure_end);
+      while (cycle < case_release + second_at)
+        tick();
+      push_target(case_second);
+      while (cycle < case_release + pressure_end)
+        tick();
+      pressure_on = 1'b0;
+      tick(60);
+      release_line(case_lines[level + 1], cycle);
+      wait_quiet(5000, 10);
+    endtask
+
+    // PA[21:6] of no line of the case, for snoops that must abort nothing
+    function automatic bit [15:0] quiet_low();
+      line_addr_t lines[$];
+      bit [15:0] low;
+      bit clash;
+      do begin
+        low = 16'(rng64());
+        clash = 1'b0;
+        void'(model.path_lines(case_context, case_second.vpn, lines));
+        foreach (lines[k])
+          clash |= lines[k][15:0] == low;
+        foreach (case_lines[k])
+          clash |= case_lines[k][15:0] == low;
+      end while (clash);
+      return low;
+    endfunction
+
+    function automatic line_addr_t stream_line();
+      line_addr_t address;
+      address = random_data_line();
+      return {address[37:16], stream_low};
+    endfunction
+
+    // cycles counted from the release, which comes after 14 cycles of the stream, once the read is
+    // due at the fabric, so the beat is taken in the next cycle and filled at once. The snoops go to
+    // uncached lines and abort nothing. At store_at a store takes the place of the snoop: it changes
+    // the entry of the second miss in its line of store_level, which is its own level-L line or the
+    // level-0 line that both walks have consumed.
+    task automatic run_stream_window(int level, string what, int stream_end, int store_at = -1000, int store_level = 0);
+      stream_start = cycle + 14;
+      for (int at = -14; at <= stream_end || at <= store_at; at++) begin
+        while (cycle < stream_start + at)
+          tick();
+        if (at == 0)
+          release_window(level, what);
+        if (at == SECOND_AT)
+          push_target(case_second);
+        if (at == store_at)
+          store_changed(case_context, case_second.vpn, store_level);
+        else if (at < stream_end)
+          snoop_only(stream_line());
+      end
+      tick(60);
+      release_line(case_lines[level + 1], cycle);
+      wait_quiet(5000, 10);
+    endtask
+
+    // the second miss is taken just after the fill and must wait for the install instead of reading
+    // the line again, so every line of the case is read once. The pressure ends 31 cycles after the
+    // release, which leaves the install time to complete within its 31 cycles at the head.
+    task automatic install_window_round(int level, bit follows, int delay);
+      open_window(4'd12, 36'(rng64()), level, follows, 1'b0);
+      tick(12);
+      release_window(level, $sformatf("second miss at %0d", 16 + delay));
+      run_window(level, 16 + delay, 31);
+      foreach (reads_of_line[address])
+        if (reads_in_case(address) > 1)
+          fail($sformatf("A21 duplicate read of line 0x%011h (%0d reads)", {address, 6'd0}, reads_in_case(address)));
+    endtask
+
+    // with the pressure on past the 31 cycles that the install may wait at the head, the install is
+    // dropped, and the waiting walk wakes and reads the line a second time
+    task automatic install_timeout_round(int level, bit follows, int pressure_end);
+      open_window(4'd12, 36'(rng64()), level, follows, 1'b0);
+      tick(12);
+      release_window(level, $sformatf("pressure up to %0d", pressure_end));
+      run_window(level, 19, pressure_end);
+      foreach (reads_of_line[address])
+        if (address == case_lines[level] ? reads_in_case(address) != 2 : reads_in_case(address) > 1)
+          fail($sformatf("install timeout at level %0d, pressure up to %0d: line 0x%011h read %0d times, expected %0d",
+                         level, pressure_end, {address, 6'd0}, reads_in_case(address),
+                         address == case_lines[level] ? 2 : 1));
+    endtask
+
+    // contexts 12 to 14 share a root, and walks of contexts 13 and 14 read one level-0 line before
+    // either fill, so two install buffer entries hold it. A walk of context 12 then parks on the entry
+    // nearest the head, and parks again on the other where the first times out. The line is read by
+    // the first two walks only and is cached once, so after a store to it the next walk reads it once.
+    task automatic duplicate_entry_round(int pressure_end);
+      int earlier;
+      line_addr_t line;
+      case_leader = make_target(4'd13, 36'(rng64()));
+      case_second = make_target(4'd14, vpn_near(case_leader.vpn, 0));
+      duplicate_third = make_target(4'd12, vpn_near(case_leader.vpn, 0));
+      line = line_of(case_leader, 0);
+      store(line, model.line_now(line));
+      wait_snoops();
+      walk_until_cached(pressure_targets, "duplicate entry pressure lines");
+
+      case_reads = reads_of_line;
+      hold_line(line);
+      push_target(case_leader);
+      wait_read_of(line, reads_of(line));
+      push_target(case_second);
+      wait_read_of(line, reads_of(line));
+      pressure_on = 1'b1;
+      fork
+        lookup_pressure();
+      join_none
+      tick(12);
+      release_line(line, cycle);
+      case_release = cycle;
+      if (trace)
+        $display("trace %0d duplicate entries of line %010h released: pressure up to %0d", cycle, line, pressure_end);
+      while (cycle < case_release + 19)
+        tick();
+      push_target(duplicate_third);
+      while (cycle < case_release + pressure_end)
+        tick();
+      pressure_on = 1'b0;
+      wait_quiet(5000, 10);
+      if (reads_in_case(line) != 2)
+        fail($sformatf("two entries for line %010h, pressure up to %0d: %0d reads, expected 2 by the walks under two keys",
+                       line, pressure_end, reads_in_case(line)));
+
+      earlier = reads_of(line);
+      push_target(duplicate_third);
+      wait_quiet(5000, 10);
+      if (reads_of(line) != earlier)
+        fail($sformatf("two entries for line %010h: read again although cached", line));
+      store_changed(4'd12, duplicate_third.vpn, 0);
+      wait_snoops();
+      push_target(duplicate_third);
+      wait_quiet(5000, 10);
+      if (reads_of(line) != earlier + 1)
+        fail($sformatf("two entries for line %010h: read %0d times after a store to it, expected once", line,
+                       reads_of(line) - earlier));
+    endtask
+
+    task automatic install_window_test();
+      bit [31:0] root;
+      pressure_lines();
+      set_knobs(0, 100, 100, 6, 12);
+      for (int level = 0; level < 2; level++)
+        for (int delay = 2; delay < 5; delay++) begin
+          install_window_round(level, 1'b1, delay);
+          install_window_round(level, 1'b0, delay);
+        end
+      for (int level = 0; level < 2; level++)
+        for (int round = 0; round < 2; round++)
+          install_timeout_round(level, round[0], 45 + 30 * round);
+
+      root = new_page();
+      for (int c = 12; c < 15; c++)
+        set_root(4'(c), root);
+      page_linked[root] = 1'b1;
+      for (int round = 0; round < 4; round++)
+        duplicate_entry_round(round < 2 ? 31 : 55);
+    endtask
+
     // more full merges than the miss buffer holds, onto walks whose leaf reads are held at the fabric:
     // miss_ready falls, no miss is lost, and every merge is answered once the leaves return
     task automatic full_buffer_test();
@@ -1190,6 +1460,7 @@
 
       merge_levels_test();
       deepest_follow_test();
+      install_window_test();
       full_buffer_test();
       eviction_test();
       root_write_test();
@@ -1971,6 +2242,52 @@
       wait_quiet(10000, 4);
     endtask
 
+    // a store to the line that the second walk waits on, placed in every cycle of the window from
+    // before the walk is allocated to after its wake, and again around the timeout of the install. The
+    // store cancels the install, so the walks read the line again, and no reply offered from the ack
+    // on may use the old line.
+    task automatic awaited_store_round(int level, bit follows, int offset, int stream_end);
+      open_window(4'd12, 36'(rng64()), level, follows, 1'b1);
+      run_stream_window(level, $sformatf("store to the awaited line, S3 at %0d", cycle + 14 + offset), stream_end,
+                        offset - 4, level);
+    endtask
+
+    // both walks of a level-0 window restarted by a root write of the value already held, 14 cycles
+    // after the release, and a store to their level-0 line with S1 from before to after the reload
+    task automatic reload_store_round(int offset);
+      realtime start;
+      longint abort_at;
+      open_window(4'd12, 36'(rng64()), 0, 1'b1, 1'b1);
+      start = apb_start_after($realtime + 44.0 * period_ns);
+      abort_at = root_abort_cycle(start);
+      fork
+        begin
+          #(start - $realtime - pclk_period_ns / 2.0);
+          set_root(case_context, model.root_now(case_context));
+        end
+        begin
+          while (cycle < abort_at - 28)
+            tick();
+          run_stream_window(0, $sformatf("root write aborts at %0d, store S1 at %0d", abort_at, abort_at + offset), 30,
+                            12 + offset, 0);
+        end
+      join
+    endtask
+
+    task automatic awaited_store_test();
+      set_knobs(0, 100, 100, 6, 12);
+      for (int level = 0; level < 2; level++)
+        for (int offset = 0; offset <= 30; offset++)
+          for (int follows = 0; follows < 2; follows++)
+            awaited_store_round(level, follows[0], offset, STREAM_END);
+      for (int level = 0; level < 2; level++)
+        for (int offset = 29; offset <= 39; offset++)
+          for (int follows = 0; follows < 2; follows++)
+            awaited_store_round(level, follows[0], offset, TIMEOUT_STREAM_END);
+      for (int offset = -2; offset <= 12; offset++)
+        reload_store_round(offset);
+    endtask
+
     task automatic snoop_test();
       setup_roots();
       filter_clear_test();
@@ -1988,6 +2305,7 @@
       same_line_test();
       long_merge_test(1'b1);
       long_merge_test(1'b0);
+      awaited_store_test();
 
       // stores to lines in use at a high rate, with back-pressure
       build_pool(150, 0, 14);
@@ -2104,6 +2422,80 @@
                        index, level - 1, level, lines[level], reads_of(lines[level]) - earlier));
     endtask
 
+    // the cycle count that the first clk edge after time t samples
+    function automatic longint edge_after(realtime t);
+      return longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
+    endfunction
+
+    // the first pclk falling edge from time t on at which an APB access can start, such that the pclk
+    // edge that passes its request to the core lies clear of the clk edges
+    function automatic realtime apb_start_after(realtime t);
+      realtime start;
+      real phase;
+      bit found;
+      start = pclk_period_ns * ($ceil(t / pclk_period_ns - 0.75) + 0.75);
+      found = 1'b0;
+      while (!found) begin
+        phase = (start + APB_LAUNCH_NS - period_ns / 2.0) / period_ns;
+        phase = phase - $floor(phase);
+        found = phase > 0.15 && phase < 0.85;
+        if (!found)
+          start += pclk_period_ns;
+      end
+      return start;
+    endfunction
+
+    function automatic longint root_abort_cycle(realtime start);
+      return edge_after(start + APB_LAUNCH_NS) + ROOT_ABORT_EDGES;
+    endfunction
+
+    // a root write of the window's context whose aborts fall at cycle case_release + offset
+    task automatic window_root_write(int level, int offset, bit [31:0] root);
+      realtime start;
+      longint abort_at;
+      start = apb_start_after($realtime + real'(offset + 30) * period_ns);
+      abort_at = root_abort_cycle(start);
+      fork
+        begin
+          #(start - $realtime - pclk_period_ns / 2.0);
+          set_root(case_context, root);
+        end
+        begin
+          while (cycle < abort_at - offset - 14)
+            tick();
+          run_stream_window(level, $sformatf("root write aborts at %0d", abort_at), STREAM_END);
+        end
+      join
+    endtask
+
+    // an abort in every cycle of a window, from before the second miss is taken to after the wake: a
+    // store to the level-0 line that both walks of a level-1 window consumed, or a root write of their
+    // context that points to new tables. Reads may repeat, and the replies are checked against the
+    // tables of their time.
+    task automatic window_abort_round(bit root_write, int level, bit follows, int offset);
+      bit [31:0] root;
+      open_window(4'd12, 36'(rng64()), level, follows, 1'b1);
+      if (root_write) begin
+        root = new_page();
+        map_from(root, case_leader.vpn, 32'(rng64()), case_leader.permissions);
+        map_from(root, case_second.vpn, 32'(rng64()), case_second.permissions);
+        page_linked[root] = 1'b1;
+        window_root_write(level, offset, root);
+      end else
+        run_stream_window(level, $sformatf("store to the level-0 line, S3 at %0d", cycle + 14 + offset), STREAM_END,
+                          offset - 4, 0);
+    endtask
+
+    task automatic window_abort_test();
+      set_knobs(0, 100, 100, 6, 12);
+      for (int offset = 0; offset <= 30; offset++)
+        for (int follows = 0; follows < 2; follows++) begin
+          window_abort_round(1'b0, 1, follows[0], offset);
+          window_abort_round(1'b1, 0, follows[0], offset);
+          window_abort_round(1'b1, 1, follows[0], offset);
+        end
+    endtask
+
     // abort run
     task automatic abort_test();
       target_t set_targets[$];
@@ -2116,6 +2508,7 @@
       bit [31:0] root;
       setup_roots();
       abort_rule_test();
+      window_abort_test();
 
       // eight walks with leaf lines in one cache set, aborted again and again with their reads out
       base = {6'd3, 9'd99, 9'd0, 9'd0};
@@ -2357,6 +2750,55 @@
         set_root(4'(c), pool_root[c]);
     endtask
 
+    // a core reset while the second walk of a level-0 window waits for the install of the line, with
+    // the leader's miss presented through the reset, so that it is taken in the first cycle after it.
+    // The reset clears walks, cache and install buffer, so the new walk reads the line once.
+    task automatic parked_reset_round(int offset);
+      bit [31:0] data;
+      int earlier;
+      open_window(4'd15, {6'(rng_range(1, 15)), 30'(rng64())}, 0, offset[1], 1'b0);
+      tick(12);
+      release_window(0, $sformatf("core reset at %0d", offset + 1));
+      while (cycle < case_release + 19)
+        tick();
+      push_target(case_second);
+      while (cycle < case_release + offset)
+        tick();
+
+      // no new misses in reset, and the beat of the leader's read is dropped after it. A read offered
+      // before the reset is taken in it, so the reads are counted from the release.
+      pressure_on = 1'b0;
+      core_reset_assert();
+      miss_queue.delete();
+      snoop_queue.delete();
+      misses_pushed = misses_accepted + (miss_valid ? 1 : 0);
+      release_line(case_lines[1], cycle);
+      push_target(case_leader);
+      snoop_only(random_data_line());
+      tick(30);
+      core_reset_release();
+      earlier = reads_of(case_lines[0]);
+      first_cycle_after_core_reset();
+
+      tick(40);
+      apb_read(REG_CTRL, data);
+      if (!data[0])
+        set_ctrl(1'b1, 4'b0011, 3'b000);
+      for (int c = 0; c < 15; c++)
+        set_root(4'(c), pool_root[c]);
+      wait_quiet(5000, 10);
+      if (reads_of(case_lines[0]) != earlier + 1)
+        fail($sformatf("core reset %0d cycles into a window: line %010h read %0d times by the first walk after it, expected once",
+                       offset + 1, case_lines[0], reads_of(case_lines[0]) - earlier));
+    endtask
+
+    task automatic parked_reset_test();
+      pressure_lines();
+      set_knobs(0, 100, 100, 6, 12);
+      for (int offset = 27; offset <= 37; offset += 2)
+        parked_reset_round(offset);
+    endtask
+
     task automatic reset_test();
       bit [31:0] data;
       bit slverr;
@@ -2420,6 +2862,7 @@
       reset_bypass_test();
       random_traffic(200, 10, 0);
       wait_quiet();
+      parked_reset_test();
     endtask
 
     // memory test runs
