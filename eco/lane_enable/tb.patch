# Lane enable, release 1.1: testbench cases of LANE_ENABLE in the config run
diff -ruN a/tb/toulonet_tb.sv b/tb/toulonet_tb.sv
--- a/tb/toulonet_tb.sv
+++ b/tb/toulonet_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] CLUSTER_WINDOW_ADDRESS = 12'h038;
   localparam logic [11:0] WEIGHTS_ADDRESS = 12'h03C;
   localparam logic [11:0] UNPAIRED_ADDRESS = 12'h040;
+  localparam logic [11:0] LANE_ENABLE_ADDRESS = 12'h044;
   localparam logic [11:0] LANE_STATUS_ADDRESS = 12'h080;
   localparam logic [11:0] RELEASED_ADDRESS = 12'h084;
   localparam logic [11:0] MISSING_ADDRESS = 12'h088;
@@ -39,6 +40,21 @@
   localparam int CARE_RELOAD = 1;
   localparam int CARE_LATE_JOIN = 2;
 
+  // ways of a LANE_ENABLE change in enable.hex
+  localparam int ENABLE_BETWEEN = 0;
+  localparam int ENABLE_TIMED = 1;
+  localparam int ENABLE_CFG_RESET = 2;
+
+  // first guess of the cycles from a release check to its trigger word, and the window that holds
+  // the release cycle, whose LANE_ENABLE bits MISSING applies to the marks of a trigger word
+  localparam int TIMED_LOW = 39;
+  localparam int TIMED_HIGH = 44;
+  localparam int DRIFT_STEP_PS = 20;
+  localparam int COUNT_EARLY = 52;
+  localparam int COUNT_LATE = 32;
+  localparam longint RETURN_WINDOW_PS = 20000;
+  localparam logic [31:0] LANE_PATTERNS [4] = '{32'h5A, 32'hA5, 32'h01, 32'h80};
+
   localparam int OUTAGE_GAP_WORDS = 24;
   localparam int LATE_LANE_WORDS = 8;
   localparam int SKEW_LIMIT_WORDS = 12;
@@ -81,6 +97,18 @@
     bit jumped;
   } accept_record_t;
 
+  typedef struct {
+    int index;
+    int lane;
+    bit enable;
+    longint write_cycle;
+  } timed_write_t;
+
+  typedef struct {
+    longint cycle;
+    logic [7:0] value;
+  } enable_change_t;
+
   // design ports
   logic clk_core;
   logic rst_core_n;
@@ -149,6 +177,9 @@
   logic [31:0] expected_lost;
   logic [31:0] expected_absorbed;
   logic [31:0] case_register [0:31];
+  logic [11:0] enable_lines [0:MAX_CROSSINGS-1];
+  bit enable_schedule;
+  int enable_first;
 
   // lane timing
   longint lane_origin_ps;
@@ -156,6 +187,7 @@
   longint wander_direction [8];
   longint wander_start [8];
   longint wander_half_edges;
+  longint drift_starts [$];
   longint wander_amplitude_ps;
   longint stream_start;
   int gap_count;
@@ -253,6 +285,21 @@
   longint tail_previous_cycle;
   int tail_spacing_largest;
   int tail_spacing_count;
+  longint trigger_cycle_of [0:MAX_CROSSINGS-1];
+  logic [7:0] missing_of [0:MAX_CROSSINGS-1];
+
+  // lane enable
+  enable_change_t enable_history [$];
+  timed_write_t timed_writes [$];
+  int sure_marks [int];
+  int maybe_marks [int];
+  bit enable_outage;
+  int missing_read_index [$];
+  logic [15:0] missing_read_value [$];
+  longint missing_read_cycle [$];
+  longint enable_disable_ps;
+  longint enable_return_ps;
+  int enable_checks;
 
   // store and readout
   bit any_written;
@@ -473,6 +520,14 @@
     $readmemh({folder, "tracker.hex"}, tracker_words, 0, crossings - 1);
     $readmemh({folder, "expect.hex"}, expect_words, 0, crossings - 1);
     $readmemh({folder, "store.hex"}, store_words, 0, crossings - 1);
+    enable_schedule = file_exists({folder, "enable.hex"});
+    enable_first = crossings;
+    if (enable_schedule) begin
+      $readmemh({folder, "enable.hex"}, enable_lines, 0, crossings - 1);
+      for (int i = crossings - 1; i > warmup; i--) begin
+        if (enable_lines[i][7:0] != enable_lines[i - 1][7:0]) enable_first = i;
+      end
+    end
 
     // derive the register values of the case
     for (int k = 0; k < 32; k++) case_register[k] = 32'h0;
@@ -481,6 +536,7 @@
     case_register[CLUSTER_WINDOW_ADDRESS[6:2]] = 32'd295;
     case_register[WEIGHTS_ADDRESS[6:2]] = 32'h0000_0204;
     case_register[UNPAIRED_ADDRESS[6:2]] = 32'd1000;
+    case_register[LANE_ENABLE_ADDRESS[6:2]] = 32'hFF;
     for (int k = 0; k < config_count; k++) begin
       if (!register_writable(config_lines[k][43:32])) begin
         fail($sformatf("case %s writes address %03h, which is not a configuration register", case_name,
@@ -524,6 +580,7 @@
       CLUSTER_WINDOW_ADDRESS: return 32'h1FF;
       WEIGHTS_ADDRESS: return 32'hF0F;
       UNPAIRED_ADDRESS: return 32'hFFF;
+      LANE_ENABLE_ADDRESS: return 32'hFF;
       default: return 32'h0;
     endcase
   endfunction
@@ -543,8 +600,21 @@
     return wander_direction[lane] * ((ramp * wander_amplitude_ps) / wander_half_edges);
   endfunction
 
+  // Every lane drifts one clk_core period later, a few ps per edge, from each start edge on
+  function automatic longint drift_ps(input longint edge_index);
+    longint total;
+    total = 0;
+    foreach (drift_starts[k]) begin
+      if (edge_index <= drift_starts[k]) continue;
+      if ((edge_index - drift_starts[k]) * DRIFT_STEP_PS < period_ps) total += (edge_index - drift_starts[k]) * DRIFT_STEP_PS;
+      else total += period_ps;
+    end
+    return total;
+  endfunction
+
   function automatic longint lane_edge_ps(input int lane, input longint edge_index);
-    return lane_origin_ps + edge_index * lane_period_ps + lane_delay_ps[lane] + wander_ps(lane, edge_index);
+    return lane_origin_ps + edge_index * lane_period_ps + lane_delay_ps[lane] + wander_ps(lane, edge_index) +
+           drift_ps(edge_index);
   endfunction
 
   // Take a word position on the lane clock to the link, with the silent gaps of the outages
@@ -988,6 +1058,35 @@
     return total;
   endfunction
 
+  // Find the LANE_ENABLE values that may have been in force in the release cycle of a trigger
+  // word, whose bits MISSING applies to its marks
+  task automatic enable_window(input longint trigger_cycle, output logic [7:0] sure, output logic [7:0] maybe);
+    logic [7:0] value;
+    value = 8'hFF;
+    foreach (enable_history[k]) begin
+      if (enable_history[k].cycle <= trigger_cycle - COUNT_EARLY) value = enable_history[k].value;
+    end
+    sure = value;
+    maybe = value;
+    foreach (enable_history[k]) begin
+      if (enable_history[k].cycle > trigger_cycle - COUNT_EARLY && enable_history[k].cycle <= trigger_cycle - COUNT_LATE) begin
+        sure &= enable_history[k].value;
+        maybe |= enable_history[k].value;
+      end
+    end
+  endtask
+
+  // Count the marks of enabled lanes, which are the ones that MISSING takes
+  task automatic count_missing(input logic [7:0] missing, input longint trigger_cycle);
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    enable_window(trigger_cycle, sure, maybe);
+    if ((missing & sure) != 0) missing_crossings++;
+    missing_marks += popcount8(missing & maybe);
+    sure_marks[trigger_count] = popcount8(missing & sure);
+    maybe_marks[trigger_count] = popcount8(missing & maybe);
+  endtask
+
   task automatic suspend_checking(input bit keep_continuity, input logic [7:0] missing_allowed);
     checking = 1'b0;
     suspended = 1'b1;
@@ -1044,6 +1143,57 @@
     end
   endtask
 
+  // After every lane was disabled, E is loaded again from the headers, so one crossing number may
+  // repeat or be skipped, but the number never steps back further
+  task automatic accept_enable_reload(input int crossing);
+    int ahead;
+    ahead = (crossing - previous_crossing) & 4095;
+    if (ahead > 2048) begin
+      fail($sformatf("lane enable: crossing %0d follows crossing %0d after every lane was disabled, %0d behind the next number",
+                     crossing, previous_crossing, 4096 - ahead + 1));
+    end else if (ahead > 2) begin
+      fail($sformatf("lane enable: crossing %0d follows crossing %0d after every lane was disabled, %0d skipped",
+                     crossing, previous_crossing, ahead - 1));
+    end
+    accept_reload(crossing);
+  endtask
+
+  function automatic longint lane_last_word_ps(input int lane, input int index);
+    return lane_edge_ps(lane, stream_start + 8 * index + 7 + gap_before(index, lane) + ((bit_offset[lane] != 0) ? 1 : 0));
+  endfunction
+
+  // A group whose last word reached the pins up to 20 ns before LANE_ENABLE was set again may still
+  // be read, because the reader sees a group complete only through the pointer synchronizers and
+  // starts to discard it a few cycles later. Older groups must be gone.
+  task automatic check_enable_return(input int crossing, input int index, input logic [7:0] missing);
+    longint earliest;
+    enable_outage = 1'b0;
+    if (enable_return_ps == 0) begin
+      fail($sformatf("lane enable: lanes %02h take part in crossing %0d before LANE_ENABLE was set again", ~missing,
+                     crossing));
+      return;
+    end
+    if (index >= crossings) begin
+      fail($sformatf("lane enable: lanes came back at crossing %0d, outside the case", crossing));
+      return;
+    end
+    earliest = 0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (missing[lane]) continue;
+      if (earliest == 0 || lane_last_word_ps(lane, index) < earliest) earliest = lane_last_word_ps(lane, index);
+      if (lane_last_word_ps(lane, index) < enable_disable_ps) begin
+        fail($sformatf("lane enable: lane %0d takes part in crossing %0d, whose group it wrote before every lane was disabled",
+                       lane, crossing));
+      end else if (lane_last_word_ps(lane, index) < enable_return_ps - RETURN_WINDOW_PS) begin
+        fail($sformatf("lane enable: lane %0d takes part in crossing %0d, whose group it wrote %0d ps before LANE_ENABLE was set again",
+                       lane, crossing, enable_return_ps - lane_last_word_ps(lane, index)));
+      end
+    end
+    enable_checks++;
+    note($sformatf("lane enable: every lane disabled until %0d ps, lanes %02h back at crossing %0d, whose earliest last word came %0d ps after the write",
+                   enable_return_ps, ~missing, crossing, earliest - enable_return_ps));
+  endtask
+
   // Bound the cycles from the release of trigger word number N since the core reset to the word,
   // from the reads of RELEASED around that release
   task automatic match_release(input int number, input longint trigger_cycle);
@@ -1085,8 +1235,7 @@
     if (trace) note($sformatf("trigger %032h %s", word, decode_trigger(word)));
     trigger_count++;
     match_release(trigger_count, trigger_cycle);
-    if (word[115:108] != 0) missing_crossings++;
-    missing_marks += popcount8(word[115:108]);
+    count_missing(word[115:108], trigger_cycle);
     if (word[106] || word[105]) lost_flag_crossings++;
     record_store_write(crossing);
     if (case_done || !stream_active) begin
@@ -1099,7 +1248,8 @@
 
     // check that crossing numbers follow each other
     if (continuity && crossing != ((previous_crossing + 1) & 4095)) begin
-      if (reload_open) accept_reload(crossing);
+      if (reload_open && enable_outage) accept_enable_reload(crossing);
+      else if (reload_open) accept_reload(crossing);
       else fail($sformatf("lost crossing: trigger word for crossing %0d follows crossing %0d", crossing, previous_crossing));
     end
 
@@ -1141,7 +1291,9 @@
 
     // check that the lanes come back after an outage at the crossing that E is loaded from
     if (continuity && outage_open && word[115:108] != 8'hFF) begin
-      if (in_case && expect_words[index][128 + CARE_RELOAD]) begin
+      if (enable_outage) begin
+        check_enable_return(crossing, index, word[115:108]);
+      end else if (in_case && expect_words[index][128 + CARE_RELOAD]) begin
         reload_targets_met++;
       end else begin
         fail($sformatf("after every lane was missing the lanes came back at crossing %0d, not at the first frame written after they locked again",
@@ -1153,6 +1305,8 @@
     if (!in_case || !continuity) return;
     seen[index] = 1'b1;
     last_index = index;
+    trigger_cycle_of[index] = trigger_cycle;
+    missing_of[index] = word[115:108];
 
     // estimate where the matcher starts against the lanes
     delta = trigger_cycle - trigger_after_match - last_word_cycle(index);
@@ -2505,7 +2659,7 @@
     int response_mark;
     int read_response_mark;
 
-    unmapped = '{12'h008, 12'h00C, 12'h044, 12'h07C, 12'h094, 12'h800, 12'hFFC};
+    unmapped = '{12'h008, 12'h00C, 12'h048, 12'h07C, 12'h094, 12'h800, 12'hFFC};
     read_only = '{IDENTITY_ADDRESS, SIZE_ADDRESS, LANE_STATUS_ADDRESS, RELEASED_ADDRESS, MISSING_ADDRESS,
                   LOST_ADDRESS, ABSORBED_ADDRESS};
 
@@ -2568,6 +2722,26 @@
     read_expect(UNPAIRED_ADDRESS, ~case_value(UNPAIRED_ADDRESS) & register_mask(UNPAIRED_ADDRESS), OKAY);
     write_expect(UNPAIRED_ADDRESS, case_value(UNPAIRED_ADDRESS), 4'hF, OKAY);
     note("config: read taken at the edge of a write returned the value before the write");
+    if (enable_schedule) check_lane_enable_register();
+  endtask
+
+  // LANE_ENABLE before traffic: reset value, read-back of every bit and byte strobes
+  task automatic check_lane_enable_register();
+    read_expect(LANE_ENABLE_ADDRESS, 32'hFF, OKAY);
+    for (int b = 0; b < 4; b++) begin
+      write_expect(LANE_ENABLE_ADDRESS, 32'h0000_0000, 4'b0001 << b, OKAY);
+      read_expect(LANE_ENABLE_ADDRESS, (b == 0) ? 32'h00 : 32'hFF, OKAY);
+      write_expect(LANE_ENABLE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    end
+    write_expect(LANE_ENABLE_ADDRESS, 32'h0000_0000, 4'h0, OKAY);
+    read_expect(LANE_ENABLE_ADDRESS, 32'hFF, OKAY);
+    foreach (LANE_PATTERNS[k]) begin
+      write_expect(LANE_ENABLE_ADDRESS, 32'hA5C3_9600 | LANE_PATTERNS[k], 4'hF, OKAY);
+      read_expect(LANE_ENABLE_ADDRESS, LANE_PATTERNS[k], OKAY);
+    end
+    write_expect(LANE_ENABLE_ADDRESS, 32'hFF, 4'hF, OKAY);
+    read_expect(LANE_ENABLE_ADDRESS, 32'hFF, OKAY);
+    note("config: LANE_ENABLE 0xFF after reset, every byte strobe and bit written and read back");
   endtask
 
   // Write a register with the response ready beforehand, so that it completes in about five cycles
@@ -2629,15 +2803,19 @@
     logic [31:0] keep;
     int writes;
     int reads;
+    int traffic_end;
+
+    // leave the crossings from the first LANE_ENABLE change on to the lane enable cases
+    traffic_end = enable_schedule ? enable_first - 4 : crossings;
 
     accept_auto = 1'b1;
     ready_mode = READY_RANDOM;
     wait_stream(warmup + 4);
-    run_config_between_releases(crossings - warmup - 40);
+    run_config_between_releases(traffic_end - warmup - 40);
     writes = 0;
     reads = 0;
-    while (last_word_ps(crossings - 14) > longint'($time)) begin
-      address = LANE_OFFSET_ADDRESS + 4 * $urandom_range(12, 0);
+    while (last_word_ps(traffic_end - 14) > longint'($time)) begin
+      address = LANE_OFFSET_ADDRESS + 4 * $urandom_range(enable_schedule ? 13 : 12, 0);
       if ($urandom_range(1, 0)) begin
         strobe = $urandom_range(15, 0);
         keep = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
@@ -2653,6 +2831,350 @@
     note($sformatf("config: %0d writes of the case values with random strobes and %0d reads during traffic", writes,
                    reads));
     check_status(1'b1);
+    if (enable_schedule) run_lane_enable();
+  endtask
+
+  // lane enable
+
+  task automatic wait_index(input int index);
+    int guard;
+    guard = 0;
+    while (last_index < index && guard < 2000) begin
+      @(negedge clk_core);
+      guard++;
+    end
+    if (last_index < index) fail($sformatf("lane enable: no trigger word for case index %0d", index));
+  endtask
+
+  task automatic wait_trigger_number(input int number);
+    int guard;
+    guard = 0;
+    while (trigger_count < number && guard < 400) begin
+      @(negedge clk_core);
+      guard++;
+    end
+  endtask
+
+  task automatic read_missing_at(input int index);
+    logic [31:0] data;
+    logic [1:0] response;
+    wait_index(index);
+    axi_read(MISSING_ADDRESS, data, response);
+    if (response !== OKAY) fail("lane enable: MISSING read failed");
+    missing_read_index.push_back(index);
+    missing_read_value.push_back(data[15:0]);
+    missing_read_cycle.push_back(ar_cycle);
+  endtask
+
+  task automatic write_lane_enable(input logic [7:0] mask);
+    axi_write_fast(LANE_ENABLE_ADDRESS, {24'h0, mask});
+    enable_history.push_back('{aw_cycle, mask});
+    case_register[LANE_ENABLE_ADDRESS[6:2]] = {24'h0, mask};
+  endtask
+
+  // In a stretch with one LANE_ENABLE value and every enabled lane joined, LANE_STATUS shows every
+  // receiver locked and only the enabled lanes joined, and MISSING takes no mark of a disabled lane
+  task automatic check_enable_stretch(input int first, input int last, input logic [7:0] mask);
+    logic [31:0] lanes;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [1:0] response;
+    int from_number;
+    int to_number;
+    int low;
+    int high;
+    int delta;
+
+    wait_index(first);
+    axi_read(MISSING_ADDRESS, count_before, response);
+    from_number = ar_trigger_count;
+    axi_read(LANE_STATUS_ADDRESS, lanes, response);
+    if (response !== OKAY || lanes[15:0] !== {mask, 8'hFF}) begin
+      fail($sformatf("lane enable: LANE_STATUS %04h with LANE_ENABLE %02h, every lane locked and lanes %02h joined expected",
+                     lanes[15:0], mask, mask));
+    end
+
+    // Words up to the first read are counted in it and the two after may be. The second read is
+    // taken the same way.
+    wait_index(last);
+    axi_read(MISSING_ADDRESS, count_after, response);
+    to_number = ar_trigger_count;
+    wait_trigger_number(to_number + 2);
+    low = 0;
+    high = 0;
+    for (int number = from_number + 3; number <= to_number; number++) begin
+      if (sure_marks.exists(number)) low += sure_marks[number];
+    end
+    for (int number = from_number + 1; number <= to_number + 2; number++) begin
+      if (maybe_marks.exists(number)) high += maybe_marks[number];
+    end
+    delta = (count_after[15:0] - count_before[15:0]) & 16'hFFFF;
+    if (delta < low || delta > high) begin
+      fail($sformatf("lane enable: MISSING went up by %0d over %0d trigger words with LANE_ENABLE %02h, %0d to %0d marks of enabled lanes seen",
+                     delta, to_number - from_number, mask, low, high));
+    end
+    enable_checks++;
+    note($sformatf("lane enable: LANE_ENABLE %02h, LANE_STATUS %04h, MISSING up by %0d over %0d trigger words (%0d to %0d)",
+                   mask, lanes[15:0], delta, to_number - from_number, low, high));
+  endtask
+
+  // Set every bit with the cfg reset, the datapath running on. The configuration is at its reset
+  // values until it is written again, so checking waits for that as in the reset_cfg run.
+  task automatic enable_by_cfg_reset(input int index, input logic [7:0] disabled);
+    longint release_cycle;
+    stop_accepts();
+    wait_readout_idle(3000);
+    wait_index(index - 3);
+    while (cycle < trigger_cycle_of[index - 3] + 12) @(negedge clk_core);
+    excuse_from = last_index + 1;
+    suspend_checking(1'b1, disabled);
+    assert_resets(1'b0, 1'b1, 8'h00);
+    enable_history.push_back('{cycle + 5, 8'hFF});
+    case_register[LANE_ENABLE_ADDRESS[6:2]] = 32'hFF;
+    #(32000);
+    release_resets(1'b0, 1'b1, 8'h00);
+    release_cycle = cycle;
+    note($sformatf("lane enable: rst_cfg_n held low for 32 ns with lanes %02h disabled", disabled));
+    read_expect(LANE_ENABLE_ADDRESS, 32'hFF, OKAY);
+    configure_case();
+    resume_checking(cycle + 72);
+    ready_mode = READY_RANDOM;
+    accept_auto = 1'b1;
+    while (!checking && cycle < release_cycle + 800) @(negedge clk_core);
+    if (!checking) fail("lane enable: checking did not restart after the cfg reset");
+    else note($sformatf("lane enable: lanes %02h joined again after the cfg reset, checking restarted %0d cycles after it",
+                        disabled, cycle - release_cycle));
+  endtask
+
+  // Each timed write is taken at some distance before the trigger word of its crossing. A fixed
+  // count of cycles from the release check to the trigger word must explain every outcome: a lane
+  // disabled by a write taken at or before the check is missing there, and a lane enabled at or after
+  // it is not read there. The writes must also hit the check itself.
+  task automatic timed_bounds(output int low, output int high, output bit hit_disable, output bit hit_enable);
+    int distance;
+    bit missing;
+    low = -100000;
+    high = 100000;
+    foreach (timed_writes[k]) begin
+      if (!seen[timed_writes[k].index]) continue;
+      distance = int'(trigger_cycle_of[timed_writes[k].index] - timed_writes[k].write_cycle);
+      missing = missing_of[timed_writes[k].index][timed_writes[k].lane];
+      if (!timed_writes[k].enable && missing && distance < high) high = distance;
+      if (!timed_writes[k].enable && !missing && distance + 1 > low) low = distance + 1;
+      if (timed_writes[k].enable && !missing && distance - 1 < high) high = distance - 1;
+    end
+    hit_disable = 1'b0;
+    hit_enable = 1'b0;
+    foreach (timed_writes[k]) begin
+      if (!seen[timed_writes[k].index] || low != high) continue;
+      distance = int'(trigger_cycle_of[timed_writes[k].index] - timed_writes[k].write_cycle);
+      if (distance == low && timed_writes[k].enable) hit_enable = 1'b1;
+      if (distance == low && !timed_writes[k].enable) hit_disable = 1'b1;
+    end
+  endtask
+
+  task automatic check_timed_writes();
+    int low;
+    int high;
+    bit hit_disable;
+    bit hit_enable;
+    if (trace) begin
+      foreach (timed_writes[k]) begin
+        note($sformatf("lane enable: timed %0s of lane %0d, %0d cycles before the trigger word of index %0d, %0s",
+                       timed_writes[k].enable ? "enable" : "disable", timed_writes[k].lane,
+                       trigger_cycle_of[timed_writes[k].index] - timed_writes[k].write_cycle, timed_writes[k].index,
+                       missing_of[timed_writes[k].index][timed_writes[k].lane] ? "missing" : "read"));
+      end
+    end
+    foreach (timed_writes[k]) begin
+      if (!seen[timed_writes[k].index]) fail($sformatf("lane enable: no trigger word for case index %0d of a timed write",
+                                                         timed_writes[k].index));
+    end
+    timed_bounds(low, high, hit_disable, hit_enable);
+    if (low > high) begin
+      fail($sformatf("lane enable: no count of cycles from release check to trigger word fits the %0d timed writes (%0d to %0d)",
+                     timed_writes.size(), low, high));
+    end else if (low != high || !hit_disable || !hit_enable) begin
+      fail($sformatf("lane enable: the %0d timed writes leave the release check at %0d to %0d cycles before the trigger word, write at the check seen: disable %0d enable %0d",
+                     timed_writes.size(), low, high, hit_disable, hit_enable));
+    end else begin
+      note($sformatf("lane enable: %0d timed writes, release check %0d cycles before the trigger word, writes at the check both disable and enable, %0d drifts",
+                     timed_writes.size(), low, drift_starts.size()));
+      check_timed_missing(low);
+    end
+  endtask
+
+  function automatic logic [7:0] enable_at(input longint at_cycle);
+    logic [7:0] value;
+    value = 8'hFF;
+    foreach (enable_history[k]) begin
+      if (enable_history[k].cycle <= at_cycle) value = enable_history[k].value;
+    end
+    return value;
+  endfunction
+
+  // With the check known, MISSING must count exactly the marks of the lanes enabled in the release
+  // cycle, which the core takes from its copy of the bits one cycle later. A read taken a few cycles
+  // after the trigger word of index N holds the marks up to index N+1.
+  task automatic check_timed_missing(input int check_to_trigger);
+    int expected;
+    int delta;
+    int compared;
+    int after_check;
+    int at_check;
+    compared = 0;
+    after_check = 0;
+    at_check = 0;
+    foreach (timed_writes[k]) begin
+      if (!timed_writes[k].enable) continue;
+      if (trigger_cycle_of[timed_writes[k].index] - timed_writes[k].write_cycle == check_to_trigger - 1) after_check++;
+      if (trigger_cycle_of[timed_writes[k].index] - timed_writes[k].write_cycle == check_to_trigger) at_check++;
+    end
+    for (int k = 0; k + 1 < missing_read_index.size(); k++) begin
+      if (missing_read_cycle[k] > trigger_cycle_of[missing_read_index[k]] + 7 ||
+          missing_read_cycle[k + 1] > trigger_cycle_of[missing_read_index[k + 1]] + 7) continue;
+      expected = 0;
+      for (int i = missing_read_index[k] + 2; i <= missing_read_index[k + 1] + 1; i++) begin
+        expected += popcount8(missing_of[i] & enable_at(trigger_cycle_of[i] - check_to_trigger));
+      end
+      delta = (missing_read_value[k + 1] - missing_read_value[k]) & 16'hFFFF;
+      if (delta != expected) begin
+        fail($sformatf("lane enable: MISSING went up by %0d from case index %0d to %0d, the marks of lanes enabled in each release cycle are %0d",
+                       delta, missing_read_index[k] + 2, missing_read_index[k + 1] + 1, expected));
+      end
+      compared++;
+    end
+    if (compared == 0 || after_check == 0 || at_check == 0) begin
+      fail($sformatf("lane enable: MISSING compared over %0d sweep steps, %0d enables taken at the check and %0d at the edge after it",
+                     compared, at_check, after_check));
+    end else begin
+      note($sformatf("lane enable: MISSING exact over %0d sweep steps, %0d enables taken at the check and %0d at the edge after it",
+                     compared, at_check, after_check));
+    end
+  endtask
+
+  // Aim a timed write at the count still open, or at the check once it is known. A write is only
+  // taken at a clk_cfg edge, so when the schedule leaves the wanted count on the other phase every
+  // lane drifts one cycle later and the schedule follows.
+  task automatic timed_write(input int index, input logic [7:0] mask, input bit enable);
+    int low;
+    int high;
+    bit hit_disable;
+    bit hit_enable;
+    int wanted;
+    int first;
+    int last;
+    longint predicted;
+    longint target;
+    int write_mark;
+    int response_mark;
+
+    timed_bounds(low, high, hit_disable, hit_enable);
+    if (low < TIMED_LOW - 8) low = TIMED_LOW;
+    if (high > TIMED_HIGH + 8) high = TIMED_HIGH;
+    if (high < low) high = low;
+    wait_index(index - 2);
+    predicted = trigger_cycle_of[index - 2] + 2 * RELEASE_SPACING;
+    wait_cfg();
+
+    // A disable at a count of the open range moves its upper bound or its lower bound, and an enable
+    // that is read moves the upper one. Once the count is known, aim at it.
+    first = enable ? low + 1 : low;
+    last = enable ? high : high - 1;
+    if (low == high) begin
+      first = low;
+      last = low;
+    end
+
+    // With the check known and hit, take enables at the edge after it. The lane is not read there,
+    // and its bit is still 0 in the release cycle, so MISSING must not count its mark.
+    if (low == high && hit_disable && hit_enable && enable) begin
+      first = low - 1;
+      last = low - 1;
+    end
+    wanted = -1;
+    for (int count = (first + last) / 2; count <= last && wanted < 0; count++) begin
+      if ((predicted - count - cycle) % 2 == 0) wanted = count;
+    end
+    for (int count = (first + last) / 2; count >= first && wanted < 0; count--) begin
+      if ((predicted - count - cycle) % 2 == 0) wanted = count;
+    end
+    if (wanted < 0) begin
+      wanted = (first == last) ? first + 1 : first;
+      if (drift_starts.size() < 16 &&
+          (drift_starts.size() == 0 || lane_edge_count[0] > drift_starts[drift_starts.size() - 1] + period_ps / DRIFT_STEP_PS)) begin
+        drift_starts.push_back(lane_edge_count[0] + 1);
+        note($sformatf("lanes: every lane drifts %0d ps later from edge %0d", period_ps, lane_edge_count[0] + 1));
+      end
+    end
+    target = predicted - wanted;
+    while (cycle < target - 2) wait_cfg();
+
+    // present the write after the clk_cfg edge two cycles before the target
+    write_mark = aw_count;
+    response_mark = b_count;
+    axi_awaddr = LANE_ENABLE_ADDRESS;
+    axi_wdata = {24'h0, mask};
+    axi_wstrb = 4'hF;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_bready = 1'b1;
+    while (aw_count == write_mark) wait_cfg();
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    while (b_count == response_mark) wait_cfg();
+    axi_bready = 1'b0;
+    if (b_resp_last !== OKAY) fail("lane enable: timed write of LANE_ENABLE failed");
+    axi_operations++;
+    enable_history.push_back('{aw_cycle, mask});
+    case_register[LANE_ENABLE_ADDRESS[6:2]] = {24'h0, mask};
+    timed_writes.push_back('{index, 0, enable, aw_cycle});
+  endtask
+
+  task automatic run_lane_enable();
+    logic [7:0] previous;
+    logic [7:0] mask;
+    int way;
+    int next;
+
+    previous = 8'hFF;
+    for (int i = enable_first; i < crossings; i++) begin
+      mask = enable_lines[i][7:0];
+      way = enable_lines[i][11:8];
+      if (mask == previous) continue;
+      next = i + 1;
+      while (next < crossings && enable_lines[next][7:0] == mask) next++;
+
+      case (way)
+        ENABLE_TIMED: begin
+          if ((mask & ~previous) == 0) read_missing_at(i - 3);
+          timed_write(i, mask, (mask & ~previous) != 0);
+          for (int lane = 7; lane >= 0; lane--) if (mask[lane] != previous[lane]) timed_writes[timed_writes.size() - 1].lane = lane;
+        end
+        ENABLE_CFG_RESET: begin
+          status_fixed = 1'b0;
+          enable_by_cfg_reset(i, ~previous);
+        end
+        default: begin
+          // write between the release before the crossing and its check
+          wait_index(i - 3);
+          while (cycle < trigger_cycle_of[i - 3] + 12) @(negedge clk_core);
+          if (mask == 8'h00) enable_outage = 1'b1;
+          write_lane_enable(mask);
+          if (mask == 8'h00) enable_disable_ps = half_ps + (aw_cycle - 1) * period_ps;
+          if (previous == 8'h00) enable_return_ps = half_ps + (aw_cycle - 1) * period_ps;
+          note($sformatf("lane enable: LANE_ENABLE %02h from case index %0d", mask, i));
+        end
+      endcase
+      if (way == ENABLE_TIMED && (next >= crossings || enable_lines[next][11:8] != ENABLE_TIMED)) read_missing_at(next - 4);
+      if (way != ENABLE_TIMED && mask != 8'hFF && next - i >= 10) check_enable_stretch(i + 3, next - 3, mask);
+      previous = mask;
+    end
+    if (timed_writes.size() > 0) begin
+      wait_index(timed_writes[timed_writes.size() - 1].index + 1);
+      check_timed_writes();
+    end
+    if (enable_checks == 0) fail("lane enable: no case checked");
   endtask
 
   // scan shift held
@@ -3036,6 +3558,12 @@
     scan_framing = 1'b0;
     core_stopped = 1'b0;
     scan_word_index = 0;
+    enable_schedule = 1'b0;
+    enable_first = 0;
+    enable_outage = 1'b0;
+    enable_disable_ps = 0;
+    enable_return_ps = 0;
+    enable_checks = 0;
 
     // idle the ports
     rst_core_n = 1'b0;
@@ -3060,7 +3588,8 @@
 
   function automatic string default_case(input string test);
     if (test == "skew" || test == "protons" || test == "faults" || test == "tracker") return test;
-    if (test == "workload" || test == "reset_all" || test == "reset_lane" || test == "config") return "workload";
+    if (test == "workload" || test == "reset_all" || test == "reset_lane") return "workload";
+    if (test == "config") return "lane_enable";
     return "quiet";
   endfunction
 
