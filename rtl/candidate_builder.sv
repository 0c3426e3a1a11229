// Candidate builder of one arm

module candidate_builder
  import toulonet_pkg::*;
#(
  parameter int ARM = 0
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        release_valid,
  input  tag_t                        release_tag,
  input  config_t                     release_config,
  input  logic                        record_valid,
  input  logic [2:0]                  record_index,
  input  logic [3:0][45:0]            record,
  input  logic [3:0]                  record_lane,
  output logic                        out_valid,
  output candidate_t [CANDIDATES-1:0] out_candidates,
  output tag_t                        out_tag,
  output logic [4:0]                  out_candidates_lost
);

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int LANES_PER_ARM = ARM_LANES;
  localparam int CYCLES = ENTRIES / LANES_PER_ARM;

  // crossing settings
  tag_t tag_q;
  logic [8:0] window_q;
  logic [15:0] qualify_q;
  logic [LANES_PER_ARM-1:0][9:0] lane_offset_q;
  logic [LANES_PER_ARM-1:0][11:0] low_bias_q;
  logic [LANES_PER_ARM-1:0][11:0] high_bias_q;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0][11:0] pair_bias_q;
  logic [17:0] window_negative_q;
  logic [29:0] window_double_negative_q;
  logic [9:0] window_double;

  assign window_double = {window_q, 1'b0};

  // take the settings at release
  always_ff @(posedge clock) begin
    if (release_valid) begin
      tag_q <= release_tag;
      window_q <= release_config.coincidence_window;
      window_negative_q <= 18'd0 - {9'd0, release_config.coincidence_window};
      window_double_negative_q <= 30'd0 - {20'd0, release_config.coincidence_window, 1'b0};
      qualify_q[0] <= 1'b0;
      for (int m = 1; m < 16; m++) begin
        qualify_q[m] <= (3'(m[0]) + 3'(m[1]) + 3'(m[2]) + 3'(m[3])) >= release_config.min_planes;
      end
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        lane_offset_q[l] <= release_config.lane_offset[LANES_PER_ARM*ARM+l];
        low_bias_q[l] <= 12'd0 - {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]} -
                         {3'd0, release_config.coincidence_window};
        high_bias_q[l] <= {3'd0, release_config.coincidence_window} -
                          {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]};
        for (int j = 0; j < l; j++) begin
          pair_bias_q[j][l] <= {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+j]} -
                               {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]} +
                               {3'd0, release_config.coincidence_window};
        end
      end
    end
  end

  // hits of one read cycle
  // A hit matches a reference inside the modular interval from its corrected time minus the window to
  // its corrected time plus the window. Both bounds and a flag for an interval that wraps around zero
  // are formed here, the flag from the signs of the unreduced sums, so that no compare follows the
  // adders.
  logic [LANES_PER_ARM-1:0] hit;
  logic [LANES_PER_ARM-1:0][6:0] hit_channel;
  logic [LANES_PER_ARM-1:0][17:0] hit_time;
  logic [LANES_PER_ARM-1:0][18:0] hit_corrected;
  logic [LANES_PER_ARM-1:0][19:0] hit_low;
  logic [LANES_PER_ARM-1:0][19:0] hit_high;
  logic [LANES_PER_ARM-1:0] hit_wrap;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0][17:0] pair_distance;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] pair_near;

  always_comb begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      hit[l] = record_valid && record_lane[l] && !record[l][45] && record[l][44];
      hit_channel[l] = record[l][43:37];
      hit_time[l] = record[l][36:19];
      hit_corrected[l] = {1'b0, hit_time[l]} - {9'd0, lane_offset_q[l]};
      hit_low[l] = {2'b0, hit_time[l]} + {{8{low_bias_q[l][11]}}, low_bias_q[l]};
      hit_high[l] = {2'b0, hit_time[l]} + {{8{high_bias_q[l][11]}}, high_bias_q[l]};
      if (hit_corrected[l][18]) begin
        hit_wrap[l] = !hit_high[l][19];
      end else begin
        hit_wrap[l] = hit_low[l][19] || (!hit_high[l][19] && hit_high[l][18]);
      end
    end
    pair_distance = '0;
    pair_near = '0;
    for (int l = 1; l < LANES_PER_ARM; l++) begin
      for (int j = 0; j < l; j++) begin
        pair_distance[j][l] = hit_time[l] - hit_time[j] + {{6{pair_bias_q[j][l][11]}}, pair_bias_q[j][l]};
        pair_near[j][l] = (hit_channel[j] == hit_channel[l]) && (pair_distance[j][l][17:10] == 8'd0) &&
                          (pair_distance[j][l][9:0] <= window_double);
      end
    end
  end

  // register corrected times, bounds and same-cycle comparisons
  logic [LANES_PER_ARM-1:0] hit_q;
  logic [LANES_PER_ARM-1:0][6:0] channel_q;
  logic [LANES_PER_ARM-1:0][17:0] corrected_q;
  logic [LANES_PER_ARM-1:0][17:0] low_q;
  logic [LANES_PER_ARM-1:0][17:0] high_q;
  logic [LANES_PER_ARM-1:0] wrap_q;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] pair_near_q;
  logic [CYCLES-1:0] cycle_q;
  logic final_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      hit_q <= '0;
      final_q <= 1'b0;
    end else begin
      hit_q <= hit;
      final_q <= record_valid && (record_index == 3'd7);
    end
  end

  always_ff @(posedge clock) begin
    channel_q <= hit_channel;
    pair_near_q <= pair_near;
    wrap_q <= hit_wrap;
    for (int c = 0; c < CYCLES; c++) begin
      cycle_q[c] <= record_index == 3'(c + 1);
    end
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      corrected_q[l] <= hit_corrected[l][17:0];
      low_q[l] <= hit_low[l][17:0];
      high_q[l] <= hit_high[l][17:0];
    end
  end

  // table
  // An entry is numbered by the read cycle and the lane of its leader, 4 * (cycle - 1) + lane. The
  // leaders of a cycle then stand in lane order after those of earlier cycles, which is the order of
  // taking the next free entries, and entries that no leader took stay empty.
  //
  // The hits of a read cycle are compared with the references one cycle before the table update, and
  // every hit writes its channel and corrected time into its own entry in that cycle, whether or not
  // it becomes a leader. The next read cycle then compares against the entries of this one, and the
  // update loop keeps only the masks: match, priority pick, leaders and the mask write.
  //
  // Each lane keeps the low ten bits of its corrected time plus the window instead of its difference
  // from the reference. The difference is at most the window, below 512, so it is recovered exactly
  // at the end as (time + window - reference) mod 1024 - window.
  logic gated_clock;
  logic [ENTRIES-1:0][6:0] entry_channel_q;
  logic [ENTRIES-1:0][17:0] entry_reference_q;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] entry_mask_q;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0][9:0] entry_time_q;
  logic [ENTRIES-1:0] entry_qualified_q;
  logic [LANES_PER_ARM-1:0] table_hit_q;

  // open the gate for a clear, a read cycle with hits in either stage, or reset
  clock_gate u_table_gate (
    .clock(clock),
    .enable(reset || release_valid || (|hit_q) || (|table_hit_q)),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // compare two times with a tree of greater and equal terms
  function automatic logic greater(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] above;
    logic [17:0] equal;
    int count;
    above = a & ~b;
    equal = ~(a ^ b);
    count = 18;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 9; i++) begin
        if (i < count / 2) begin
          above[i] = above[2*i+1] || (equal[2*i+1] && above[2*i]);
          equal[i] = equal[2*i+1] && equal[2*i];
        end
      end
      if (count % 2 == 1) begin
        above[count/2] = above[count-1];
        equal[count/2] = equal[count-1];
      end
      count = (count + 1) / 2;
    end
    return above[0];
  endfunction

  // compare hits with the references of earlier read cycles
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] near;

  for (genvar l = 0; l < LANES_PER_ARM; l++) begin : g_lane
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic above;
      logic below;
      logic in_window;

      assign above = !greater(low_q[l], entry_reference_q[e]);
      assign below = !greater(entry_reference_q[e], high_q[l]);
      assign in_window = wrap_q[l] ? (above || below) : (above && below);
      assign near[l][e] = (entry_channel_q[e] == channel_q[l]) && in_window;
    end
  end

  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] near_q;
  logic [LANES_PER_ARM-1:0][9:0] table_time_q;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] table_pair_q;
  logic [CYCLES-1:0] table_cycle_q;
  logic table_final_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      table_hit_q <= '0;
      table_final_q <= 1'b0;
    end else begin
      table_hit_q <= hit_q;
      table_final_q <= final_q;
    end
  end

  always_ff @(posedge clock) begin
    near_q <= near;
    table_pair_q <= pair_near_q;
    table_cycle_q <= cycle_q;
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      table_time_q[l] <= high_q[l][9:0];
    end
  end

  // write each hit's channel and reference into its own entry
  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (cycle_q[e/LANES_PER_ARM] && hit_q[e%LANES_PER_ARM]) begin
        entry_channel_q[e] <= channel_q[e%LANES_PER_ARM];
        entry_reference_q[e] <= corrected_q[e%LANES_PER_ARM];
      end
    end
  end

  // lowest set flag, from the flags of earlier read cycles and of lower lanes in the same cycle
  function automatic logic [ENTRIES-1:0] first_set(input logic [ENTRIES-1:0] flags);
    logic [CYCLES-1:0] cycle_any;
    logic [ENTRIES-1:0] result;
    for (int c = 0; c < CYCLES; c++) begin
      cycle_any[c] = |flags[LANES_PER_ARM*c +: LANES_PER_ARM];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      logic earlier;
      earlier = 1'b0;
      for (int c = 0; c < e / LANES_PER_ARM; c++) begin
        earlier = earlier || cycle_any[c];
      end
      for (int k = LANES_PER_ARM * (e / LANES_PER_ARM); k < e; k++) begin
        earlier = earlier || flags[k];
      end
      result[e] = flags[e] && !earlier;
    end
    return result;
  endfunction

  // match hits against entries that hold no hit of their lane yet
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] match;
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] join_entry;
  logic [LANES_PER_ARM-1:0] matched;

  always_comb begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = table_hit_q[l] && near_q[l][e] && (entry_mask_q[e] != '0) && !entry_mask_q[e][l];
      end
      join_entry[l] = first_set(match[l]);
      matched[l] = |match[l];
    end
  end

  // pick leaders and their followers in lane order
  // The outcome for every pattern of new hits depends only on registered same-cycle comparisons, so
  // it is tabulated first and the new hits select from the tables at the end of the match.
  logic [LANES_PER_ARM-1:0] fresh;
  logic [LANES_PER_ARM-1:0] leader;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] follows;
  logic [15:0][LANES_PER_ARM-1:0] leader_table;
  logic [15:0][LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] follows_table;

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      follows_table[f] = '0;
      leader_table[f] = '0;
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        for (int j = 0; j < l; j++) begin
          follows_table[f][l][j] = f[l] && leader_table[f][j] && table_pair_q[j][l] && !(|follows_table[f][l]);
        end
        leader_table[f][l] = f[l] && !(|follows_table[f][l]);
      end
    end
    fresh = table_hit_q & ~matched;
    leader = leader_table[fresh];
    follows = follows_table[fresh];
  end

  // lanes that each entry takes in this cycle
  logic [ENTRIES-1:0] create;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] member;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] mask_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      create[e] = table_cycle_q[e/LANES_PER_ARM] && leader[e%LANES_PER_ARM];
      for (int k = 0; k < LANES_PER_ARM; k++) begin
        member[e][k] = join_entry[k][e];
      end
      member[e][e%LANES_PER_ARM] = member[e][e%LANES_PER_ARM] || create[e];
      for (int k = e % LANES_PER_ARM + 1; k < LANES_PER_ARM; k++) begin
        member[e][k] = member[e][k] || (create[e] && follows[k][e%LANES_PER_ARM]);
      end
    end
    mask_next = entry_mask_q | member;
  end

  // write masks, qualification and lane times
  // A lane time is written while the lane is not yet in the entry, whether or not the hit joins, and
  // it is read only once the mask bit is set.
  always_ff @(posedge gated_clock) begin
    if (reset || release_valid) begin
      entry_mask_q <= '0;
      entry_qualified_q <= '0;
    end else begin
      entry_mask_q <= mask_next;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_qualified_q[e] <= qualify_q[mask_next[e]];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < LANES_PER_ARM; k++) begin
        if (table_hit_q[k] && !entry_mask_q[e][k]) begin
          entry_time_q[e][k] <= table_time_q[k];
        end
      end
    end
  end

  // rank qualified entries in entry order
  // The rank of an entry is the count of qualified entries in earlier read cycles plus those of lower
  // lanes in its own cycle. Each slot compares the decoded count of earlier cycles against the slot
  // number less the local count, so that no adder follows the cycle counts.
  logic finish_q;
  logic [CYCLES-1:0][2:0] cycle_count;
  logic [CYCLES-1:0][4:0] earlier;
  logic [CYCLES-1:0][CANDIDATES-1:0] earlier_is;
  logic [ENTRIES-1:0][1:0] local_rank;
  logic [4:0] qualified_count;
  logic [CANDIDATES-1:0][ENTRIES-1:0] pick;

  always_comb begin
    for (int c = 0; c < CYCLES; c++) begin
      logic [1:0] below;
      cycle_count[c] = 3'd0;
      below = 2'd0;
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        local_rank[LANES_PER_ARM*c+l] = below;
        below = below + 2'(entry_qualified_q[LANES_PER_ARM*c+l]);
        cycle_count[c] = cycle_count[c] + 3'(entry_qualified_q[LANES_PER_ARM*c+l]);
      end
    end
    for (int c = 0; c < CYCLES; c++) begin
      earlier[c] = 5'd0;
      for (int k = 0; k < c; k++) begin
        earlier[c] = earlier[c] + {2'd0, cycle_count[k]};
      end
      for (int v = 0; v < CANDIDATES; v++) begin
        earlier_is[c][v] = earlier[c] == 5'(v);
      end
    end
    qualified_count = earlier[CYCLES-1] + {2'd0, cycle_count[CYCLES-1]};
    for (int s = 0; s < CANDIDATES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick[s][e] = 1'b0;
        for (int k = 0; k < LANES_PER_ARM; k++) begin
          if (k <= s && k <= e % LANES_PER_ARM) begin
            pick[s][e] = pick[s][e] ||
                         (entry_qualified_q[e] && (local_rank[e] == 2'(k)) && earlier_is[e/LANES_PER_ARM][s-k]);
          end
        end
      end
    end
  end

  logic picked_q;
  logic [CANDIDATES-1:0][ENTRIES-1:0] pick_q;
  logic [4:0] lost_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      finish_q <= 1'b0;
      picked_q <= 1'b0;
    end else begin
      finish_q <= table_final_q;
      picked_q <= finish_q;
    end
  end

  always_ff @(posedge clock) begin
    pick_q <= pick;
    lost_q <= (qualified_count > 5'(CANDIDATES)) ? qualified_count - 5'(CANDIDATES) : 5'd0;
  end

  // gather each slot and add its lane differences in carry-save form
  // A lane value is the difference plus the window, (time + window - reference) mod 1024.
  logic [CANDIDATES-1:0] slot_valid;
  logic [CANDIDATES-1:0][17:0] slot_reference;
  logic [CANDIDATES-1:0][2:0] slot_planes;
  logic [CANDIDATES-1:0][12:0] slot_sum;
  logic [CANDIDATES-1:0][12:0] slot_carry;

  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      logic [LANES_PER_ARM-1:0] mask;
      logic [LANES_PER_ARM-1:0][9:0] times;
      logic [17:0] reference;
      logic [LANES_PER_ARM-1:0][12:0] value;
      logic [12:0] partial_sum;
      logic [12:0] partial_carry;

      // select the entry
      mask = '0;
      times = '0;
      reference = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick_q[s][e]) begin
          mask = mask | entry_mask_q[e];
          times = times | entry_time_q[e];
          reference = reference | entry_reference_q[e];
        end
      end

      // form the lane values
      slot_planes[s] = 3'd0;
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        value[l] = '0;
        if (mask[l]) begin
          slot_planes[s] = slot_planes[s] + 3'd1;
          value[l][9:0] = times[l] - reference[9:0];
        end
      end

      // compress four values into two
      partial_sum = value[0] ^ value[1] ^ value[2];
      partial_carry = ((value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2])) << 1;
      slot_sum[s] = partial_sum ^ partial_carry ^ value[3];
      slot_carry[s] = ((partial_sum & partial_carry) | (partial_sum & value[3]) | (partial_carry & value[3])) << 1;

      slot_valid[s] = |pick_q[s];
      slot_reference[s] = reference;
    end
  end

  logic summed_q;
  logic [CANDIDATES-1:0] slot_valid_q;
  logic [CANDIDATES-1:0][17:0] slot_reference_q;
  logic [CANDIDATES-1:0][2:0] slot_planes_q;
  logic [CANDIDATES-1:0][12:0] slot_sum_q;
  logic [CANDIDATES-1:0][12:0] slot_carry_q;
  logic [4:0] slot_lost_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      summed_q <= 1'b0;
    end else begin
      summed_q <= picked_q;
    end
  end

  always_ff @(posedge clock) begin
    slot_valid_q <= slot_valid;
    slot_reference_q <= slot_reference;
    slot_planes_q <= slot_planes;
    slot_sum_q <= slot_sum;
    slot_carry_q <= slot_carry;
    slot_lost_q <= lost_q;
  end

  // mean time of each slot
  // With S the sum of the differences and V the sum of the lane values, S = V - n * W, and the
  // reciprocal R(n) of 4096, 2048, 1366 or 1024 gives R(n) * n * W = 4096 * W, plus 2 * W for three
  // planes. The time is therefore bits 29 to 12 of 4096 * (reference - W) + R(n) * V, less 2 * W for
  // three planes, and the whole sum is one carry-save tree with V still in two parts.
  candidate_t [CANDIDATES-1:0] result;

  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      logic three;
      logic [29:0] correction;
      logic [1:0][29:0] shifted;
      logic [1:0][5:0][29:0] thirds;
      logic [29:0] total;

      three = slot_planes_q[s] == 3'd3;
      correction = three ? window_double_negative_q : 30'd0;
      for (int x = 0; x < 2; x++) begin
        logic [12:0] part;
        part = (x == 0) ? slot_sum_q[s] : slot_carry_q[s];
        case (slot_planes_q[s])
          3'd1: shifted[x] = {5'd0, part, 12'd0};
          3'd2: shifted[x] = {6'd0, part, 11'd0};
          3'd4: shifted[x] = {7'd0, part, 10'd0};
          default: shifted[x] = 30'd0;
        endcase
        thirds[x][0] = three ? {16'd0, part, 1'd0} : 30'd0;
        thirds[x][1] = three ? {15'd0, part, 2'd0} : 30'd0;
        thirds[x][2] = three ? {13'd0, part, 4'd0} : 30'd0;
        thirds[x][3] = three ? {11'd0, part, 6'd0} : 30'd0;
        thirds[x][4] = three ? {9'd0, part, 8'd0} : 30'd0;
        thirds[x][5] = three ? {7'd0, part, 10'd0} : 30'd0;
      end
      total = {slot_reference_q[s], 12'd0} + {window_negative_q, 12'd0} + correction + shifted[0] + shifted[1] +
              thirds[0][0] + thirds[0][1] + thirds[0][2] + thirds[0][3] + thirds[0][4] + thirds[0][5] +
              thirds[1][0] + thirds[1][1] + thirds[1][2] + thirds[1][3] + thirds[1][4] + thirds[1][5];

      result[s].valid = slot_valid_q[s];
      result[s].time_value = total[29:12];
      result[s].planes = slot_planes_q[s];
      if (!slot_valid_q[s]) begin
        result[s] = '0;
      end
    end
  end

  // output register
  candidate_t [CANDIDATES-1:0] result_q;
  logic [4:0] out_lost_q;
  logic out_valid_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= summed_q;
    end
  end

  always_ff @(posedge clock) begin
    if (summed_q) begin
      result_q <= result;
      out_lost_q <= slot_lost_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_candidates = result_q;
  assign out_tag = tag_q;
  assign out_candidates_lost = out_lost_q;

endmodule
