// Candidate sorting network of one arm

module sorting_network
  import toulonet_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        in_valid,
  input  candidate_t [CANDIDATES-1:0] in_candidates,
  input  tag_t                        in_tag,
  input  logic [4:0]                  in_lost,
  output logic                        out_valid,
  output candidate_t [CANDIDATES-1:0] out_candidates,
  output tag_t                        out_tag,
  output logic [4:0]                  out_lost
);

  localparam int ORDER = $clog2(CANDIDATES);
  localparam int WIDTH = 1 << ORDER;
  localparam int LAYERS = ORDER * (ORDER + 1) / 2;
  localparam int STAGES = LAYERS / 2;

  // The key is the invalid flag, the relative time with its sign bit inverted, and the slot, so that
  // keys never tie. The upper time bits travel unchanged beside the key.
  typedef struct packed {
    logic invalid;
    logic [17:0] order_time;
    logic [ORDER-1:0] slot;
  } key_t;

  typedef struct packed {
    key_t key;
    logic [2:0] planes;
    logic [4:0] time_high;
  } item_t;

  localparam int KEY_BITS = $bits(key_t);

  // merge size and compare distance of a layer
  function automatic int layer_span(input int layer);
    int first;
    int span;
    first = 0;
    span = 1;
    for (int group = 0; group < ORDER; group++) begin
      if (layer >= first && layer <= first + group) begin
        span = 1 << group;
      end
      first = first + group + 1;
    end
    return span;
  endfunction

  function automatic int layer_distance(input int layer);
    int first;
    int distance;
    first = 0;
    distance = 1;
    for (int group = 0; group < ORDER; group++) begin
      if (layer >= first && layer <= first + group) begin
        distance = 1 << (group - (layer - first));
      end
      first = first + group + 1;
    end
    return distance;
  endfunction

  // true where a comparator of the layer has its lower input
  function automatic logic is_lower(input int layer, input int position);
    int span;
    int distance;
    int start;
    span = layer_span(layer);
    distance = layer_distance(layer);
    start = distance % span;
    return (position >= start) && (((position - start) % (2 * distance)) < distance) &&
           (position + distance < WIDTH) && ((position / (2 * span)) == ((position + distance) / (2 * span)));
  endfunction

  // other input of the comparator at a position, or the position itself
  function automatic int partner(input int layer, input int position);
    int distance;
    distance = layer_distance(layer);
    if (is_lower(layer, position)) begin
      return position + distance;
    end else if (position >= distance && is_lower(layer, position - distance)) begin
      return position - distance;
    end else begin
      return position;
    end
  endfunction

  // compare keys with a tree of greater and equal terms
  function automatic logic key_greater(input key_t a, input key_t b);
    logic [KEY_BITS-1:0] greater;
    logic [KEY_BITS-1:0] equal;
    int count;
    greater = a & ~b;
    equal = ~(a ^ b);
    count = KEY_BITS;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < KEY_BITS / 2; i++) begin
        if (i < count / 2) begin
          greater[i] = greater[2*i+1] || (equal[2*i+1] && greater[2*i]);
          equal[i] = equal[2*i+1] && equal[2*i];
        end
      end
      if (count % 2 == 1) begin
        greater[count/2] = greater[count-1];
        equal[count/2] = equal[count-1];
      end
      count = (count + 1) / 2;
    end
    return greater[0];
  endfunction

  // form keys in the input register, padding with invalid items that sort last
  item_t [WIDTH-1:0] entry_q;

  always_ff @(posedge clock) begin
    for (int s = 0; s < WIDTH; s++) begin
      entry_q[s].key.invalid <= 1'b1;
      entry_q[s].key.order_time <= '1;
      entry_q[s].key.slot <= ORDER'(s);
      entry_q[s].planes <= 3'd0;
      entry_q[s].time_high <= 5'd0;
      if (s < CANDIDATES) begin
        entry_q[s].key.invalid <= !in_candidates[s].valid;
        entry_q[s].key.order_time[12:0] <= in_candidates[s].time_value[12:0];
        entry_q[s].key.order_time[17:13] <= in_candidates[s].time_value[17:13] - in_tag.crossing[4:0] + 5'b10000;
        entry_q[s].planes <= in_candidates[s].planes;
        entry_q[s].time_high <= in_candidates[s].time_value[17:13];
      end
    end
  end

  // comparator layers, two per stage
  // The second layer of a stage compares, for each of its comparators, every pair of stage inputs that
  // can reach it, in parallel with the first layer. The first layer's results then only select among
  // those outcomes, so a stage costs one compare and three levels of selection.
  for (genvar t = 0; t < STAGES; t++) begin : g_stage
    localparam int FIRST = 2 * t;
    localparam int SECOND = 2 * t + 1;

    item_t [WIDTH-1:0] source;
    logic [WIDTH-1:0] swap_first;
    item_t [WIDTH-1:0] middle;
    item_t [WIDTH-1:0] result;
    item_t [WIDTH-1:0] stage_q;

    if (t == 0) begin : g_first
      assign source = entry_q;
    end else begin : g_next
      assign source = g_stage[t-1].stage_q;
    end

    // first layer
    for (genvar p = 0; p < WIDTH; p++) begin : g_first_layer
      if (partner(FIRST, p) > p) begin : g_lower
        logic swap;
        assign swap = key_greater(source[p].key, source[partner(FIRST, p)].key);
        assign swap_first[p] = swap;
      end else if (partner(FIRST, p) < p) begin : g_upper
        assign swap_first[p] = g_first_layer[partner(FIRST, p)].g_lower.swap;
      end else begin : g_pass
        assign swap_first[p] = 1'b0;
      end
      assign middle[p] = swap_first[p] ? source[partner(FIRST, p)] : source[p];
    end

    // second layer
    for (genvar p = 0; p < WIDTH; p++) begin : g_second_layer
      if (partner(SECOND, p) > p) begin : g_lower
        localparam int LOW = p;
        localparam int HIGH = partner(SECOND, p);
        logic [3:0] outcome;
        logic swap;

        assign outcome[0] = key_greater(source[LOW].key, source[HIGH].key);
        assign outcome[1] = key_greater(source[LOW].key, source[partner(FIRST, HIGH)].key);
        assign outcome[2] = key_greater(source[partner(FIRST, LOW)].key, source[HIGH].key);
        assign outcome[3] = key_greater(source[partner(FIRST, LOW)].key, source[partner(FIRST, HIGH)].key);
        assign swap = outcome[{swap_first[LOW], swap_first[HIGH]}];
        assign result[p] = swap ? middle[HIGH] : middle[LOW];
      end else if (partner(SECOND, p) < p) begin : g_upper
        assign result[p] = g_second_layer[partner(SECOND, p)].g_lower.swap ? middle[partner(SECOND, p)] : middle[p];
      end else begin : g_pass
        assign result[p] = middle[p];
      end
    end

    always_ff @(posedge clock) begin
      stage_q <= result;
    end
  end

  item_t [WIDTH-1:0] sorted;

  assign sorted = g_stage[STAGES-1].stage_q;

  // tag, lost count and valid alongside
  tag_t tag_q [STAGES+1];
  logic [4:0] lost_q [STAGES+1];
  logic [STAGES:0] valid_q;

  always_ff @(posedge clock) begin
    tag_q[0] <= in_tag;
    lost_q[0] <= in_lost;
    for (int s = 1; s <= STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
      lost_q[s] <= lost_q[s-1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:0], in_valid};
    end
  end

  // The last register of the network is the output register.
  always_comb begin
    for (int s = 0; s < CANDIDATES; s++) begin
      out_candidates[s].valid = !sorted[s].key.invalid;
      out_candidates[s].time_value = {sorted[s].time_high, sorted[s].key.order_time[12:0]};
      out_candidates[s].planes = sorted[s].planes;
    end
  end

  assign out_valid = valid_q[STAGES];
  assign out_tag = tag_q[STAGES];
  assign out_lost = lost_q[STAGES];

endmodule
