// Four-state reset check
`timescale 1ns/10fs

module four_state_tb;

  localparam int CONTROLS = 12;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic [7:0] clk_rx = '0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] rst_rx_n = '0;

  // idle inputs
  logic [31:0] rx_data [8];
  logic [255:0] tracker_in = '0;
  logic readout_ready = 1'b1;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;
  logic accept_valid = 1'b0;
  logic [11:0] accept_crossing = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs
  logic [255:0] tracker_out;
  logic [127:0] trigger_word;
  logic trigger_valid;
  logic [63:0] readout_data;
  logic readout_valid;
  logic readout_last;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic accept_ready;
  logic cfg_phase;
  logic [15:0] scan_out;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      rx_data[lane] = '0;
    end
  end

  toulonet_pud dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .clk_rx0         (clk_rx[0]),
    .clk_rx1         (clk_rx[1]),
    .clk_rx2         (clk_rx[2]),
    .clk_rx3         (clk_rx[3]),
    .clk_rx4         (clk_rx[4]),
    .clk_rx5         (clk_rx[5]),
    .clk_rx6         (clk_rx[6]),
    .clk_rx7         (clk_rx[7]),
    .rst_rx0_n       (rst_rx_n[0]),
    .rst_rx1_n       (rst_rx_n[1]),
    .rst_rx2_n       (rst_rx_n[2]),
    .rst_rx3_n       (rst_rx_n[3]),
    .rst_rx4_n       (rst_rx_n[4]),
    .rst_rx5_n       (rst_rx_n[5]),
    .rst_rx6_n       (rst_rx_n[6]),
    .rst_rx7_n       (rst_rx_n[7]),
    .rx0_data        (rx_data[0]),
    .rx1_data        (rx_data[1]),
    .rx2_data        (rx_data[2]),
    .rx3_data        (rx_data[3]),
    .rx4_data        (rx_data[4]),
    .rx5_data        (rx_data[5]),
    .rx6_data        (rx_data[6]),
    .rx7_data        (rx_data[7]),
    .tracker_in      (tracker_in),
    .tracker_out     (tracker_out),
    .trigger_word    (trigger_word),
    .trigger_valid   (trigger_valid),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_ready   (readout_ready),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .accept_valid    (accept_valid),
    .accept_crossing (accept_crossing),
    .accept_ready    (accept_ready),
    .cfg_phase       (cfg_phase),
    .clk_scan        (clk_scan),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // settings
  real core_period;
  real scan_period;
  real rx_period [8];
  real reset_length;
  int settle_cycles;
  int check_cycles;

  function automatic real period_of(input string port);
    real value;
    if (!$value$plusargs({port, "_ns=%f"}, value)) begin
      $fatal(1, "no +%s_ns given", port);
    end
    if (value <= 0.0) begin
      $fatal(1, "+%s_ns=%f is not a period", port, value);
    end
    return value;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_period = period_of("clk_core");
    scan_period = period_of("clk_scan");
    for (int lane = 0; lane < 8; lane++) begin
      rx_period[lane] = period_of($sformatf("clk_rx%0d", lane));
    end
    if (!$value$plusargs("reset_ns=%f", reset_length)) begin
      $fatal(1, "no +reset_ns given");
    end
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 0;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 400;
  end

  // run the clocks
  // Each lane starts at its own phase, as for clocks that are asynchronous to each other.
  initial begin
    #0;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0;
    forever begin
      #(scan_period / 2.0) clk_scan = ~clk_scan;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #0;
      #(0.137 + 0.371 * lane);
      forever begin
        #(rx_period[lane] / 2.0) clk_rx[lane] = ~clk_rx[lane];
      end
    end
  end

  // control outputs
  string control_name [CONTROLS];
  int control_width [CONTROLS];

  initial begin
    control_name[0] = "trigger_valid";
    control_name[1] = "readout_valid";
    control_name[2] = "readout_last";
    control_name[3] = "axi_awready";
    control_name[4] = "axi_wready";
    control_name[5] = "axi_bvalid";
    control_name[6] = "axi_bresp";
    control_name[7] = "axi_arready";
    control_name[8] = "axi_rvalid";
    control_name[9] = "axi_rresp";
    control_name[10] = "accept_ready";
    control_name[11] = "cfg_phase";
    for (int i = 0; i < CONTROLS; i++) begin
      control_width[i] = 1;
    end
    control_width[6] = 2;
    control_width[9] = 2;
  end

  function automatic logic [1:0] control_bits(input int i);
    case (i)
      0: return {1'b0, trigger_valid};
      1: return {1'b0, readout_valid};
      2: return {1'b0, readout_last};
      3: return {1'b0, axi_awready};
      4: return {1'b0, axi_wready};
      5: return {1'b0, axi_bvalid};
      6: return axi_bresp;
      7: return {1'b0, axi_arready};
      8: return {1'b0, axi_rvalid};
      9: return axi_rresp;
      10: return {1'b0, accept_ready};
      default: return {1'b0, cfg_phase};
    endcase
  endfunction

  function automatic bit control_unknown(input int i);
    logic [1:0] value;
    value = control_bits(i);
    return (control_width[i] == 2) ? $isunknown(value) : $isunknown(value[0]);
  endfunction

  function automatic string control_text(input int i, input logic [1:0] value);
    string text;
    if (control_width[i] == 2) begin
      text = $sformatf("%b", value);
    end else begin
      text = $sformatf("%b", value[0]);
    end
    return text;
  endfunction

  // checking state
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_total = 0;
  bit seen_unknown [CONTROLS];
  realtime first_unknown_time [CONTROLS];
  int first_unknown_cycle [CONTROLS];
  logic [1:0] first_unknown_value [CONTROLS];
  realtime known_since [CONTROLS];

  // track when each output became known
  always @(negedge clk_core) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown(i)) begin
        known_since[i] = -1.0;
      end else if (known_since[i] < 0.0) begin
        known_since[i] = $realtime;
      end
    end
  end

  // check every core cycle between the edges
  always @(negedge clk_core) begin
    if (checking) begin
      cycle++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_unknown(i)) begin
          unknown_total++;
          if (!seen_unknown[i]) begin
            seen_unknown[i] = 1'b1;
            first_unknown_time[i] = $realtime;
            first_unknown_cycle[i] = cycle;
            first_unknown_value[i] = control_bits(i);
            $display("X at %t, cycle %0d after the check started: %s = %s", $realtime, cycle, control_name[i],
                     control_text(i, first_unknown_value[i]));
          end
        end
      end
      if (cycle % 100 == 0) begin
        $display("checked %0d core cycles, %0d unknown samples so far", cycle, unknown_total);
      end
    end
  end

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) count++;
    end
    return count;
  endfunction

  // sequence
  initial begin : main
    realtime release_time;
    int failures;

    for (int i = 0; i < CONTROLS; i++) begin
      seen_unknown[i] = 1'b0;
      known_since[i] = -1.0;
    end
    #0;
    $display("clk_core %0.4f ns, clk_scan %0.4f ns, clk_rx0..7 %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f ns",
             core_period, scan_period, rx_period[0], rx_period[1], rx_period[2], rx_period[3], rx_period[4],
             rx_period[5], rx_period[6], rx_period[7]);
    $display("control outputs checked (%0d): %s %s %s %s %s %s %s %s %s %s %s %s", CONTROLS,
             control_name[0], control_name[1], control_name[2], control_name[3], control_name[4], control_name[5],
             control_name[6], control_name[7], control_name[8], control_name[9], control_name[10], control_name[11]);

    // hold every reset from time zero
    $display("every reset asserted from 0 ns for %0.3f ns", reset_length);
    #(reset_length);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_rx_n = '1;
    release_time = $realtime;
    $display("every reset released at %t", release_time);

    // check from the first core edge after release
    // The synchronizers hold the logic in reset for three more cycles of each clock, and the
    // outputs must already be known then, so no settling time is taken by default.
    repeat (settle_cycles + 1) @(posedge clk_core);
    $display("checking from %t (first core edge after release, plus %0d) for %0d core cycles", $realtime,
             settle_cycles, check_cycles);
    checking = 1'b1;
    wait (cycle == check_cycles);
    checking = 1'b0;

    // report
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (seen_unknown[i]) begin
        failures++;
        $display("FIRST X %-14s at %0.3f ns (cycle %0d), value %s", control_name[i], first_unknown_time[i],
                 first_unknown_cycle[i], control_text(i, first_unknown_value[i]));
      end else begin
        $display("known   %-14s from %0.3f ns", control_name[i], known_since[i]);
      end
    end
    $display({"data outputs with unknown bits at the end (not checked): trigger_word %0d, ",
              "readout_data %0d, axi_rdata %0d, tracker_out %0d, scan_out %0d"},
             unknown_bits(256'(trigger_word), 128), unknown_bits(256'(readout_data), 64),
             unknown_bits(256'(axi_rdata), 32), unknown_bits(tracker_out, 256), unknown_bits(256'(scan_out), 16));
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d control outputs known in every one of %0d core cycles", CONTROLS, check_cycles);
      $finish;
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown, %0d unknown samples", failures, CONTROLS,
               unknown_total);
      $fatal(1, "unknown control outputs after reset");
    end
  end

endmodule
