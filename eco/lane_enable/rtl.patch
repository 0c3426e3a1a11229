# Lane enable, release 1.1: LANE_ENABLE register and the gated lock level
diff -ruN a/rtl/axi_config.sv b/rtl/axi_config.sv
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
@@ -47,6 +48,7 @@
   logic [7:0] start_read;
   logic [7:0] start_discard;
   logic [7:0] lane_locked;
+  logic [7:0] lock_level;
   logic [7:0] head_known;
   logic [7:0] head_good;
   logic [7:0] head_complete;
@@ -63,6 +65,7 @@
       .reset              (reset | lane_reset[lane]),
       .write_pointer_gray (write_pointer_gray[lane]),
       .locked_async       (locked_async[lane]),
+      .enable             (lane_enable[lane]),
       .read_data          (read_data[lane]),
       .expected_crossing  (expected_q),
       .expected_change    (release_now | load_now),
@@ -73,6 +76,7 @@
       .read_address       (read_address[lane]),
       .read_pointer_gray  (read_pointer_gray[lane]),
       .locked             (lane_locked[lane]),
+      .lock_level         (lock_level[lane]),
       .head_known         (head_known[lane]),
       .head_good          (head_good[lane]),
       .head_complete      (head_complete[lane]),
@@ -273,13 +277,22 @@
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
 
@@ -367,7 +380,7 @@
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
@@ -52,6 +54,13 @@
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
@@ -107,7 +116,7 @@
   logic discard_now;
 
   assign idle_known = (state_q == IDLE) && header_known_q && !relation_stale_q;
-  assign discard_now = complete && (!locked_sync || (header_known_q && (header_bad_q || start_discard || (older_q && expected_valid && !relation_stale_q))));
+  assign discard_now = complete && (!lock_active || (header_known_q && (header_bad_q || start_discard || (older_q && expected_valid && !relation_stale_q))));
 
   // step the reader
   logic [2:0] count_q;
@@ -167,7 +176,7 @@
           end
         end
       endcase
-      if (!locked_sync) begin
+      if (!lock_active) begin
         catching_up_q <= 1'b0;
       end
     end
@@ -200,7 +209,8 @@
   assign read_enable = read_enable_q;
   assign read_address = read_pointer_q[4:0];
   assign read_pointer_gray = read_pointer_gray_q;
-  assign locked = locked_sync;
+  assign locked = lock_active;
+  assign lock_level = locked_sync;
   assign head_known = idle_known;
   assign head_good = !header_bad_q;
   assign head_complete = complete;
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
