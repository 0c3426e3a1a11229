// Deskew and release control

module deskew
  import toulonet_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic [7:0]       lane_reset,
  input  config_t          live_config,
  input  logic [7:0][5:0]  write_pointer_gray,
  input  logic [7:0]       locked_async,
  input  logic [7:0][45:0] read_data,
  output logic [7:0]       read_enable,
  output logic [7:0][4:0]  read_address,
  output logic [7:0][5:0]  read_pointer_gray,
  output logic             release_valid,
  output tag_t             release_tag,
  output config_t          release_config,
  output logic             record_valid,
  output logic [2:0]       record_index,
  output logic [7:0][45:0] record,
  output logic [7:0]       record_lane,
  output logic [7:0]       locked,
  output logic [7:0]       joined,
  output logic [15:0]      released_count,
  output logic [15:0]      missing_count
);

  // Points of the schedule, counted in cycles since the last release decision. E is loaded three
  // cycles before a check, so that the readers have compared their heads with it before the lane
  // classes are registered one cycle before the check. The release is decided on the registered
  // classes.
  localparam logic [4:0] LOAD_POINT = 5'(RELEASE_SPACING - 3);
  localparam logic [4:0] CLASS_POINT = 5'(RELEASE_SPACING - 1);
  localparam logic [4:0] RELEASE_POINT = 5'(RELEASE_SPACING);
  localparam logic [4:0] WAIT_END = 5'(RELEASE_SPACING - 1 + WAIT_LIMIT);
  localparam logic [4:0] SPACING_END = 5'd31;

  // schedule state
  logic [11:0] expected_q;
  logic expected_valid_q;
  logic [4:0] spacing_q;
  logic release_now;
  logic load_now;

  // lane readers
  logic [7:0] start_read;
  logic [7:0] start_discard;
  logic [7:0] lane_locked;
  logic [7:0] head_known;
  logic [7:0] head_good;
  logic [7:0] head_complete;
  logic [7:0] head_equal;
  logic [7:0] head_older;
  logic [7:0] head_beyond_next;
  logic [7:0] catching_up;
  logic [7:0][11:0] head_crossing;
  logic [7:0] release_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reader
    lane_reader u_reader (
      .clock              (clock),
      .reset              (reset | lane_reset[lane]),
      .write_pointer_gray (write_pointer_gray[lane]),
      .locked_async       (locked_async[lane]),
      .read_data          (read_data[lane]),
      .expected_crossing  (expected_q),
      .expected_change    (release_now | load_now),
      .expected_valid     (expected_valid_q),
      .start_read         (start_read[lane]),
      .start_discard      (start_discard[lane]),
      .read_enable        (read_enable[lane]),
      .read_address       (read_address[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .locked             (lane_locked[lane]),
      .head_known         (head_known[lane]),
      .head_good          (head_good[lane]),
      .head_complete      (head_complete[lane]),
      .head_equal         (head_equal[lane]),
      .head_older         (head_older[lane]),
      .head_beyond_next   (head_beyond_next[lane]),
      .catching_up        (catching_up[lane]),
      .head_crossing      (head_crossing[lane]),
      .release_data       (release_data[lane])
    );
  end

  // Hazards between the readers and the schedule:
  // - A reader peeks only from idle, and a release starts only a reader that is idle with its header
  //   known, so the peek and the eight release reads never share the read port. Read 0 fetches the
  //   header record again as record 0.
  // - A discard starts only from idle, after any peek has landed, and clears the header, so a peek
  //   never captures a record of a group that is being discarded.
  // - A lane that locks with an older group at its head discards it while it pauses. The pause is
  //   kept through the discard and the next peek (catching_up), because a release in that gap would
  //   leave the lane one group behind E at every later check.
  // - A lane pauses or joins only against a loaded E. A pause against the value left from reset or
  //   from before an outage holds every lane for the whole pause, because E cannot be loaded while
  //   the count stands past the load point. The lanes are then left about three groups deep and
  //   drop one frame in five for good.
  // - A lane whose pause runs out is not read and pauses no more while another lane is joined.
  //   Every release with no lane joined gives the pauses back. Without that, a lane left locked
  //   alone with its pause spent can stay one group behind E for good, with the load point
  //   always inside the discard of that group, and never join.
  // - Crossing numbers are compared modulo 4096 by subtraction, so E wraps from 4095 to 0 freely.
  //   A head group can never equal E by being 4096 crossings later, because the buffer holds four
  //   consecutive crossings and an unlocked lane drains what is left from before.
  // - The classes are one cycle old at the decision, and the head relations under them one cycle
  //   older. That is safe because E changes only at a release and at the load point, a READ lane
  //   cannot start a discard (its header is good and equal to E), and lock loss and lane reset are
  //   masked again at the decision.

  // classify the lanes
  logic class_window;
  logic wait_open;
  logic [7:0] joined_q;
  logic [7:0][5:0] pause_count_q;
  logic [7:0] lane_match;
  logic [7:0] behind;
  logic [7:0] read_class;
  logic [7:0] wait_class;
  logic [7:0] pause_class;
  logic [7:0] discard_class;

  assign class_window = spacing_q >= CLASS_POINT;
  assign wait_open = spacing_q < WAIT_END;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_match[lane] = expected_valid_q && lane_locked[lane] && head_known[lane] && head_good[lane] && head_equal[lane];
      behind[lane] = expected_valid_q && (catching_up[lane] || (head_known[lane] && head_good[lane] && ((head_equal[lane] && !head_complete[lane]) || head_older[lane])));
      read_class[lane] = lane_match[lane] && head_complete[lane];
      wait_class[lane] = joined_q[lane] && lane_match[lane] && !head_complete[lane] && wait_open;
      discard_class[lane] = joined_q[lane] && lane_locked[lane] && head_known[lane] && head_good[lane] && head_complete[lane] && head_beyond_next[lane];
      pause_class[lane] = !joined_q[lane] && lane_locked[lane] && (pause_count_q[lane] < 6'(PAUSE_LIMIT)) && behind[lane];
    end
  end

  logic [7:0] read_q;
  logic [7:0] discard_q;
  logic hold_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_q <= '0;
      discard_q <= '0;
      hold_q <= 1'b0;
    end else begin
      read_q <= read_class;
      discard_q <= discard_class;
      hold_q <= class_window && (|(wait_class | pause_class));
    end
  end

  // decide the release
  logic [7:0] read_now;
  logic [7:0] missing_now;

  assign release_now = (spacing_q >= RELEASE_POINT) && !hold_q;
  assign read_now = read_q & lane_locked & ~lane_reset;
  assign missing_now = ~read_now;
  assign start_read = {LANES{release_now}} & read_now;
  assign start_discard = {LANES{release_now}} & discard_q;

  // count cycles since the last release
  always_ff @(posedge clock) begin
    if (reset) begin
      spacing_q <= '0;
    end else if (release_now) begin
      spacing_q <= 5'd1;
    end else if (spacing_q != SPACING_END) begin
      spacing_q <= spacing_q + 5'd1;
    end
  end

  // find the first locked lane with a good header
  logic load_found;
  logic [11:0] load_crossing;

  always_comb begin
    load_found = 1'b0;
    load_crossing = expected_q;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_locked[lane] && head_known[lane] && head_good[lane]) begin
        load_found = 1'b1;
        load_crossing = head_crossing[lane];
      end
    end
  end

  // advance E at a release, or load it while no lane is joined
  // E means nothing until it has been loaded from a lane, so the readers discard groups older than
  // E, and the lanes pause and join, only after that. Otherwise a lane that locks alone loses every
  // group to a free-running E before its header can be loaded, and never joins. E is forgotten
  // when no lane is locked.
  assign load_now = (spacing_q == LOAD_POINT) && (joined_q == '0) && load_found;

  always_ff @(posedge clock) begin
    if (reset) begin
      expected_q <= '0;
      expected_valid_q <= 1'b0;
    end else begin
      if (release_now) begin
        expected_q <= expected_q + 12'd1;
      end else if (load_now) begin
        expected_q <= load_crossing;
      end
      if (lane_locked == '0) begin
        expected_valid_q <= 1'b0;
      end else if (load_now) begin
        expected_valid_q <= 1'b1;
      end
    end
  end

  // track joined lanes and their pauses
  logic [7:0][1:0] missing_run_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      joined_q <= '0;
      missing_run_q <= '0;
      pause_count_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_locked[lane] || lane_reset[lane]) begin
          joined_q[lane] <= 1'b0;
          missing_run_q[lane] <= '0;
          pause_count_q[lane] <= '0;
        end else if (release_now) begin
          if (read_now[lane]) begin
            joined_q[lane] <= 1'b1;
            missing_run_q[lane] <= '0;
          end else if (joined_q[lane]) begin
            joined_q[lane] <= missing_run_q[lane] != 2'(MISS_LIMIT - 1);
            missing_run_q[lane] <= missing_run_q[lane] + 2'd1;
            // A lane that leaves while still locked may pause once more, or a lane that has drifted
            // later than the schedule could never join again.
            if (missing_run_q[lane] == 2'(MISS_LIMIT - 1)) begin
              pause_count_q[lane] <= '0;
            end
          end else if (joined_q == '0) begin
            pause_count_q[lane] <= '0;
          end
        end else if (class_window && pause_class[lane]) begin
          pause_count_q[lane] <= pause_count_q[lane] + 6'd1;
        end
      end
    end
  end

  // register the release
  logic release_valid_q;
  logic [11:0] release_crossing_q;
  logic [7:0] release_missing_q;
  config_t release_config_q;
  logic [15:0] released_count_q;
  logic [15:0] missing_count_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid_q <= 1'b0;
      release_crossing_q <= '0;
      release_missing_q <= '0;
      release_config_q <= '0;
    end else begin
      release_valid_q <= release_now;
      if (release_now) begin
        release_crossing_q <= expected_q;
        release_missing_q <= missing_now;
        release_config_q <= live_config;
      end
    end
  end

  // count releases and missing lanes one cycle after the release
  logic [3:0] missing_lanes;

  always_comb begin
    missing_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      missing_lanes = missing_lanes + 4'(release_missing_q[lane]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      released_count_q <= '0;
      missing_count_q <= '0;
    end else if (release_valid_q) begin
      released_count_q <= released_count_q + 16'd1;
      missing_count_q <= missing_count_q + 16'(missing_lanes);
    end
  end

  // sequence the eight read cycles
  logic read_active_q;
  logic [2:0] read_count_q;
  logic data_valid_q;
  logic [2:0] data_index_q;
  logic record_valid_q;
  logic [2:0] record_index_q;
  logic [7:0] record_lane_q;
  logic [7:0][45:0] record_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_count_q <= '0;
      data_valid_q <= 1'b0;
      data_index_q <= '0;
      record_valid_q <= 1'b0;
      record_index_q <= '0;
      record_lane_q <= '0;
    end else begin
      if (release_now) begin
        read_active_q <= 1'b1;
        read_count_q <= '0;
      end else if (read_active_q) begin
        read_active_q <= read_count_q != 3'd7;
        read_count_q <= read_count_q + 3'd1;
      end
      data_valid_q <= read_active_q;
      data_index_q <= read_count_q;
      record_valid_q <= data_valid_q;
      record_index_q <= data_index_q;
      record_lane_q <= release_data;
    end
  end

  // register the read data next to the buffers
  always_ff @(posedge clock) begin
    record_q <= read_data;
  end

`ifndef SYNTHESIS
  // The reset synchronizer can power up released, so the checks wait until the reset has been
  // seen and judge no state from before it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) reset_seen_q <= 1'b1;
  end

  // check the schedule
  always_ff @(posedge clock) begin
    if (reset_seen_q && !reset && release_now) begin
      assert (!read_active_q)
        else $error("release while the readers are still busy");
    end
    if (reset_seen_q && !reset && record_valid_q) begin
      assert ((record_lane_q & release_missing_q) == '0)
        else $error("record from a lane that is marked missing");
    end
  end
`endif

  assign release_valid = release_valid_q;
  assign release_tag.crossing = release_crossing_q;
  assign release_tag.missing = release_missing_q;
  assign release_tag.cluster_window = release_config_q.cluster_window;
  assign release_tag.weight_z = release_config_q.weight_z;
  assign release_tag.weight_time = release_config_q.weight_time;
  assign release_tag.unpaired_cost = release_config_q.unpaired_cost;
  assign release_config = release_config_q;
  assign record_valid = record_valid_q;
  assign record_index = record_index_q;
  assign record = record_q;
  assign record_lane = record_lane_q;
  assign locked = lane_locked;
  assign joined = joined_q;
  assign released_count = released_count_q;
  assign missing_count = missing_count_q;

endmodule
