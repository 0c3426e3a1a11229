// Toulonet-PUD top level

module toulonet_pud
  import toulonet_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         clk_rx4,
  input  logic         clk_rx5,
  input  logic         clk_rx6,
  input  logic         clk_rx7,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         rst_rx4_n,
  input  logic         rst_rx5_n,
  input  logic         rst_rx6_n,
  input  logic         rst_rx7_n,
  input  logic [31:0]  rx0_data,
  input  logic [31:0]  rx1_data,
  input  logic [31:0]  rx2_data,
  input  logic [31:0]  rx3_data,
  input  logic [31:0]  rx4_data,
  input  logic [31:0]  rx5_data,
  input  logic [31:0]  rx6_data,
  input  logic [31:0]  rx7_data,

  input  logic [255:0] tracker_in,
  output logic [255:0] tracker_out,

  output logic [127:0] trigger_word,
  output logic         trigger_valid,
  output logic [63:0]  readout_data,
  output logic         readout_valid,
  output logic         readout_last,
  input  logic         readout_ready,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         accept_valid,
  input  logic [11:0]  accept_crossing,
  output logic         accept_ready,
  output logic         cfg_phase,

  input  logic         clk_scan,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // lane pins as arrays
  logic [7:0] lane_clock_pin;
  logic [7:0] lane_reset_pin_n;
  logic [7:0][31:0] lane_data;

  assign lane_clock_pin = {clk_rx7, clk_rx6, clk_rx5, clk_rx4, clk_rx3, clk_rx2, clk_rx1, clk_rx0};
  assign lane_reset_pin_n = {rst_rx7_n, rst_rx6_n, rst_rx5_n, rst_rx4_n, rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign lane_data = {rx7_data, rx6_data, rx5_data, rx4_data, rx3_data, rx2_data, rx1_data, rx0_data};

  // clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic [7:0] rx_clock;
  logic core_reset;
  logic core_cfg_reset;
  logic core_port_reset;
  logic core_cfg_port_reset;
  logic [7:0] core_lane_reset;
  logic cfg_reset;
  logic cfg_core_reset;
  logic [7:0] rx_lane_reset;
  logic [7:0] rx_core_reset;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .clk_rx          (lane_clock_pin),
    .rst_rx_n        (lane_reset_pin_n),
    .core_clock      (core_clock),
    .cfg_clock       (cfg_clock),
    .rx_clock        (rx_clock),
    .core_reset      (core_reset),
    .core_cfg_reset  (core_cfg_reset),
    .core_port_reset (core_port_reset),
    .core_cfg_port_reset (core_cfg_port_reset),
    .core_lane_reset (core_lane_reset),
    .cfg_reset       (cfg_reset),
    .cfg_core_reset  (cfg_core_reset),
    .rx_lane_reset   (rx_lane_reset),
    .rx_core_reset   (rx_core_reset),
    .cfg_phase       (cfg_phase)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register file
  config_t live_config;
  logic [7:0] lane_locked;
  logic [7:0] lane_joined;
  logic [15:0] released_count;
  logic [15:0] missing_count;
  logic [15:0] lost_candidates_count;
  logic [15:0] lost_clusters_count;
  logic [15:0] absorbed_count;

  axi_config u_axi (
    .clock                 (cfg_clock),
    .reset                 (cfg_reset),
    .scan_en               (scan_en),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wvalid            (axi_wvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arvalid           (axi_arvalid),
    .axi_rready            (axi_rready),
    .locked                (lane_locked),
    .joined                (lane_joined),
    .released_count        (released_count),
    .missing_count         (missing_count),
    .lost_candidates_count (lost_candidates_count),
    .lost_clusters_count   (lost_clusters_count),
    .absorbed_count        (absorbed_count),
    .axi_awready           (axi_awready),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rvalid            (axi_rvalid),
    .live_config           (live_config)
  );

  // lanes
  logic [7:0][5:0] write_pointer_gray;
  logic [7:0][5:0] read_pointer_gray;
  logic [7:0] lane_locked_async;
  logic [7:0] read_enable;
  logic [7:0][4:0] read_address;
  logic [7:0][45:0] read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic write_enable;
    logic [4:0] write_address;
    logic [45:0] write_data;

    lane_receiver u_receiver (
      .clock              (rx_clock[lane]),
      .reset              (rx_lane_reset[lane] | rx_core_reset[lane]),
      .rx_data            (lane_data[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_pointer_gray (write_pointer_gray[lane]),
      .locked             (lane_locked_async[lane])
    );

    lane_buffer u_buffer (
      .write_clock   (rx_clock[lane]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clock    (core_clock),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_data     (read_data[lane])
    );
  end

  // deskew
  logic release_valid;
  tag_t release_tag;
  config_t release_config;
  logic record_valid;
  logic [2:0] record_index;
  logic [7:0][45:0] record;
  logic [7:0] record_lane;

  deskew u_deskew (
    .clock              (core_clock),
    .reset              (core_reset),
    .lane_reset         (core_lane_reset),
    .live_config        (live_config),
    .write_pointer_gray (write_pointer_gray),
    .locked_async       (lane_locked_async),
    .read_data          (read_data),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_pointer_gray  (read_pointer_gray),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .release_config     (release_config),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record             (record),
    .record_lane        (record_lane),
    .locked             (lane_locked),
    .joined             (lane_joined),
    .released_count     (released_count),
    .missing_count      (missing_count)
  );

  // cluster store ports
  logic store_write;
  logic [7:0] store_address;
  logic [127:0] store_word_a;
  logic [127:0] store_word_b;
  logic store_read;
  logic [7:0] store_read_address;
  logic [1:0][127:0] store_read_data;
  logic [1:0][127:0] store_write_data;

  assign store_write_data = {store_word_b, store_word_a};

  // arms
  logic [1:0] cluster_valid;
  cluster_t [1:0][CLUSTERS-1:0] arm_clusters;
  tag_t [1:0] arm_tag;
  arm_summary_t [1:0] arm_summary;

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    logic built_valid;
    candidate_t [CANDIDATES-1:0] built_candidates;
    tag_t built_tag;
    logic [4:0] built_lost;
    logic sorted_valid;
    candidate_t [CANDIDATES-1:0] sorted_candidates;
    tag_t sorted_tag;
    logic [4:0] sorted_lost;

    candidate_builder #(.ARM(arm)) u_builder (
      .clock               (core_clock),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .release_valid       (release_valid),
      .release_tag         (release_tag),
      .release_config      (release_config),
      .record_valid        (record_valid),
      .record_index        (record_index),
      .record              (record[4*arm +: 4]),
      .record_lane         (record_lane[4*arm +: 4]),
      .out_valid           (built_valid),
      .out_candidates      (built_candidates),
      .out_tag             (built_tag),
      .out_candidates_lost (built_lost)
    );

    sorting_network u_sort (
      .clock          (core_clock),
      .reset          (core_reset),
      .in_valid       (built_valid),
      .in_candidates  (built_candidates),
      .in_tag         (built_tag),
      .in_lost        (built_lost),
      .out_valid      (sorted_valid),
      .out_candidates (sorted_candidates),
      .out_tag        (sorted_tag),
      .out_lost       (sorted_lost)
    );

    clusterer u_cluster (
      .clock         (core_clock),
      .reset         (core_reset),
      .in_valid      (sorted_valid),
      .in_candidates (sorted_candidates),
      .in_tag        (sorted_tag),
      .in_lost       (sorted_lost),
      .out_valid     (cluster_valid[arm]),
      .out_clusters  (arm_clusters[arm]),
      .out_tag       (arm_tag[arm]),
      .out_summary   (arm_summary[arm])
    );

    cluster_store u_store (
      .clock         (core_clock),
      .write_enable  (store_write),
      .write_address (store_address),
      .write_data    (store_write_data[arm]),
      .read_enable   (store_read),
      .read_address  (store_read_address),
      .read_data     (store_read_data[arm])
    );
  end

  // tracker bus
  logic [255:0] tracker_stage_one;

  tracker_pipeline u_tracker (
    .clock       (core_clock),
    .tracker_in  (tracker_in),
    .stage_one   (tracker_stage_one),
    .tracker_out (tracker_out)
  );

  // vertex hypotheses
  logic [11:0] lookup_crossing;
  logic [HYPOTHESES-1:0][29:0] hypotheses;
  logic hypotheses_found;

  vertex_tap u_vertex_tap (
    .clock           (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .tracker_word    (tracker_stage_one),
    .lookup_crossing (lookup_crossing),
    .hypotheses      (hypotheses),
    .found           (hypotheses_found)
  );

  // matcher
  logic match_valid;
  logic [79:0] match_pairs;
  logic [14:0] match_cost;
  logic match_no_hypotheses;
  tag_t match_tag;
  cluster_t [CLUSTERS-1:0] match_clusters_a;
  cluster_t [CLUSTERS-1:0] match_clusters_b;
  arm_summary_t match_summary_a;
  arm_summary_t match_summary_b;

  matcher u_matcher (
    .clock             (core_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .in_valid          (cluster_valid[0]),
    .clusters_a        (arm_clusters[0]),
    .clusters_b        (arm_clusters[1]),
    .in_tag            (arm_tag[0]),
    .summary_a         (arm_summary[0]),
    .summary_b         (arm_summary[1]),
    .hypotheses        (hypotheses),
    .found             (hypotheses_found),
    .lookup_crossing   (lookup_crossing),
    .out_valid         (match_valid),
    .out_pairs         (match_pairs),
    .out_cost          (match_cost),
    .out_no_hypotheses (match_no_hypotheses),
    .out_tag           (match_tag),
    .out_clusters_a    (match_clusters_a),
    .out_clusters_b    (match_clusters_b),
    .out_summary_a     (match_summary_a),
    .out_summary_b     (match_summary_b)
  );

  // trigger word and store writes
  logic trigger_valid_q;

  trigger_output u_trigger (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .in_valid              (match_valid),
    .in_pairs              (match_pairs),
    .in_cost               (match_cost),
    .in_no_hypotheses      (match_no_hypotheses),
    .in_tag                (match_tag),
    .in_clusters_a         (match_clusters_a),
    .in_clusters_b         (match_clusters_b),
    .in_summary_a          (match_summary_a),
    .in_summary_b          (match_summary_b),
    .trigger_word          (trigger_word),
    .trigger_valid         (trigger_valid_q),
    .store_write           (store_write),
    .store_address         (store_address),
    .store_word_a          (store_word_a),
    .store_word_b          (store_word_b),
    .lost_candidates_count (lost_candidates_count),
    .lost_clusters_count   (lost_clusters_count),
    .absorbed_count        (absorbed_count)
  );

  // no trigger while the core is in reset
  assign trigger_valid = trigger_valid_q & ~core_port_reset;

  // readout
  readout u_readout (
    .core_clock         (core_clock),
    .cfg_clock          (cfg_clock),
    .core_reset         (core_reset | core_cfg_reset),
    .store_reset        (core_reset),
    .cfg_reset          (cfg_reset | cfg_core_reset),
    .port_reset         (core_port_reset | core_cfg_port_reset),
    .scan_en            (scan_en),
    .accept_valid       (accept_valid),
    .accept_crossing    (accept_crossing),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_crossing     (store_word_a[127:116]),
    .read_data_a        (store_read_data[0]),
    .read_data_b        (store_read_data[1]),
    .readout_ready      (readout_ready),
    .accept_ready       (accept_ready),
    .store_read         (store_read),
    .store_read_address (store_read_address),
    .readout_data       (readout_data),
    .readout_valid      (readout_valid),
    .readout_last       (readout_last)
  );

  // check the central trigger's latency budget on every released crossing
  logic [15:0] cycle_q;
  logic [3:0][15:0] release_cycle_q;
  logic [3:0][11:0] release_crossing_q;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 16'd1;
    end
    if (release_valid) begin
      release_cycle_q[release_tag.crossing[1:0]] <= cycle_q;
      release_crossing_q[release_tag.crossing[1:0]] <= release_tag.crossing;
    end
  end

`ifndef SYNTHESIS
  // The reset synchronizer can power up released, so the checks wait until the reset has been
  // seen and judge no state from before it.
  logic core_reset_seen_q = 1'b0;

  always_ff @(posedge core_clock) begin
    if (core_reset) core_reset_seen_q <= 1'b1;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset_seen_q && !core_reset && trigger_valid_q &&
        release_crossing_q[trigger_word[117:116]] == trigger_word[127:116]) begin
      assert (16'(cycle_q - release_cycle_q[trigger_word[117:116]]) <= 16'(LATENCY_LIMIT))
        else $error("crossing %0d took more than %0d cycles from release to trigger word", trigger_word[127:116], LATENCY_LIMIT);
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset_seen_q && !core_reset && cluster_valid[0] != cluster_valid[1]) begin
      assert (0)
        else $error("the two arms finished a crossing in different cycles");
    end
  end
`endif

endmodule
