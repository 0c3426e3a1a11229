// Time clusterer of one arm

module clusterer
  import toulonet_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        in_valid,
  input  candidate_t [CANDIDATES-1:0] in_candidates,
  input  tag_t                        in_tag,
  input  logic [4:0]                  in_lost,
  output logic                        out_valid,
  output cluster_t [CLUSTERS-1:0]     out_clusters,
  output tag_t                        out_tag,
  output arm_summary_t                out_summary
);

  localparam int STEP_BITS = $clog2(CANDIDATES + 1);

  // crossing in progress
  candidate_t [CANDIDATES-1:0] queue_q;
  tag_t tag_q;
  logic [4:0] lost_q;
  logic busy_q;
  logic [STEP_BITS-1:0] step_q;

  // absorber
  logic absorber_valid_q;
  logic [11:0] absorber_crossing_q;
  logic [17:0] absorber_time_q;
  logic absorber_active_q;

  // next candidate, prepared one cycle ahead
  // Its window is held as the bounds time - window and time + window, with a flag when they wrap
  // around zero. The loop then compares the first time against both bounds in parallel, which gives
  // the same result as the modular difference against the window in fewer gate levels.
  typedef struct packed {
    logic valid;
    logic absorbed;
    logic [17:0] time_value;
    logic [17:0] low;
    logic [17:0] high;
    logic wrap;
    logic [2:0] planes;
  } ahead_t;

  ahead_t ahead_q;

  // open cluster
  logic open_q;
  logic [17:0] first_q;
  logic [3:0] size_q;
  logic [5:0] hits_q;

  // results
  cluster_t [CLUSTERS-1:0] clusters_q;
  logic [3:0] closed_q;
  logic [3:0] absorbed_q;
  logic out_valid_q;

  // walk control
  logic last_step;
  logic [11:0] next_crossing;
  logic absorber_active;

  assign last_step = busy_q && (step_q == STEP_BITS'(CANDIDATES));
  assign next_crossing = absorber_crossing_q + 12'd1;
  assign absorber_active = absorber_valid_q && (in_tag.crossing == next_crossing);

  // prepare the next candidate
  function automatic ahead_t prepare(input candidate_t candidate, input logic [8:0] window, input logic active,
                                     input logic [17:0] absorber_time);
    ahead_t result;
    logic [17:0] distance;
    logic [18:0] low;
    logic [18:0] high;
    distance = candidate.time_value - absorber_time + {9'd0, window};
    low = {1'b0, candidate.time_value} - {10'd0, window};
    high = {1'b0, candidate.time_value} + {10'd0, window};
    result.valid = candidate.valid;
    result.absorbed = active && (distance[17:10] == 8'd0) && (distance[9:0] <= {window, 1'b0});
    result.time_value = candidate.time_value;
    result.low = low[17:0];
    result.high = high[17:0];
    result.wrap = low[18] || high[18];
    result.planes = candidate.planes;
    return result;
  endfunction

  // Slot 0 opens the first cluster while the crossing is taken in, since no cluster is open before it,
  // and slot 1 is prepared from the input at the same time.
  ahead_t opening;
  ahead_t entering;
  ahead_t waiting;
  logic open_first;

  assign opening = prepare(in_candidates[0], in_tag.cluster_window, absorber_active, absorber_time_q);
  assign entering = prepare(in_candidates[1], in_tag.cluster_window, absorber_active, absorber_time_q);
  assign waiting = prepare(queue_q[0], tag_q.cluster_window, absorber_active_q, absorber_time_q);
  assign open_first = opening.valid && !opening.absorbed;

  // merge decision
  logic near;
  logic take;
  logic merge;
  logic start;
  logic close_open;

  always_comb begin
    if (ahead_q.wrap) begin
      near = (first_q >= ahead_q.low) || (first_q <= ahead_q.high);
    end else begin
      near = (first_q >= ahead_q.low) && (first_q <= ahead_q.high);
    end
    take = busy_q && ahead_q.valid && !ahead_q.absorbed;
    merge = take && open_q && near;
    start = take && !merge;
    close_open = (start || last_step) && open_q;
  end

  // crossing capture and walk
  always_ff @(posedge clock) begin
    if (reset) begin
      busy_q <= 1'b0;
      step_q <= '0;
      absorber_active_q <= 1'b0;
    end else if (in_valid) begin
      busy_q <= 1'b1;
      step_q <= STEP_BITS'(1);
      absorber_active_q <= absorber_active;
    end else if (busy_q) begin
      busy_q <= !last_step;
      step_q <= step_q + STEP_BITS'(1);
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      queue_q <= {candidate_t'(0), candidate_t'(0), in_candidates[CANDIDATES-1:2]};
      tag_q <= in_tag;
      lost_q <= in_lost;
    end else begin
      queue_q <= {candidate_t'(0), queue_q[CANDIDATES-1:1]};
    end
  end

  always_ff @(posedge clock) begin
    ahead_q <= in_valid ? entering : waiting;
  end

  // open cluster
  // Size, hits and the formed count need no saturation at 15 and 63, because a crossing has at most
  // 12 candidates of at most four planes each.
  always_ff @(posedge clock) begin
    if (reset) begin
      open_q <= 1'b0;
    end else if (in_valid) begin
      open_q <= open_first;
    end else if (start) begin
      open_q <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      first_q <= in_candidates[0].time_value;
      size_q <= 4'd1;
      hits_q <= {3'd0, in_candidates[0].planes};
    end else if (start) begin
      first_q <= ahead_q.time_value;
      size_q <= 4'd1;
      hits_q <= {3'd0, ahead_q.planes};
    end else if (merge) begin
      size_q <= size_q + 4'd1;
      hits_q <= hits_q + {3'd0, ahead_q.planes};
    end
  end

  // closed clusters, first four kept
  always_ff @(posedge clock) begin
    if (reset || in_valid) begin
      clusters_q <= '0;
      closed_q <= 4'd0;
    end else if (close_open) begin
      closed_q <= closed_q + 4'd1;
      for (int k = 0; k < CLUSTERS; k++) begin
        if (closed_q == 4'(k)) begin
          clusters_q[k].valid <= 1'b1;
          clusters_q[k].time_value <= first_q;
          clusters_q[k].size <= size_q;
          clusters_q[k].hits <= hits_q;
        end
      end
    end
  end

  // count absorbed candidates
  always_ff @(posedge clock) begin
    if (reset) begin
      absorbed_q <= 4'd0;
    end else if (in_valid) begin
      absorbed_q <= {3'd0, opening.valid && opening.absorbed};
    end else if (busy_q && ahead_q.valid && ahead_q.absorbed) begin
      absorbed_q <= absorbed_q + 4'd1;
    end
  end

  // hand the last cluster to the next crossing
  always_ff @(posedge clock) begin
    if (reset) begin
      absorber_valid_q <= 1'b0;
    end else if (last_step) begin
      absorber_valid_q <= open_q;
    end
  end

  always_ff @(posedge clock) begin
    if (last_step) begin
      absorber_crossing_q <= tag_q.crossing;
      absorber_time_q <= first_q;
    end
  end

  // result
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= last_step;
    end
  end

  assign out_valid = out_valid_q;
  assign out_clusters = clusters_q;
  assign out_tag = tag_q;

  always_comb begin
    out_summary.formed = closed_q;
    out_summary.candidates_lost = lost_q;
    out_summary.clusters_lost = (closed_q > 4'(CLUSTERS)) ? closed_q - 4'(CLUSTERS) : 4'd0;
    out_summary.absorbed = absorbed_q;
  end

endmodule
