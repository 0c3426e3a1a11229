// AXI4-Lite register file

module axi_config
  import toulonet_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic [7:0]  locked,
  input  logic [7:0]  joined,
  input  logic [15:0] released_count,
  input  logic [15:0] missing_count,
  input  logic [15:0] lost_candidates_count,
  input  logic [15:0] lost_clusters_count,
  input  logic [15:0] absorbed_count,
  output config_t     live_config
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_IDENTITY = 10'h000;
  localparam logic [9:0] WORD_SIZE = 10'h001;
  localparam logic [9:0] WORD_LANE_OFFSET = 10'h004;
  localparam logic [9:0] WORD_COINCIDENCE_WINDOW = 10'h00C;
  localparam logic [9:0] WORD_MIN_PLANES = 10'h00D;
  localparam logic [9:0] WORD_CLUSTER_WINDOW = 10'h00E;
  localparam logic [9:0] WORD_COST_WEIGHTS = 10'h00F;
  localparam logic [9:0] WORD_UNPAIRED_COST = 10'h010;
  localparam logic [9:0] WORD_LANE_STATUS = 10'h020;
  localparam logic [9:0] WORD_RELEASED = 10'h021;
  localparam logic [9:0] WORD_MISSING = 10'h022;
  localparam logic [9:0] WORD_LOST = 10'h023;
  localparam logic [9:0] WORD_ABSORBED = 10'h024;

  localparam logic [3:0] CANDIDATES_FIELD = 4'(CANDIDATES);

  logic       register_clock;
  logic       write_take;
  logic       read_take;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [2:0] write_lane;
  logic [2:0] read_lane;
  logic       write_mapped;
  logic       read_mapped;
  logic [31:0] byte_mask;
  logic [31:0] write_old;
  logic [31:0] write_merged;
  logic [31:0] read_value;

  logic [7:0][9:0] lane_offset_q;
  logic [8:0]  coincidence_window_q;
  logic [2:0]  min_planes_q;
  logic [8:0]  cluster_window_q;
  logic [3:0]  weight_z_q;
  logic [3:0]  weight_time_q;
  logic [11:0] unpaired_cost_q;

  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // Handshakes
  assign write_take = axi_awvalid && axi_wvalid && !bvalid_q && !reset;
  assign read_take = axi_arvalid && !rvalid_q && !reset;

  assign axi_awready = write_take;
  assign axi_wready = write_take;
  assign axi_bvalid = bvalid_q && !reset;
  assign axi_bresp = bresp_q;
  assign axi_arready = !rvalid_q && !reset;
  assign axi_rvalid = rvalid_q && !reset;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;

  // Decode the write address
  assign write_word = axi_awaddr[11:2];
  assign write_lane = 3'(write_word - WORD_LANE_OFFSET);

  always_comb begin
    write_mapped = 1'b1;
    write_old = '0;
    casez (write_word)
      10'b0000_0001_??: write_old = 32'(lane_offset_q[write_lane]);
      10'b0000_0010_??: write_old = 32'(lane_offset_q[write_lane]);
      WORD_COINCIDENCE_WINDOW: write_old = 32'(coincidence_window_q);
      WORD_MIN_PLANES: write_old = 32'(min_planes_q);
      WORD_CLUSTER_WINDOW: write_old = 32'(cluster_window_q);
      WORD_COST_WEIGHTS: write_old = {20'd0, weight_time_q, 4'd0, weight_z_q};
      WORD_UNPAIRED_COST: write_old = 32'(unpaired_cost_q);
      default: write_mapped = 1'b0;
    endcase
  end

  // Apply the byte strobes
  assign byte_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  assign write_merged = (axi_wdata & byte_mask) | (write_old & ~byte_mask);

  // Write response
  always_ff @(posedge clock) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
    end else if (write_take) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // Register file
  // The gate opens on every taken write and throughout reset, and each register still
  // checks its own address because the gate is shared.
  clock_gate u_gate (
    .clock(clock),
    .enable(write_take || reset),
    .test_enable(scan_en),
    .gated_clock(register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (reset) begin
      lane_offset_q <= '0;
      coincidence_window_q <= 9'd164;
      min_planes_q <= 3'd3;
      cluster_window_q <= 9'd295;
      weight_z_q <= 4'd4;
      weight_time_q <= 4'd2;
      unpaired_cost_q <= 12'd1000;
    end else if (write_take) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (write_word == WORD_LANE_OFFSET + 10'(lane)) begin
          lane_offset_q[lane] <= write_merged[9:0];
        end
      end
      if (write_word == WORD_COINCIDENCE_WINDOW) begin
        coincidence_window_q <= write_merged[8:0];
      end
      if (write_word == WORD_MIN_PLANES) begin
        min_planes_q <= write_merged[2:0];
      end
      if (write_word == WORD_CLUSTER_WINDOW) begin
        cluster_window_q <= write_merged[8:0];
      end
      if (write_word == WORD_COST_WEIGHTS) begin
        weight_z_q <= write_merged[3:0];
        weight_time_q <= write_merged[11:8];
      end
      if (write_word == WORD_UNPAIRED_COST) begin
        unpaired_cost_q <= write_merged[11:0];
      end
    end
  end

  // Decode the read address
  assign read_word = axi_araddr[11:2];
  assign read_lane = 3'(read_word - WORD_LANE_OFFSET);

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    casez (read_word)
      WORD_IDENTITY: read_value = IDENTITY;
      WORD_SIZE: read_value = 32'(CANDIDATES_FIELD);
      10'b0000_0001_??: read_value = 32'(lane_offset_q[read_lane]);
      10'b0000_0010_??: read_value = 32'(lane_offset_q[read_lane]);
      WORD_COINCIDENCE_WINDOW: read_value = 32'(coincidence_window_q);
      WORD_MIN_PLANES: read_value = 32'(min_planes_q);
      WORD_CLUSTER_WINDOW: read_value = 32'(cluster_window_q);
      WORD_COST_WEIGHTS: read_value = {20'd0, weight_time_q, 4'd0, weight_z_q};
      WORD_UNPAIRED_COST: read_value = 32'(unpaired_cost_q);
      WORD_LANE_STATUS: read_value = {16'd0, joined, locked};
      WORD_RELEASED: read_value = {16'd0, released_count};
      WORD_MISSING: read_value = {16'd0, missing_count};
      WORD_LOST: read_value = {lost_clusters_count, lost_candidates_count};
      WORD_ABSORBED: read_value = {16'd0, absorbed_count};
      default: read_mapped = 1'b0;
    endcase
  end

  // Read response
  always_ff @(posedge clock) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESPONSE_OKAY;
      rdata_q <= '0;
    end else if (read_take) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
      rdata_q <= read_value;
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // Live configuration
  assign live_config.lane_offset = lane_offset_q;
  assign live_config.coincidence_window = coincidence_window_q;
  assign live_config.min_planes = min_planes_q;
  assign live_config.cluster_window = cluster_window_q;
  assign live_config.weight_z = weight_z_q;
  assign live_config.weight_time = weight_time_q;
  assign live_config.unpaired_cost = unpaired_cost_q;

endmodule
