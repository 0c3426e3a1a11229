# Release 1.3: LANE_ENABLE register, the gated lock level, and the deskew's release schedule, pauses, discards, reload of E and lane reset hold
--- a/rtl/axi_config.sv
+++ b/rtl/axi_config.sv
@@ -30,6 +30,7 @@
   input  logic [15:0] lost_candidates_count,
   input  logic [15:0] lost_clusters_count,
   input  logic [15:0] absorbed_count,
+  output logic [7:0]  lane_enable,
   output config_t     live_config
 );
 
@@ -45,6 +46,7 @@
   localparam logic [9:0] WORD_CLUSTER_WINDOW = 10'h00E;
   localparam logic [9:0] WORD_COST_WEIGHTS = 10'h00F;
   localparam logic [9:0] WORD_UNPAIRED_COST = 10'h010;
+  localparam logic [9:0] WORD_LANE_ENABLE = 10'h011;
   localparam logic [9:0] WORD_LANE_STATUS = 10'h020;
   localparam logic [9:0] WORD_RELEASED = 10'h021;
   localparam logic [9:0] WORD_MISSING = 10'h022;
@@ -74,6 +76,7 @@
   logic [3:0]  weight_z_q;
   logic [3:0]  weight_time_q;
   logic [11:0] unpaired_cost_q;
+  logic [7:0]  lane_enable_q;
 
   logic        bvalid_q;
   logic [1:0]  bresp_q;
@@ -109,6 +112,7 @@
       WORD_CLUSTER_WINDOW: write_old = 32'(cluster_window_q);
       WORD_COST_WEIGHTS: write_old = {20'd0, weight_time_q, 4'd0, weight_z_q};
       WORD_UNPAIRED_COST: write_old = 32'(unpaired_cost_q);
+      WORD_LANE_ENABLE: write_old = 32'(lane_enable_q);
       default: write_mapped = 1'b0;
     endcase
   end
@@ -149,6 +153,7 @@
       weight_z_q <= 4'd4;
       weight_time_q <= 4'd2;
       unpaired_cost_q <= 12'd1000;
+      lane_enable_q <= 8'hFF;
     end else if (write_take) begin
       for (int lane = 0; lane < 8; lane++) begin
         if (write_word == WORD_LANE_OFFSET + 10'(lane)) begin
@@ -171,6 +176,9 @@
       if (write_word == WORD_UNPAIRED_COST) begin
         unpaired_cost_q <= write_merged[11:0];
       end
+      if (write_word == WORD_LANE_ENABLE) begin
+        lane_enable_q <= write_merged[7:0];
+      end
     end
   end
 
@@ -191,6 +199,7 @@
       WORD_CLUSTER_WINDOW: read_value = 32'(cluster_window_q);
       WORD_COST_WEIGHTS: read_value = {20'd0, weight_time_q, 4'd0, weight_z_q};
       WORD_UNPAIRED_COST: read_value = 32'(unpaired_cost_q);
+      WORD_LANE_ENABLE: read_value = 32'(lane_enable_q);
       WORD_LANE_STATUS: read_value = {16'd0, joined, locked};
       WORD_RELEASED: read_value = {16'd0, released_count};
       WORD_MISSING: read_value = {16'd0, missing_count};
@@ -216,6 +225,7 @@
   end
 
   // Live configuration
+  assign lane_enable = lane_enable_q;
   assign live_config.lane_offset = lane_offset_q;
   assign live_config.coincidence_window = coincidence_window_q;
   assign live_config.min_planes = min_planes_q;
diff -ruN a/rtl/deskew.sv b/rtl/deskew.sv
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -9,6 +9,7 @@
   input  config_t          live_config,
   input  logic [7:0][5:0]  write_pointer_gray,
   input  logic [7:0]       locked_async,
+  input  logic [7:0]       lane_enable,
   input  logic [7:0][45:0] read_data,
   output logic [7:0]       read_enable,
   output logic [7:0][4:0]  read_address,
@@ -26,12 +27,13 @@
   output logic [15:0]      missing_count
 );
 
-  // Points of the schedule, counted in cycles since the last release decision. E is loaded three
-  // cycles before a check, so that the readers have compared their heads with it before the lane
-  // classes are registered one cycle before the check. The release is decided on the registered
-  // classes.
-  localparam logic [4:0] LOAD_POINT = 5'(RELEASE_SPACING - 3);
+  // Points of the schedule, counted in cycles since the last release decision. E is loaded four
+  // cycles before a check, and stepped on in the next cycle if needed, so that the readers have
+  // compared their heads with it before the lane classes are registered one cycle before the
+  // check. The release is decided on the registered classes.
+  localparam logic [4:0] LOAD_POINT = 5'(RELEASE_SPACING - 4);
   localparam logic [4:0] CLASS_POINT = 5'(RELEASE_SPACING - 1);
+  localparam logic [4:0] EARLY_POINT = 5'(RELEASE_SPACING - 3);
   localparam logic [4:0] RELEASE_POINT = 5'(RELEASE_SPACING);
   localparam logic [4:0] WAIT_END = 5'(RELEASE_SPACING - 1 + WAIT_LIMIT);
   localparam logic [4:0] SPACING_END = 5'd31;
@@ -47,6 +49,7 @@
   logic [7:0] start_read;
   logic [7:0] start_discard;
   logic [7:0] lane_locked;
+  logic [7:0] lock_level;
   logic [7:0] head_known;
   logic [7:0] head_good;
   logic [7:0] head_complete;
@@ -55,17 +58,26 @@
   logic [7:0] head_beyond_next;
   logic [7:0] catching_up;
   logic [7:0][11:0] head_crossing;
+  logic [7:0] reading;
   logic [7:0] release_data;
+  logic [7:0] lane_reset_held;
+  logic load_ahead_q;
+
+  // hold a lane reset while the lane's reader reads
+  // A released lane's eight records then come whole. The reset still lasts long enough to clear
+  // both pointers.
+  assign lane_reset_held = lane_reset & ~reading;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_reader
     lane_reader u_reader (
       .clock              (clock),
-      .reset              (reset | lane_reset[lane]),
+      .reset              (reset | lane_reset_held[lane]),
       .write_pointer_gray (write_pointer_gray[lane]),
       .locked_async       (locked_async[lane]),
+      .enable             (lane_enable[lane]),
       .read_data          (read_data[lane]),
       .expected_crossing  (expected_q),
-      .expected_change    (release_now | load_now),
+      .expected_change    (release_now | load_now | load_ahead_q),
       .expected_valid     (expected_valid_q),
       .start_read         (start_read[lane]),
       .start_discard      (start_discard[lane]),
@@ -73,6 +85,7 @@
       .read_address       (read_address[lane]),
       .read_pointer_gray  (read_pointer_gray[lane]),
       .locked             (lane_locked[lane]),
+      .lock_level         (lock_level[lane]),
       .head_known         (head_known[lane]),
       .head_good          (head_good[lane]),
       .head_complete      (head_complete[lane]),
@@ -81,6 +94,7 @@
       .head_beyond_next   (head_beyond_next[lane]),
       .catching_up        (catching_up[lane]),
       .head_crossing      (head_crossing[lane]),
+      .reading            (reading[lane]),
       .release_data       (release_data[lane])
     );
   end
@@ -102,6 +116,20 @@
   //   Every release with no lane joined gives the pauses back. Without that, a lane left locked
   //   alone with its pause spent can stay one group behind E for good, with the load point
   //   always inside the discard of that group, and never join.
+  // - A lane that has left while locked and finds another older group after discarding one, while
+  //   other lanes are joined, is behind in its numbering, not in time, so its pause is spent.
+  //   Waiting for that group to be written would only move the schedule later. A lane that has not
+  //   joined since it locked keeps its pause through two older groups, because a lane up to 14
+  //   words late, or one enabled again with a group from before at its head, finds them.
+  // - A lane that has been joined in its locked period waits for its group labelled E as a joined
+  //   lane does, also after it has left. Its pause is spent once it finds a second older group, so
+  //   without the wait a lane that left on shifted headers and has wandered later never joins.
+  // - Every hold moves all later releases, so the schedule can also move back: a release comes
+  //   up to three cycles early while every joined lane is read and no locked lane is behind E.
+  //   A locked lane with bad headers or none holds nothing and does not stop the early releases
+  //   either. A joined lane whose group was still in progress at a release after the wait window
+  //   waits no more until it is read again, so that waits for a group that is not coming do not
+  //   pile up. The other lanes keep their waits, whatever held that release.
   // - Crossing numbers are compared modulo 4096 by subtraction, so E wraps from 4095 to 0 freely.
   //   A head group can never equal E by being 4096 crossings later, because the buffer holds four
   //   consecutive crossings and an unlocked lane drains what is left from before.
@@ -113,10 +141,14 @@
   // classify the lanes
   logic class_window;
   logic wait_open;
+  logic [7:0] wait_spent_q;
   logic [7:0] joined_q;
   logic [7:0][5:0] pause_count_q;
   logic [7:0] lane_match;
+  logic [7:0] in_progress;
   logic [7:0] behind;
+  logic [7:0] older_again;
+  logic [7:0] was_joined_q;
   logic [7:0] read_class;
   logic [7:0] wait_class;
   logic [7:0] pause_class;
@@ -129,35 +161,59 @@
     for (int lane = 0; lane < LANES; lane++) begin
       lane_match[lane] = expected_valid_q && lane_locked[lane] && head_known[lane] && head_good[lane] && head_equal[lane];
       behind[lane] = expected_valid_q && (catching_up[lane] || (head_known[lane] && head_good[lane] && ((head_equal[lane] && !head_complete[lane]) || head_older[lane])));
+      older_again[lane] = (joined_q != '0) && was_joined_q[lane] && lane_locked[lane] && !lane_reset_held[lane] && catching_up[lane] && head_known[lane] && head_good[lane] && head_older[lane];
+      in_progress[lane] = (joined_q[lane] || was_joined_q[lane]) && lane_match[lane] && !head_complete[lane];
       read_class[lane] = lane_match[lane] && head_complete[lane];
-      wait_class[lane] = joined_q[lane] && lane_match[lane] && !head_complete[lane] && wait_open;
-      discard_class[lane] = joined_q[lane] && lane_locked[lane] && head_known[lane] && head_good[lane] && head_complete[lane] && head_beyond_next[lane];
+      wait_class[lane] = in_progress[lane] && wait_open && !wait_spent_q[lane];
+      discard_class[lane] = expected_valid_q && lane_locked[lane] && head_known[lane] && head_good[lane] && head_complete[lane] && head_beyond_next[lane];
       pause_class[lane] = !joined_q[lane] && lane_locked[lane] && (pause_count_q[lane] < 6'(PAUSE_LIMIT)) && behind[lane];
     end
   end
 
   logic [7:0] read_q;
   logic [7:0] discard_q;
+  logic [7:0] counted_q;
   logic hold_q;
 
+  // The early release waits only for the joined lanes and the locked lanes behind E, so a lane
+  // with bad headers, or none, does not stop it. A lane behind in its numbering must stop it, or
+  // the schedule runs ahead of a lane that left on such headers with its pause spent, and that
+  // lane cannot join again.
   always_ff @(posedge clock) begin
     if (reset) begin
       read_q <= '0;
       discard_q <= '0;
+      counted_q <= '0;
       hold_q <= 1'b0;
     end else begin
       read_q <= read_class;
       discard_q <= discard_class;
+      counted_q <= joined_q | (lane_locked & behind);
       hold_q <= class_window && (|(wait_class | pause_class));
     end
   end
 
   // decide the release
+  // The early release is decided a cycle ahead, on classes a cycle older still, which keeps the
+  // lock and reader state out of the release's path. The release masks lock loss and lane reset
+  // again.
   logic [7:0] read_now;
   logic [7:0] missing_now;
+  logic all_read;
+  logic early_q;
+
+  assign read_now = read_q & lane_locked & ~lane_reset_held & {LANES{expected_valid_q}};
+  assign all_read = (lane_locked & counted_q & ~read_now) == '0;
+
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      early_q <= 1'b0;
+    end else begin
+      early_q <= !release_now && (spacing_q >= EARLY_POINT - 5'd1) && (joined_q != '0) && all_read;
+    end
+  end
 
-  assign release_now = (spacing_q >= RELEASE_POINT) && !hold_q;
-  assign read_now = read_q & lane_locked & ~lane_reset;
+  assign release_now = ((spacing_q >= RELEASE_POINT) && !hold_q) || ((spacing_q >= EARLY_POINT) && early_q);
   assign missing_now = ~read_now;
   assign start_read = {LANES{release_now}} & read_now;
   assign start_discard = {LANES{release_now}} & discard_q;
@@ -173,16 +229,29 @@
     end
   end
 
+  // stop the waits of a lane whose wait ran out, until it is read
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      wait_spent_q <= '0;
+    end else if (release_now) begin
+      wait_spent_q <= ~read_now & (wait_spent_q | ({LANES{spacing_q >= WAIT_END}} & in_progress));
+    end
+  end
+
   // find the first locked lane with a good header
   logic load_found;
+  logic load_complete;
   logic [11:0] load_crossing;
+  logic joined_any_q;
 
   always_comb begin
     load_found = 1'b0;
+    load_complete = 1'b0;
     load_crossing = expected_q;
     for (int lane = LANES - 1; lane >= 0; lane--) begin
       if (lane_locked[lane] && head_known[lane] && head_good[lane]) begin
         load_found = 1'b1;
+        load_complete = head_complete[lane];
         load_crossing = head_crossing[lane];
       end
     end
@@ -190,17 +259,34 @@
 
   // advance E at a release, or load it while no lane is joined
   // E means nothing until it has been loaded from a lane, so the readers discard groups older than
-  // E, and the lanes pause and join, only after that. Otherwise a lane that locks alone loses every
-  // group to a free-running E before its header can be loaded, and never joins. E is forgotten
-  // when no lane is locked.
+  // E, and the lanes pause, join and are read, only after that. Otherwise a lane that locks alone
+  // loses every group to a free-running E before its header can be loaded, and never joins. E is
+  // forgotten when no lane is locked, and in the cycle after the last joined lane leaves unless a
+  // release reads a lane or E is loaded in that cycle, so that it is loaded again from the
+  // headers. No lane is joined while E is not valid: the read classes are a cycle old at the
+  // release, so a lane whose class was taken against E before it was forgotten is not read, and a
+  // lane that joins at the release of the cycle in which E would be forgotten keeps E.
   assign load_now = (spacing_q == LOAD_POINT) && (joined_q == '0) && load_found;
 
+  // step E on after a load from a complete group
+  // Such a group tells nothing of its lane's phase, so E takes the crossing after it. The lane then
+  // discards the group and pauses until the next one is complete, and the schedule follows it.
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      load_ahead_q <= 1'b0;
+    end else begin
+      load_ahead_q <= load_now && load_complete;
+    end
+  end
+
   always_ff @(posedge clock) begin
     if (reset) begin
       expected_q <= '0;
       expected_valid_q <= 1'b0;
+      joined_any_q <= 1'b0;
     end else begin
-      if (release_now) begin
+      joined_any_q <= joined_q != '0;
+      if (release_now || load_ahead_q) begin
         expected_q <= expected_q + 12'd1;
       end else if (load_now) begin
         expected_q <= load_crossing;
@@ -209,6 +295,8 @@
         expected_valid_q <= 1'b0;
       end else if (load_now) begin
         expected_valid_q <= 1'b1;
+      end else if (joined_any_q && joined_q == '0 && !(release_now && read_now != '0)) begin
+        expected_valid_q <= 1'b0;
       end
     end
   end
@@ -219,11 +307,13 @@
   always_ff @(posedge clock) begin
     if (reset) begin
       joined_q <= '0;
+      was_joined_q <= '0;
       missing_run_q <= '0;
       pause_count_q <= '0;
     end else begin
       for (int lane = 0; lane < LANES; lane++) begin
-        if (!lane_locked[lane] || lane_reset[lane]) begin
+        was_joined_q[lane] <= lane_locked[lane] && !lane_reset_held[lane] && (was_joined_q[lane] || joined_q[lane]);
+        if (!lane_locked[lane] || lane_reset_held[lane]) begin
           joined_q[lane] <= 1'b0;
           missing_run_q[lane] <= '0;
           pause_count_q[lane] <= '0;
@@ -245,6 +335,9 @@
         end else if (class_window && pause_class[lane]) begin
           pause_count_q[lane] <= pause_count_q[lane] + 6'd1;
         end
+        if (older_again[lane]) begin
+          pause_count_q[lane][5:4] <= 2'b11;
+        end
       end
     end
   end
@@ -273,13 +366,22 @@
     end
   end
 
+  // take the enable bits beside the marks
+  // Each mark counts only if its lane was enabled in the cycle of the release. The copy keeps
+  // the enable's path from the register file out of the count's adder.
+  logic [7:0] release_enable_q;
+
+  always_ff @(posedge clock) begin
+    release_enable_q <= lane_enable;
+  end
+
   // count releases and missing lanes one cycle after the release
   logic [3:0] missing_lanes;
 
   always_comb begin
     missing_lanes = '0;
     for (int lane = 0; lane < LANES; lane++) begin
-      missing_lanes = missing_lanes + 4'(release_missing_q[lane]);
+      missing_lanes = missing_lanes + 4'(release_missing_q[lane] && release_enable_q[lane]);
     end
   end
 
@@ -367,7 +469,7 @@
   assign record_index = record_index_q;
   assign record = record_q;
   assign record_lane = record_lane_q;
-  assign locked = lane_locked;
+  assign locked = lock_level;
   assign joined = joined_q;
   assign released_count = released_count_q;
   assign missing_count = missing_count_q;
diff -ruN a/rtl/lane_reader.sv b/rtl/lane_reader.sv
--- a/rtl/lane_reader.sv
+++ b/rtl/lane_reader.sv
@@ -5,6 +5,7 @@
   input  logic        reset,
   input  logic [5:0]  write_pointer_gray,
   input  logic        locked_async,
+  input  logic        enable,
   input  logic [45:0] read_data,
   input  logic [11:0] expected_crossing,
   input  logic        expected_change,
@@ -15,6 +16,7 @@
   output logic [4:0]  read_address,
   output logic [5:0]  read_pointer_gray,
   output logic        locked,
+  output logic        lock_level,
   output logic        head_known,
   output logic        head_good,
   output logic        head_complete,
@@ -23,6 +25,7 @@
   output logic        head_beyond_next,
   output logic        catching_up,
   output logic [11:0] head_crossing,
+  output logic        reading,
   output logic        release_data
 );
 
@@ -52,6 +55,13 @@
     .data_out (locked_sync)
   );
 
+  // gate the lock level with the lane's enable bit
+  // A disabled lane is handled everywhere as an unlocked one, so that it leaves, drains its buffer
+  // and is marked missing. The gate follows the second synchronizer flop.
+  logic lock_active;
+
+  assign lock_active = locked_sync && enable;
+
   // convert the write pointer to binary
   logic [5:0] write_pointer_binary;
   logic [5:0] write_pointer_q;
@@ -107,7 +117,7 @@
   logic discard_now;
 
   assign idle_known = (state_q == IDLE) && header_known_q && !relation_stale_q;
-  assign discard_now = complete && (!locked_sync || (header_known_q && (header_bad_q || start_discard || (older_q && expected_valid && !relation_stale_q))));
+  assign discard_now = complete && (!lock_active || (header_known_q && (header_bad_q || start_discard || (older_q && expected_valid && !relation_stale_q))));
 
   // step the reader
   logic [2:0] count_q;
@@ -167,7 +177,7 @@
           end
         end
       endcase
-      if (!locked_sync) begin
+      if (!lock_active) begin
         catching_up_q <= 1'b0;
       end
     end
@@ -200,7 +210,8 @@
   assign read_enable = read_enable_q;
   assign read_address = read_pointer_q[4:0];
   assign read_pointer_gray = read_pointer_gray_q;
-  assign locked = locked_sync;
+  assign locked = lock_active;
+  assign lock_level = locked_sync;
   assign head_known = idle_known;
   assign head_good = !header_bad_q;
   assign head_complete = complete;
@@ -209,6 +220,7 @@
   assign head_beyond_next = beyond_next_q;
   assign catching_up = catching_up_q;
   assign head_crossing = header_crossing_q;
+  assign reading = state_q == READ;
   assign release_data = release_data_q;
 
 endmodule
diff -ruN a/rtl/toulonet_pud.sv b/rtl/toulonet_pud.sv
--- a/rtl/toulonet_pud.sv
+++ b/rtl/toulonet_pud.sv
@@ -125,6 +125,7 @@
   config_t live_config;
   logic [7:0] lane_locked;
   logic [7:0] lane_joined;
+  logic [7:0] lane_enable;
   logic [15:0] released_count;
   logic [15:0] missing_count;
   logic [15:0] lost_candidates_count;
@@ -151,6 +152,7 @@
     .lost_candidates_count (lost_candidates_count),
     .lost_clusters_count   (lost_clusters_count),
     .absorbed_count        (absorbed_count),
+    .lane_enable           (lane_enable),
     .axi_awready           (axi_awready),
     .axi_wready            (axi_wready),
     .axi_bresp             (axi_bresp),
@@ -215,6 +217,7 @@
     .live_config        (live_config),
     .write_pointer_gray (write_pointer_gray),
     .locked_async       (lane_locked_async),
+    .lane_enable        (lane_enable),
     .read_data          (read_data),
     .read_enable        (read_enable),
     .read_address       (read_address),
