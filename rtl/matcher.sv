// Cluster pair matcher

module matcher
  import toulonet_pkg::*;
#(
  parameter int HYPOTHESES_PER_CYCLE = 1
)
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  cluster_t [CLUSTERS-1:0]     clusters_a,
  input  cluster_t [CLUSTERS-1:0]     clusters_b,
  input  tag_t                        in_tag,
  input  arm_summary_t                summary_a,
  input  arm_summary_t                summary_b,
  input  logic [HYPOTHESES-1:0][29:0] hypotheses,
  input  logic                        found,
  output logic [11:0]                 lookup_crossing,
  output logic                        out_valid,
  output logic [79:0]                 out_pairs,
  output logic [14:0]                 out_cost,
  output logic                        out_no_hypotheses,
  output tag_t                        out_tag,
  output cluster_t [CLUSTERS-1:0]     out_clusters_a,
  output cluster_t [CLUSTERS-1:0]     out_clusters_b,
  output arm_summary_t                out_summary_a,
  output arm_summary_t                out_summary_b
);

  // The hypotheses are scored in groups, one group per cycle, and stage_q[k] marks cycle k + 1
  // after in_valid. Group g is offset by the arm-0 times in cycle g, and its distances, costs and
  // running least cost are registered at the ends of cycles g + 1, g + 2 and g + 3. The assignment
  // takes the next three cycles, so out_valid rises GROUPS + 6 cycles after in_valid.
  localparam int PER_CYCLE = HYPOTHESES_PER_CYCLE;
  localparam int GROUPS = HYPOTHESES / PER_CYCLE;
  localparam int LATENCY = GROUPS + 6;
  localparam int PAIRS = CLUSTERS * CLUSTERS;
  localparam int HELD_HYPOTHESES = HYPOTHESES - PER_CYCLE;
  localparam int SPLITS = 6;
  localparam logic [12:0] NO_HYPOTHESIS_COST = 13'd8191;

  // splits of the arm-1 clusters between arm-0 clusters 0 and 1 (front) and 2 and 3 (back),
  // listed from split 5 down to split 0
  localparam logic [2*SPLITS-1:0] FRONT_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [2*SPLITS-1:0] FRONT_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};
  localparam logic [2*SPLITS-1:0] BACK_LOW = {2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  localparam logic [2*SPLITS-1:0] BACK_HIGH = {2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  function automatic logic [17:0] relative_time(input logic [17:0] time_value, input logic [11:0] crossing);
    relative_time = {time_value[17:13] - crossing[4:0], time_value[12:0]};
  endfunction

  function automatic cluster_t relative_cluster(input cluster_t cluster, input logic [11:0] crossing);
    relative_cluster = cluster;
    relative_cluster.time_value = relative_time(cluster.time_value, crossing);
  endfunction

  function automatic cluster_t absolute_cluster(input cluster_t cluster, input logic [11:0] crossing);
    absolute_cluster = cluster;
    absolute_cluster.time_value[17:13] = cluster.time_value[17:13] + crossing[4:0];
  endfunction

  function automatic logic hypothesis_valid(input logic [29:0] hypothesis);
    hypothesis_valid = hypothesis[29];
  endfunction

  function automatic logic [13:0] hypothesis_z(input logic [29:0] hypothesis);
    hypothesis_z = hypothesis[28:15];
  endfunction

  function automatic logic [14:0] hypothesis_time(input logic [29:0] hypothesis);
    hypothesis_time = hypothesis[14:0];
  endfunction

  function automatic logic cluster_valid(input cluster_t cluster);
    cluster_valid = cluster.valid;
  endfunction

  function automatic logic [29:0] qualified(input logic [29:0] hypothesis, input logic present);
    qualified = {hypothesis[29] & present, hypothesis[28:0]};
  endfunction

  function automatic logic [19:0] widen_time(input logic [17:0] value);
    widen_time = {{2{value[17]}}, value};
  endfunction

  function automatic logic [19:0] widen_z(input logic [13:0] value);
    widen_z = {{6{value[13]}}, value};
  endfunction

  function automatic logic [19:0] widen_event(input logic [14:0] value);
    widen_event = {{5{value[14]}}, value};
  endfunction

  function automatic logic [7:0] limited_distance(input logic [19:0] difference);
    logic small_positive;
    logic small_negative;
    small_positive = !difference[19] && (difference[18:8] == 11'd0);
    small_negative = difference[19] && (&difference[18:8]) && (difference[7:0] != 8'd0);
    if (small_positive)
      limited_distance = difference[7:0];
    else if (small_negative)
      limited_distance = 8'd0 - difference[7:0];
    else
      limited_distance = 8'd255;
  endfunction

  function automatic logic [12:0] pair_cost(input logic valid_a, input logic valid_b, input logic below_cap,
                                            input logic [12:0] best, input logic [11:0] unpaired);
    if (valid_a && valid_b)
      pair_cost = below_cap ? best : {unpaired, 1'b0};
    else if (valid_a || valid_b)
      pair_cost = {1'b0, unpaired};
    else
      pair_cost = 13'd0;
  endfunction

  logic [LATENCY-1:0] stage_q;

  // clock gates
  logic hold_enable;
  logic hold_clock;
  logic pipeline_enable;
  logic pipeline_clock;

  assign hold_enable = in_valid | reset;
  assign pipeline_enable = in_valid | (|stage_q) | reset;

  clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  clock_gate u_pipeline_gate (
    .clock       (clock),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clock (pipeline_clock)
  );

  // hypothesis lookup
  assign lookup_crossing = in_tag.crossing;

  // hold the crossing
  // Cluster times are kept relative to the crossing's base and the base is added back at the
  // output, which saves a second copy of the eight times.
  cluster_t [CLUSTERS-1:0] held_a_q;
  cluster_t [CLUSTERS-1:0] held_b_q;
  tag_t held_tag_q;
  arm_summary_t held_summary_a_q;
  arm_summary_t held_summary_b_q;
  logic [HELD_HYPOTHESES-1:0][29:0] held_hypotheses_q;
  logic no_hypotheses_q;
  cluster_t [CLUSTERS-1:0] arriving_a;
  cluster_t [CLUSTERS-1:0] arriving_b;
  logic [HELD_HYPOTHESES-1:0][29:0] arriving_hypotheses;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      arriving_a[i] = relative_cluster(clusters_a[i], in_tag.crossing);
      arriving_b[i] = relative_cluster(clusters_b[i], in_tag.crossing);
    end
    for (int h = 0; h < HELD_HYPOTHESES; h++) begin
      arriving_hypotheses[h] = qualified(hypotheses[h + PER_CYCLE], found);
    end
  end

  always_ff @(posedge hold_clock) begin
    held_a_q <= arriving_a;
    held_b_q <= arriving_b;
    held_hypotheses_q <= arriving_hypotheses;
    held_tag_q <= in_tag;
    held_summary_a_q <= summary_a;
    held_summary_b_q <= summary_b;
    no_hypotheses_q <= !found;
  end

  // select the next group
  // The first group comes straight from the lookup, the others from the held copy.
  logic [PER_CYCLE-1:0][29:0] next_group;
  logic [CLUSTERS-1:0][17:0] next_relative_a;

  for (genvar i = 0; i < CLUSTERS; i++) begin : g_next_time
    assign next_relative_a[i] = in_valid ? arriving_a[i].time_value : held_a_q[i].time_value;
  end

  always_comb begin
    next_group = '0;
    if (in_valid) begin
      for (int s = 0; s < PER_CYCLE; s++) begin
        next_group[s] = qualified(hypotheses[s], found);
      end
    end
    for (int g = 1; g < GROUPS; g++) begin
      if (stage_q[g-1]) begin
        for (int s = 0; s < PER_CYCLE; s++) begin
          next_group[s] = held_hypotheses_q[PER_CYCLE*(g-1)+s];
        end
      end
    end
  end

  // sequence and valid bits
  logic [PER_CYCLE-1:0] group_valid;
  logic [PER_CYCLE-1:0] group_valid_q;
  logic [PER_CYCLE-1:0] distance_valid_q;
  logic [PER_CYCLE-1:0] weighted_valid_q;

  always_comb begin
    for (int s = 0; s < PER_CYCLE; s++) begin
      group_valid[s] = hypothesis_valid(next_group[s]);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    if (reset) begin
      stage_q <= '0;
      group_valid_q <= '0;
      distance_valid_q <= '0;
      weighted_valid_q <= '0;
    end
    else begin
      stage_q <= {stage_q[LATENCY-2:0], in_valid};
      group_valid_q <= group_valid;
      distance_valid_q <= group_valid_q;
      weighted_valid_q <= distance_valid_q;
    end
  end

  assign out_valid = stage_q[LATENCY-1];

  // The datapath registers below load in every cycle that the gate is open. Only the cycle that
  // the sequence marks is used, and the valid bits above keep stale scores out of the minimum.

  // offset each hypothesis by the arm-0 times
  // With dt - z = tb - (ta + z) and st - t = tb + (ta - t), the distance stage is left with one
  // two-input subtraction per pair and hypothesis.
  logic [CLUSTERS-1:0][PER_CYCLE-1:0][19:0] offset_z;
  logic [CLUSTERS-1:0][PER_CYCLE-1:0][19:0] offset_time;
  logic [CLUSTERS-1:0][PER_CYCLE-1:0][19:0] offset_z_q;
  logic [CLUSTERS-1:0][PER_CYCLE-1:0][19:0] offset_time_q;

  for (genvar i = 0; i < CLUSTERS; i++) begin : g_offset
    always_comb begin
      for (int s = 0; s < PER_CYCLE; s++) begin
        offset_z[i][s] = widen_time(next_relative_a[i]) + widen_z(hypothesis_z(next_group[s]));
        offset_time[i][s] = widen_time(next_relative_a[i]) - widen_event(hypothesis_time(next_group[s]));
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    offset_z_q <= offset_z;
    offset_time_q <= offset_time;
  end

  // distances in z and time
  logic [PAIRS-1:0][PER_CYCLE-1:0][7:0] distance_z;
  logic [PAIRS-1:0][PER_CYCLE-1:0][7:0] distance_time;
  logic [PAIRS-1:0][PER_CYCLE-1:0][7:0] distance_z_q;
  logic [PAIRS-1:0][PER_CYCLE-1:0][7:0] distance_time_q;

  for (genvar i = 0; i < CLUSTERS; i++) begin : g_distance_a
    for (genvar j = 0; j < CLUSTERS; j++) begin : g_distance_b
      always_comb begin
        for (int s = 0; s < PER_CYCLE; s++) begin
          distance_z[CLUSTERS*i+j][s] = limited_distance(widen_time(held_b_q[j].time_value) - offset_z_q[i][s]);
          distance_time[CLUSTERS*i+j][s] = limited_distance(widen_time(held_b_q[j].time_value) + offset_time_q[i][s]);
        end
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    distance_z_q <= distance_z;
    distance_time_q <= distance_time;
  end

  // weighted costs
  logic [PAIRS-1:0][PER_CYCLE-1:0][12:0] weighted;
  logic [PAIRS-1:0][PER_CYCLE-1:0][12:0] weighted_q;

  for (genvar n = 0; n < PAIRS; n++) begin : g_weighted
    always_comb begin
      for (int s = 0; s < PER_CYCLE; s++) begin
        weighted[n][s] = 13'(held_tag_q.weight_z) * 13'(distance_z_q[n][s]) + 13'(held_tag_q.weight_time) * 13'(distance_time_q[n][s]);
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    weighted_q <= weighted;
  end

  // keep the least cost of each pair
  // A score wins when it is below the running best and below every other score of its group, with
  // the lower hypothesis taken on a tie. The comparisons run in parallel to keep the stage short.
  logic first_group;
  logic [2:0] score_group;
  logic [12:0] double_unpaired;
  logic [PAIRS-1:0][12:0] best_cost;
  logic [PAIRS-1:0][2:0] best_hypothesis;
  logic [PAIRS-1:0] below_cap;
  logic [PAIRS-1:0][12:0] settled_cost;
  logic [PAIRS-1:0][12:0] best_cost_q;
  logic [PAIRS-1:0][2:0] best_hypothesis_q;
  logic [PAIRS-1:0] below_cap_q;
  logic [PAIRS-1:0][12:0] settled_cost_q;

  assign first_group = stage_q[2];
  assign double_unpaired = {held_tag_q.unpaired_cost, 1'b0};

  always_comb begin
    score_group = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stage_q[g+2]) begin
        score_group = 3'(g);
      end
    end
  end

  for (genvar n = 0; n < PAIRS; n++) begin : g_best
    logic [PER_CYCLE-1:0] win;

    always_comb begin
      for (int s = 0; s < PER_CYCLE; s++) begin
        win[s] = weighted_valid_q[s] && (first_group || (weighted_q[n][s] < best_cost_q[n]));
        for (int t = 0; t < PER_CYCLE; t++) begin
          if (t < s) begin
            win[s] = win[s] && !(weighted_valid_q[t] && (weighted_q[n][t] <= weighted_q[n][s]));
          end
          if (t > s) begin
            win[s] = win[s] && !(weighted_valid_q[t] && (weighted_q[n][t] < weighted_q[n][s]));
          end
        end
      end
      best_cost[n] = first_group ? NO_HYPOTHESIS_COST : best_cost_q[n];
      best_hypothesis[n] = first_group ? 3'd0 : best_hypothesis_q[n];
      for (int s = 0; s < PER_CYCLE; s++) begin
        if (win[s]) begin
          best_cost[n] = weighted_q[n][s];
          best_hypothesis[n] = 3'(PER_CYCLE * int'(score_group) + s);
        end
      end
      below_cap[n] = below_cap_q[n] && !first_group;
      for (int s = 0; s < PER_CYCLE; s++) begin
        below_cap[n] = below_cap[n] || (weighted_valid_q[s] && (weighted_q[n][s] < double_unpaired));
      end
      settled_cost[n] = pair_cost(held_a_q[n/CLUSTERS].valid, held_b_q[n%CLUSTERS].valid, below_cap[n], best_cost[n], held_tag_q.unpaired_cost);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    best_cost_q <= best_cost;
    best_hypothesis_q <= best_hypothesis;
    below_cap_q <= below_cap;
    settled_cost_q <= settled_cost;
  end

  // pair costs with the cap and the missing clusters
  logic [CLUSTERS-1:0][CLUSTERS-1:0][12:0] cost;

  assign cost = settled_cost_q;

  // order each split's front and back halves
  logic [SPLITS-1:0][13:0] front_straight;
  logic [SPLITS-1:0][13:0] front_crossed;
  logic [SPLITS-1:0][13:0] back_straight;
  logic [SPLITS-1:0][13:0] back_crossed;
  logic [SPLITS-1:0] front_swap;
  logic [SPLITS-1:0] back_swap;
  logic [SPLITS-1:0][13:0] front_cost;
  logic [SPLITS-1:0][13:0] back_cost;
  logic [SPLITS-1:0] front_swap_q;
  logic [SPLITS-1:0] back_swap_q;
  logic [SPLITS-1:0][13:0] front_cost_q;
  logic [SPLITS-1:0][13:0] back_cost_q;

  always_comb begin
    for (int k = 0; k < SPLITS; k++) begin
      front_straight[k] = 14'(cost[0][FRONT_LOW[2*k +: 2]]) + 14'(cost[1][FRONT_HIGH[2*k +: 2]]);
      front_crossed[k] = 14'(cost[0][FRONT_HIGH[2*k +: 2]]) + 14'(cost[1][FRONT_LOW[2*k +: 2]]);
      back_straight[k] = 14'(cost[2][BACK_LOW[2*k +: 2]]) + 14'(cost[3][BACK_HIGH[2*k +: 2]]);
      back_crossed[k] = 14'(cost[2][BACK_HIGH[2*k +: 2]]) + 14'(cost[3][BACK_LOW[2*k +: 2]]);
      front_swap[k] = front_crossed[k] < front_straight[k];
      back_swap[k] = back_crossed[k] < back_straight[k];
      front_cost[k] = front_swap[k] ? front_crossed[k] : front_straight[k];
      back_cost[k] = back_swap[k] ? back_crossed[k] : back_straight[k];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    front_swap_q <= front_swap;
    back_swap_q <= back_swap;
    front_cost_q <= front_cost;
    back_cost_q <= back_cost;
  end

  // total of each split
  logic [SPLITS-1:0][14:0] total;
  logic [SPLITS-1:0][14:0] total_q;
  logic [SPLITS-1:0] total_front_swap_q;
  logic [SPLITS-1:0] total_back_swap_q;

  always_comb begin
    for (int k = 0; k < SPLITS; k++) begin
      total[k] = 15'(front_cost_q[k]) + 15'(back_cost_q[k]);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    total_q <= total;
    total_front_swap_q <= front_swap_q;
    total_back_swap_q <= back_swap_q;
  end

  // pick the least split
  // The key ends in the pairing's first two choices, which differ between splits, so the least
  // key is unique and is the lowest numbered pairing of least cost.
  logic [SPLITS-1:0][1:0] choice_0;
  logic [SPLITS-1:0][1:0] choice_1;
  logic [SPLITS-1:0][1:0] choice_2;
  logic [SPLITS-1:0][1:0] choice_3;
  logic [SPLITS-1:0][18:0] key;
  logic [SPLITS-1:0] winner;
  logic [14:0] chosen_cost;
  logic [CLUSTERS-1:0][1:0] chosen_pairing;

  always_comb begin
    for (int k = 0; k < SPLITS; k++) begin
      choice_0[k] = total_front_swap_q[k] ? FRONT_HIGH[2*k +: 2] : FRONT_LOW[2*k +: 2];
      choice_1[k] = total_front_swap_q[k] ? FRONT_LOW[2*k +: 2] : FRONT_HIGH[2*k +: 2];
      choice_2[k] = total_back_swap_q[k] ? BACK_HIGH[2*k +: 2] : BACK_LOW[2*k +: 2];
      choice_3[k] = total_back_swap_q[k] ? BACK_LOW[2*k +: 2] : BACK_HIGH[2*k +: 2];
      key[k] = {total_q[k], choice_0[k], choice_1[k]};
    end
    for (int k = 0; k < SPLITS; k++) begin
      winner[k] = 1'b1;
      for (int l = 0; l < SPLITS; l++) begin
        if (l != k) begin
          winner[k] = winner[k] && (key[k] < key[l]);
        end
      end
    end
    chosen_cost = '0;
    chosen_pairing = '0;
    for (int k = 0; k < SPLITS; k++) begin
      chosen_cost = chosen_cost | ({15{winner[k]}} & total_q[k]);
      chosen_pairing = chosen_pairing | ({8{winner[k]}} & {choice_3[k], choice_2[k], choice_1[k], choice_0[k]});
    end
  end

  // form the pair fields
  logic [CLUSTERS-1:0][19:0] pair_field;
  logic [CLUSTERS-1:0] both_valid;
  logic [CLUSTERS-1:0][1:0] partner;

  for (genvar i = 0; i < CLUSTERS; i++) begin : g_field
    assign partner[i] = chosen_pairing[i];
    assign both_valid[i] = held_a_q[i].valid && cluster_valid(held_b_q[partner[i]]);
    assign pair_field[i] = {held_a_q[i].valid, both_valid[i] && below_cap_q[CLUSTERS*i+int'(partner[i])], partner[i],
                            both_valid[i] ? best_hypothesis_q[CLUSTERS*i+int'(partner[i])] : 3'd0, cost[i][partner[i]]};
  end

  logic [79:0] pairs_q;
  logic [14:0] cost_q;

  always_ff @(posedge pipeline_clock) begin
    pairs_q <= pair_field;
    cost_q <= chosen_cost;
  end

  // outputs
  assign out_pairs = pairs_q;
  assign out_cost = cost_q;
  assign out_no_hypotheses = no_hypotheses_q;
  assign out_tag = held_tag_q;
  assign out_summary_a = held_summary_a_q;
  assign out_summary_b = held_summary_b_q;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      out_clusters_a[i] = absolute_cluster(held_a_q[i], held_tag_q.crossing);
      out_clusters_b[i] = absolute_cluster(held_b_q[i], held_tag_q.crossing);
    end
  end

`ifndef SYNTHESIS
  // The reset synchronizer can power up released, so the checks wait until the reset has been
  // seen and judge no state from before it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) reset_seen_q <= 1'b1;
  end

  // check the crossing spacing
  always_ff @(posedge clock) begin
    if (reset_seen_q && !reset && in_valid) begin
      assert (stage_q == '0)
        else $error("matcher: a crossing arrived while the previous one was still being matched");
    end
  end

  // check that exactly one split was chosen
  always_ff @(posedge clock) begin
    if (reset_seen_q && !reset && stage_q[LATENCY-2]) begin
      assert ((winner != '0) && ((winner & (winner - 1'b1)) == '0))
        else $error("matcher: no single least pairing");
    end
  end
`endif

endmodule
