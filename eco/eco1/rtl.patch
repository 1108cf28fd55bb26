diff -ruN a/rtl/ptw.v b/rtl/ptw.v
--- a/rtl/ptw.v
+++ b/rtl/ptw.v
@@ -261,6 +261,11 @@
   wire install_valid;
   wire [5:0] install_walker;
   wire [1:0] install_level;
+  wire park_valid;
+  wire [5:0] park_walker;
+  wire [1:0] park_slot;
+  wire pop_valid;
+  wire [1:0] pop_slot;
   wire cmp_valid;
   wire [5:0] cmp_walker;
   wire cmp_own_pending;
@@ -379,6 +384,11 @@
     .install_valid(install_valid),
     .install_walker(install_walker),
     .install_level(install_level),
+    .park_valid(park_valid),
+    .park_walker(park_walker),
+    .park_slot(park_slot),
+    .pop_valid(pop_valid),
+    .pop_slot(pop_slot),
     .ar_grant(ar_grant),
     .beat_valid(beat_valid),
     .beat_walker(beat_walker),
@@ -457,6 +467,11 @@
     .install_valid(install_valid),
     .install_walker(install_walker),
     .install_level(install_level),
+    .park_valid(park_valid),
+    .park_walker(park_walker),
+    .park_slot(park_slot),
+    .pop_valid(pop_valid),
+    .pop_slot(pop_slot),
     .last_line_valid(last_line_valid),
     .last_line_walker(last_line_walker),
     .cmp_valid(cmp_valid),
diff -ruN a/rtl/ptw_line_cache.v b/rtl/ptw_line_cache.v
--- a/rtl/ptw_line_cache.v
+++ b/rtl/ptw_line_cache.v
@@ -45,6 +45,11 @@
   output install_valid,
   output [5:0] install_walker,
   output [1:0] install_level,
+  output park_valid,
+  output [5:0] park_walker,
+  output [1:0] park_slot,
+  output pop_valid,
+  output [1:0] pop_slot,
   output last_line_valid,
   output [5:0] last_line_walker,
 
@@ -257,7 +262,10 @@
   wire victim_found = |free_ways;
   wire [1:0] victim_way = l2_pointer + victim_step;
 
-  assign miss_valid = l2_go && !l2_hit;
+  // a line that waits in the install buffer is not read again: its lookup parks until that install ends
+  wire line_installing;
+
+  assign miss_valid = l2_go && !l2_hit && !line_installing;
   assign miss_walker = l2_walker;
   assign miss_set = l2_set;
   assign miss_way = victim_way;
@@ -594,6 +602,26 @@
   end
 
   assign install_valid = install_pop && !head_orphan;
+
+  // a parked lookup waits on the oldest entry that holds its line
+  reg [3:0] waited_slots;
+
+  always @(*) begin
+    for (k = 0; k < 4; k = k + 1) begin
+      waited_slots[k] = install_used[k] && !install_cancelled[k] && install_line_q[k] == l2_line;
+    end
+  end
+
+  wire [7:0] waited_twice = {waited_slots, waited_slots};
+  wire [2:0] waited_from_head = waited_twice[install_head +: 3];
+  wire [1:0] waited_step = waited_from_head[0] ? 2'd0 : (waited_from_head[1] ? 2'd1 : (waited_from_head[2] ? 2'd2 : 2'd3));
+
+  assign line_installing = |waited_slots;
+  assign park_valid = l2_go && !l2_hit && line_installing;
+  assign park_walker = l2_walker;
+  assign park_slot = install_head + waited_step;
+  assign pop_valid = install_pop;
+  assign pop_slot = install_head;
   assign install_walker = install_walker_q[install_head];
   assign install_level = install_level_q[install_head];
 
diff -ruN a/rtl/ptw_walker.v b/rtl/ptw_walker.v
--- a/rtl/ptw_walker.v
+++ b/rtl/ptw_walker.v
@@ -54,6 +54,11 @@
   input install_done_valid,
   input [5:0] install_done_walker,
   input [1:0] install_done_level,
+  input park_valid,
+  input [5:0] park_walker,
+  input [1:0] park_slot,
+  input pop_valid,
+  input [1:0] pop_slot,
 
   output busy,
   output eligible,
@@ -96,6 +101,7 @@
   reg [1:0] follow_level;
   reg linked;
   reg [2:0] leader_ready;
+  reg parked;
 
   reg [3:0] walk_context;
   reg [35:0] walk_vpn;
@@ -110,7 +116,10 @@
   wire alloc_here = alloc_valid && alloc_walker == INDEX;
   wire reload_here = reload_valid && reload_walker == INDEX;
   wire miss_here = miss_valid && miss_walker == INDEX;
-  wire retry_here = (lookup_retry_valid && lookup_retry_walker == INDEX) || (consume_retry_valid && consume_retry_walker == INDEX);
+  // a parked lookup keeps its install slot in the fetch place, which is free while the walk has no read,
+  // and is repeated once that install has ended
+  wire wake_here = parked && pop_valid && pop_slot == fetch_place_q[1:0];
+  wire retry_here = (lookup_retry_valid && lookup_retry_walker == INDEX) || (consume_retry_valid && consume_retry_walker == INDEX) || wake_here;
   wire advance_here = advance_valid && advance_walker == INDEX;
   wire complete_here = complete_valid && complete_walker == INDEX;
   wire beat_here = beat_valid && beat_walker == INDEX;
@@ -118,6 +127,7 @@
   wire done_here = done_valid && done_walker == INDEX;
   wire consume_here = advance_here || complete_here;
   wire abort_here = abort && state != IDLE && !done_here;
+  wire park_here = park_valid && park_walker == INDEX;
 
   // leader progress, checked against a link being set up as well: a follower looks up a level that it
   // shares with its leader only once the leader has consumed that level's line, and walks on alone past it
@@ -212,6 +222,17 @@
     end
   end
 
+  // parked until the install of the current line ends; an abort in the same cycle wins
+  always @(posedge clk) begin
+    if (reset) begin
+      parked <= 1'b0;
+    end else if (abort_here || wake_here) begin
+      parked <= 1'b0;
+    end else if (park_here) begin
+      parked <= 1'b1;
+    end
+  end
+
   // walk control
   always @(posedge clk) begin
     if (alloc_here) begin
@@ -282,7 +303,7 @@
 
   ptw_clock_gate u_walk_gate (
     .clk(clk),
-    .enable(alloc_here || reload_here || consume_here || miss_here),
+    .enable(alloc_here || reload_here || consume_here || miss_here || park_here),
     .test_enable(scan_en),
     .gated_clk(walk_clock)
   );
@@ -302,6 +323,8 @@
 
     if (miss_here) begin
       fetch_place_q <= {miss_cached, miss_way, miss_set};
+    end else if (park_here) begin
+      fetch_place_q[1:0] <= park_slot;
     end
   end
 
diff -ruN a/rtl/ptw_walker_array.v b/rtl/ptw_walker_array.v
--- a/rtl/ptw_walker_array.v
+++ b/rtl/ptw_walker_array.v
@@ -42,6 +42,11 @@
   input install_valid,
   input [5:0] install_walker,
   input [1:0] install_level,
+  input park_valid,
+  input [5:0] park_walker,
+  input [1:0] park_slot,
+  input pop_valid,
+  input [1:0] pop_slot,
 
   input [WALKERS-1:0] ar_grant,
   input beat_valid,
@@ -89,6 +94,8 @@
   reg install_done_valid;
   reg [5:0] install_done_walker;
   reg [1:0] install_done_level;
+  reg pop_done_valid;
+  reg [1:0] pop_done_slot;
   wire [WALKERS-1:0] root_abort;
 
   // root writes abort the walks of their context one cycle later
@@ -112,10 +119,12 @@
       abort_last <= {WALKERS{1'b0}};
       release_valid <= 1'b0;
       install_done_valid <= 1'b0;
+      pop_done_valid <= 1'b0;
     end else begin
       abort_last <= abort;
       release_valid <= consume_valid;
       install_done_valid <= install_valid;
+      pop_done_valid <= pop_valid;
     end
   end
 
@@ -125,6 +134,7 @@
     release_all <= consume_all;
     install_done_walker <= install_walker;
     install_done_level <= install_level;
+    pop_done_slot <= pop_slot;
   end
 
   wire [63:0] abort_last_wide = {{(64-WALKERS){1'b0}}, abort_last};
@@ -185,6 +195,11 @@
         .install_done_valid(install_done_valid),
         .install_done_walker(install_done_walker),
         .install_done_level(install_done_level),
+        .park_valid(park_valid),
+        .park_walker(park_walker),
+        .park_slot(park_slot),
+        .pop_valid(pop_done_valid),
+        .pop_slot(pop_done_slot),
         .busy(busy[w]),
         .eligible(eligible[w]),
         .level(level[2*w +: 2]),
