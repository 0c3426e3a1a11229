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

  // Times are kept relative to the base of the released crossing, plus 2048. The receiver takes the
  // upper five bits of a hit time from the crossing number of its frame header, and only lanes whose
  // header carries the released crossing are read, so a corrected time lies in -1023 to 8191 of the
  // base. With the window of at most 511 on either side, every time and bound lies in 514 to 10750
  // and fits 14 unsigned bits without wrapping.
  localparam logic [11:0] TIME_BIAS = 12'd2048;

  // crossing settings
  tag_t tag_q;
  logic [15:0] qualify_q;
  logic [LANES_PER_ARM-1:0][11:0] time_bias_q;
  logic [LANES_PER_ARM-1:0][11:0] low_bias_q;
  logic [LANES_PER_ARM-1:0][11:0] high_bias_q;

  // take the settings at release
  always_ff @(posedge clock) begin
    if (release_valid) begin
      tag_q <= release_tag;
      qualify_q[0] <= 1'b0;
      for (int m = 1; m < 16; m++) begin
        qualify_q[m] <= (3'(m[0]) + 3'(m[1]) + 3'(m[2]) + 3'(m[3])) >= release_config.min_planes;
      end
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        time_bias_q[l] <= TIME_BIAS - {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]};
        low_bias_q[l] <= TIME_BIAS - {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]} -
                         {3'd0, release_config.coincidence_window};
        high_bias_q[l] <= TIME_BIAS - {2'd0, release_config.lane_offset[LANES_PER_ARM*ARM+l]} +
                          {3'd0, release_config.coincidence_window};
      end
    end
  end

`ifndef SYNTHESIS
  // The reset synchronizer can power up released, so the check waits until the reset has been
  // seen and judges no state from before it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) reset_seen_q <= 1'b1;
  end

  // check that hit times lie in the released crossing
  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      if (reset_seen_q && !reset && record_valid && record_lane[l] && !record[l][45] && record[l][44]) begin
        assert (record[l][36:32] == tag_q.crossing[4:0])
          else $error("hit time outside crossing %0d on lane %0d", tag_q.crossing, l);
      end
    end
  end
`endif

  // hits of one read cycle
  logic [LANES_PER_ARM-1:0] hit;
  logic [LANES_PER_ARM-1:0][6:0] hit_channel;
  logic [LANES_PER_ARM-1:0][13:0] hit_time;
  logic [LANES_PER_ARM-1:0][13:0] hit_low;
  logic [LANES_PER_ARM-1:0][13:0] hit_high;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] pair_near;

  always_comb begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      hit[l] = record_valid && record_lane[l] && !record[l][45] && record[l][44];
      hit_channel[l] = record[l][43:37];
      hit_time[l] = {1'b0, record[l][31:19]} + {2'd0, time_bias_q[l]};
      hit_low[l] = {1'b0, record[l][31:19]} + {2'd0, low_bias_q[l]};
      hit_high[l] = {1'b0, record[l][31:19]} + {2'd0, high_bias_q[l]};
    end
    pair_near = '0;
    for (int l = 1; l < LANES_PER_ARM; l++) begin
      for (int j = 0; j < l; j++) begin
        pair_near[j][l] = (hit_channel[j] == hit_channel[l]) && (hit_time[j] >= hit_low[l]) &&
                          (hit_time[j] <= hit_high[l]);
      end
    end
  end

  // table
  // An entry is numbered by the read cycle and the lane of its leader, 4 * (cycle - 1) + lane. The
  // leaders of a cycle then stand in lane order after those of earlier cycles, which is the order of
  // taking the next free entries, and entries that no leader took stay empty. An entry exists when
  // the mask bit of its own lane is set.
  //
  // Channel and time of every hit are written into the entry that it would take as a leader, in the
  // cycle the hit arrives. The next cycle's hits are then compared with the entries of this cycle
  // before it is resolved, and the resolve only applies the masks.
  logic gated_clock;
  logic [ENTRIES-1:0][6:0] entry_channel_q;
  logic [ENTRIES-1:0][13:0] entry_time_q;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] entry_mask_q;
  logic [ENTRIES-1:0][11:0] entry_sum_q;
  logic [LANES_PER_ARM-1:0] hit_q;
  logic [LANES_PER_ARM-1:0] added_q;

  // open the gate for a clear, a read cycle with hits, or reset
  clock_gate u_table_gate (
    .clock(clock),
    .enable(reset || release_valid || (|hit) || (|hit_q) || (|added_q)),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // compare hits with every entry
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] near;

  always_comb begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        near[l][e] = hit[l] && (entry_channel_q[e] == hit_channel[l]) && (entry_time_q[e] >= hit_low[l]) &&
                     (entry_time_q[e] <= hit_high[l]);
      end
    end
  end

  // register the compare results
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] near_q;
  logic [LANES_PER_ARM-1:0][LANES_PER_ARM-1:0] pair_near_q;
  logic [LANES_PER_ARM-1:0][11:0] time_q;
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
    near_q <= near;
    pair_near_q <= pair_near;
    for (int c = 0; c < CYCLES; c++) begin
      cycle_q[c] <= record_index == 3'(c + 1);
    end
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      time_q[l] <= hit_time[l][11:0];
    end
  end

  // write channel and time of each hit
  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit[e%LANES_PER_ARM] && (record_index == 3'(e / LANES_PER_ARM + 1))) begin
        entry_channel_q[e] <= hit_channel[e%LANES_PER_ARM];
        entry_time_q[e] <= hit_time[e%LANES_PER_ARM];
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

  // join existing entries
  // The compare was made against the table before the previous read cycle was resolved. Masks are
  // now current, so an entry counts only when it exists and does not yet hold the lane. This covers
  // the entries that the previous cycle created.
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] match;
  logic [LANES_PER_ARM-1:0][ENTRIES-1:0] join_entry;
  logic [LANES_PER_ARM-1:0] matched;

  always_comb begin
    for (int l = 0; l < LANES_PER_ARM; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = near_q[l][e] && entry_mask_q[e][e%LANES_PER_ARM] && !entry_mask_q[e][l];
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
          follows_table[f][l][j] = f[l] && leader_table[f][j] && pair_near_q[j][l] && !(|follows_table[f][l]);
        end
        leader_table[f][l] = f[l] && !(|follows_table[f][l]);
      end
    end
    fresh = hit_q & ~matched;
    leader = leader_table[fresh];
    follows = follows_table[fresh];
  end

  // lanes that each entry takes in this cycle
  logic [ENTRIES-1:0] create;
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] member;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      create[e] = cycle_q[e/LANES_PER_ARM] && leader[e%LANES_PER_ARM];
      for (int k = 0; k < LANES_PER_ARM; k++) begin
        member[e][k] = join_entry[k][e];
      end
      member[e][e%LANES_PER_ARM] = member[e][e%LANES_PER_ARM] || create[e];
      for (int k = e % LANES_PER_ARM + 1; k < LANES_PER_ARM; k++) begin
        member[e][k] = member[e][k] || (create[e] && follows[k][e%LANES_PER_ARM]);
      end
    end
  end

  // write masks
  always_ff @(posedge gated_clock) begin
    if (reset || release_valid) begin
      entry_mask_q <= '0;
    end else begin
      entry_mask_q <= entry_mask_q | member;
    end
  end

  // register the members for the sums
  logic [ENTRIES-1:0][LANES_PER_ARM-1:0] member_q;
  logic [LANES_PER_ARM-1:0][11:0] added_time_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      added_q <= '0;
    end else begin
      added_q <= hit_q;
    end
  end

  always_ff @(posedge clock) begin
    member_q <= member;
    added_time_q <= time_q;
  end

  // sum the member times of each entry
  // Each entry sums the low 12 bits of its member times, starting over when the entry is created.
  // The sum of differences from the reference lies within 3 * 511, so it is recovered exactly at the
  // end as (sum - planes * reference) mod 4096.
  logic [11:0] pair_low;
  logic [11:0] pair_high;

  assign pair_low = added_time_q[0] + added_time_q[1];
  assign pair_high = added_time_q[2] + added_time_q[3];

  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [11:0] kept;
      logic [11:0] low_part;
      logic [11:0] high_part;
      logic [11:0] carry_save_sum;
      logic [11:0] carry_save_carry;

      // select the partial sums of the members
      kept = member_q[e][e%LANES_PER_ARM] ? 12'd0 : entry_sum_q[e];
      case (member_q[e][1:0])
        2'b01: low_part = added_time_q[0];
        2'b10: low_part = added_time_q[1];
        2'b11: low_part = pair_low;
        default: low_part = 12'd0;
      endcase
      case (member_q[e][3:2])
        2'b01: high_part = added_time_q[2];
        2'b10: high_part = added_time_q[3];
        2'b11: high_part = pair_high;
        default: high_part = 12'd0;
      endcase

      // add three values
      carry_save_sum = kept ^ low_part ^ high_part;
      carry_save_carry = ((kept & low_part) | (kept & high_part) | (low_part & high_part)) << 1;
      entry_sum_q[e] <= carry_save_sum + carry_save_carry;
    end
  end

  // qualify entries and rank them in entry order
  // The rank of an entry is the count of qualified entries in earlier read cycles plus those of lower
  // lanes in its own cycle. Each slot compares the count of earlier cycles, decoded, against the slot
  // number less the local count, so that no adder follows the cycle counts.
  logic finish_q;
  logic [ENTRIES-1:0] qualified;
  logic [CYCLES-1:0][2:0] cycle_count;
  logic [CYCLES-1:0][4:0] earlier;
  logic [CYCLES-1:0][CANDIDATES-1:0] earlier_is;
  logic [ENTRIES-1:0][1:0] local_rank;
  logic [4:0] qualified_count;
  logic [CANDIDATES-1:0][ENTRIES-1:0] pick;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      qualified[e] = qualify_q[entry_mask_q[e]];
    end
    for (int c = 0; c < CYCLES; c++) begin
      logic [1:0] below;
      cycle_count[c] = 3'd0;
      below = 2'd0;
      for (int l = 0; l < LANES_PER_ARM; l++) begin
        local_rank[LANES_PER_ARM*c+l] = below;
        below = below + 2'(qualified[LANES_PER_ARM*c+l]);
        cycle_count[c] = cycle_count[c] + 3'(qualified[LANES_PER_ARM*c+l]);
      end
    end
    // add the cycle counts in a tree
    earlier[0] = 5'd0;
    earlier[1] = {2'd0, cycle_count[0]};
    earlier[2] = {2'd0, cycle_count[0]} + {2'd0, cycle_count[1]};
    earlier[3] = earlier[2] + {2'd0, cycle_count[2]};
    earlier[4] = earlier[2] + ({2'd0, cycle_count[2]} + {2'd0, cycle_count[3]});
    earlier[5] = earlier[4] + {2'd0, cycle_count[4]};
    earlier[6] = earlier[4] + ({2'd0, cycle_count[4]} + {2'd0, cycle_count[5]});
    for (int c = 0; c < CYCLES; c++) begin
      for (int v = 0; v < CANDIDATES; v++) begin
        earlier_is[c][v] = earlier[c] == 5'(v);
      end
    end
    qualified_count = earlier[6] + {2'd0, cycle_count[6]};
    for (int s = 0; s < CANDIDATES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick[s][e] = 1'b0;
        for (int k = 0; k < LANES_PER_ARM; k++) begin
          if (k <= s && k <= e % LANES_PER_ARM) begin
            pick[s][e] = pick[s][e] || (qualified[e] && (local_rank[e] == 2'(k)) && earlier_is[e/LANES_PER_ARM][s-k]);
          end
        end
      end
    end
  end

  logic picked_q;
  logic [CANDIDATES-1:0][ENTRIES-1:0] pick_q;
  logic [4:0] qualified_count_q;
  logic [4:0] lost;

  always_ff @(posedge clock) begin
    if (reset) begin
      finish_q <= 1'b0;
      picked_q <= 1'b0;
    end else begin
      finish_q <= final_q;
      picked_q <= finish_q;
    end
  end

  always_ff @(posedge clock) begin
    pick_q <= pick;
    qualified_count_q <= qualified_count;
  end

  assign lost = (qualified_count_q > 5'(CANDIDATES)) ? qualified_count_q - 5'(CANDIDATES) : 5'd0;

  // gather each slot and form its sum of differences
  // Slot s holds the entry with s qualified entries before it, so it never comes from an entry below s.
  logic [CANDIDATES-1:0] slot_valid;
  logic [CANDIDATES-1:0][13:0] slot_reference;
  logic [CANDIDATES-1:0][2:0] slot_planes;
  logic [CANDIDATES-1:0][11:0] slot_difference;

  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      logic [LANES_PER_ARM-1:0] mask;
      logic [11:0] sum;
      logic [13:0] reference;
      logic [11:0] first_part;
      logic [11:0] second_part;

      // select the entry
      mask = '0;
      sum = '0;
      reference = '0;
      for (int e = s; e < ENTRIES; e++) begin
        if (pick_q[s][e]) begin
          mask = mask | entry_mask_q[e];
          sum = sum | entry_sum_q[e];
          reference = reference | entry_time_q[e];
        end
      end

      // remove the reference once for each plane
      slot_planes[s] = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
      case (slot_planes[s])
        3'd2: first_part = {reference[10:0], 1'b0};
        3'd3: first_part = {reference[10:0], 1'b0};
        3'd4: first_part = {reference[9:0], 2'b0};
        default: first_part = reference[11:0];
      endcase
      second_part = (slot_planes[s] == 3'd3) ? reference[11:0] : 12'd0;
      slot_difference[s] = sum - first_part - second_part;

      slot_valid[s] = |pick_q[s];
      slot_reference[s] = reference;
    end
  end

  logic summed_q;
  logic [CANDIDATES-1:0] slot_valid_q;
  logic [CANDIDATES-1:0][13:0] slot_reference_q;
  logic [CANDIDATES-1:0][2:0] slot_planes_q;
  logic [CANDIDATES-1:0][11:0] slot_difference_q;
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
    slot_difference_q <= slot_difference;
    slot_lost_q <= lost;
  end

  // mean time of each slot
  // The sum S of differences goes in offset by 2048 as U, so that every product term is positive.
  // With R(n) of 4096, 2048, 1366 or 1024, 2048 * R(n) is a multiple of 4096, so the time is bits 29
  // to 12 of 4096 * (base + reference - 2048 - R(n) / 2) + R(n) * U, with the reference still
  // offset by 2048. The whole sum is one carry-save tree.
  logic [17:0] crossing_base;

  assign crossing_base = {tag_q.crossing[4:0], 13'd0};

  candidate_t [CANDIDATES-1:0] result;

  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      logic three;
      logic [11:0] offset_sum;
      logic [17:0] start;
      logic [29:0] shifted;
      logic [5:0][29:0] thirds;
      logic [29:0] total;

      three = slot_planes_q[s] == 3'd3;
      offset_sum = {!slot_difference_q[s][11], slot_difference_q[s][10:0]};
      case (slot_planes_q[s])
        3'd1: start = crossing_base - 18'd4096;
        3'd2: start = crossing_base - 18'd3072;
        3'd3: start = crossing_base - 18'd2731;
        default: start = crossing_base - 18'd2560;
      endcase
      case (slot_planes_q[s])
        3'd1: shifted = {6'd0, offset_sum, 12'd0};
        3'd2: shifted = {7'd0, offset_sum, 11'd0};
        3'd4: shifted = {8'd0, offset_sum, 10'd0};
        default: shifted = 30'd0;
      endcase
      thirds[0] = three ? {17'd0, offset_sum, 1'd0} : 30'd0;
      thirds[1] = three ? {16'd0, offset_sum, 2'd0} : 30'd0;
      thirds[2] = three ? {14'd0, offset_sum, 4'd0} : 30'd0;
      thirds[3] = three ? {12'd0, offset_sum, 6'd0} : 30'd0;
      thirds[4] = three ? {10'd0, offset_sum, 8'd0} : 30'd0;
      thirds[5] = three ? {8'd0, offset_sum, 10'd0} : 30'd0;
      total = {start, 12'd0} + {4'd0, slot_reference_q[s], 12'd0} + shifted +
              thirds[0] + thirds[1] + thirds[2] + thirds[3] + thirds[4] + thirds[5];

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
