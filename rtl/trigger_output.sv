// Trigger word and store words

module trigger_output
  import toulonet_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    in_valid,
  input  logic [79:0]             in_pairs,
  input  logic [14:0]             in_cost,
  input  logic                    in_no_hypotheses,
  input  tag_t                    in_tag,
  input  cluster_t [CLUSTERS-1:0] in_clusters_a,
  input  cluster_t [CLUSTERS-1:0] in_clusters_b,
  input  arm_summary_t            in_summary_a,
  input  arm_summary_t            in_summary_b,
  output logic [127:0]            trigger_word,
  output logic                    trigger_valid,
  output logic                    store_write,
  output logic [7:0]              store_address,
  output logic [127:0]            store_word_a,
  output logic [127:0]            store_word_b,
  output logic [15:0]             lost_candidates_count,
  output logic [15:0]             lost_clusters_count,
  output logic [15:0]             absorbed_count
);

  function automatic logic lost(input arm_summary_t summary);
    lost = (summary.candidates_lost != 5'd0) || (summary.clusters_lost != 4'd0);
  endfunction

  function automatic logic [127:0] store_word(input logic [11:0] crossing, input cluster_t [CLUSTERS-1:0] clusters);
    store_word[127:116] = crossing;
    for (int k = 0; k < CLUSTERS; k++) begin
      store_word[115-29*k -: 29] = clusters[k].valid ? clusters[k] : 29'd0;
    end
  endfunction

  // form the trigger word
  logic [127:0] word;

  assign word = {in_tag.crossing, in_tag.missing, in_no_hypotheses, lost(in_summary_a), lost(in_summary_b),
                 in_summary_a.formed, in_summary_b.formed, in_cost, 2'b00, in_pairs};

  // register the trigger word
  logic [127:0] trigger_word_q;
  logic trigger_valid_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      trigger_valid_q <= 1'b0;
    end
    else begin
      trigger_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      trigger_word_q <= word;
    end
  end

  assign trigger_word = trigger_word_q;
  assign trigger_valid = trigger_valid_q;

  // register the store writes
  // The store words load in every cycle without an enable, because the stores take them only in
  // the cycle of store_write, which follows the in_valid that loaded them.
  logic store_write_q;
  logic [7:0] store_address_q;
  logic [127:0] store_word_a_q;
  logic [127:0] store_word_b_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      store_write_q <= 1'b0;
    end
    else begin
      store_write_q <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    store_address_q <= in_tag.crossing[7:0];
    store_word_a_q <= store_word(in_tag.crossing, in_clusters_a);
    store_word_b_q <= store_word(in_tag.crossing, in_clusters_b);
  end

  assign store_write = store_write_q;
  assign store_address = store_address_q;
  assign store_word_a = store_word_a_q;
  assign store_word_b = store_word_b_q;

  // count losses and absorbed candidates of both arms
  logic [15:0] lost_candidates_q;
  logic [15:0] lost_clusters_q;
  logic [15:0] absorbed_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      lost_candidates_q <= '0;
      lost_clusters_q <= '0;
      absorbed_q <= '0;
    end
    else if (in_valid) begin
      lost_candidates_q <= lost_candidates_q + 16'(in_summary_a.candidates_lost) + 16'(in_summary_b.candidates_lost);
      lost_clusters_q <= lost_clusters_q + 16'(in_summary_a.clusters_lost) + 16'(in_summary_b.clusters_lost);
      absorbed_q <= absorbed_q + 16'(in_summary_a.absorbed) + 16'(in_summary_b.absorbed);
    end
  end

  assign lost_candidates_count = lost_candidates_q;
  assign lost_clusters_count = lost_clusters_q;
  assign absorbed_count = absorbed_q;

endmodule
