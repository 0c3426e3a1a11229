// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5;
  localparam int WINDOW = 64;
  localparam int PROGRESS_STEP = 500;
  localparam int LOW_PIN_LIMIT = 10;

  logic         clk_scan;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] tracker_out;
  logic [127:0] trigger_word;
  logic         trigger_valid;
  logic [63:0]  readout_data;
  logic         readout_valid;
  logic         readout_last;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         accept_ready;
  logic         cfg_phase;

  // Hold every functional input still and keep the resets released, so that only the scan
  // inputs move.
  toulonet_pud dut (
    .clk_core        (1'b0),
    .rst_core_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .clk_rx0         (1'b0),
    .clk_rx1         (1'b0),
    .clk_rx2         (1'b0),
    .clk_rx3         (1'b0),
    .clk_rx4         (1'b0),
    .clk_rx5         (1'b0),
    .clk_rx6         (1'b0),
    .clk_rx7         (1'b0),
    .rst_rx0_n       (1'b1),
    .rst_rx1_n       (1'b1),
    .rst_rx2_n       (1'b1),
    .rst_rx3_n       (1'b1),
    .rst_rx4_n       (1'b1),
    .rst_rx5_n       (1'b1),
    .rst_rx6_n       (1'b1),
    .rst_rx7_n       (1'b1),
    .rx0_data        (32'h0),
    .rx1_data        (32'h0),
    .rx2_data        (32'h0),
    .rx3_data        (32'h0),
    .rx4_data        (32'h0),
    .rx5_data        (32'h0),
    .rx6_data        (32'h0),
    .rx7_data        (32'h0),
    .tracker_in      (256'h0),
    .tracker_out     (tracker_out),
    .trigger_word    (trigger_word),
    .trigger_valid   (trigger_valid),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_ready   (1'b0),
    .axi_awaddr      (12'h0),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_wdata       (32'h0),
    .axi_wstrb       (4'h0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_araddr      (12'h0),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .accept_valid    (1'b0),
    .accept_crossing (12'h0),
    .accept_ready    (accept_ready),
    .cfg_phase       (cfg_phase),
    .clk_scan        (clk_scan),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SE pins of every scan flop and clock gate in the netlist, as the script lists them
  `include "scan_enable_pins.svh"

  // Return the scan input bit of a shift cycle.
  // The stream is 0011 repeated, except for one walking one in a run of sixteen zeros, so that a
  // chain one or four flops off its listed length fails as well as one with the wrong polarity.
  function automatic logic stream_bit(int cycle);
    if (cycle >= 16 && cycle < 32) begin
      return cycle == 24;
    end
    return (cycle % 4) >= 2;
  endfunction

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int value;
  int longest;
  int cycles;
  int failed;
  logic expected;
  int enable_cycles;
  int enable_failures;
  int low_pins;

  initial begin
    clk_scan = 1'b0;
    scan_in = '0;

    // chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + WINDOW;
    enable_cycles = 0;
    enable_failures = 0;
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles, %0d SE pins", CHAINS,
      longest, cycles, SCAN_ENABLE_PINS);

    // shift
    // Each scan output is sampled before the rising edge, together with the new scan input.
    // After exactly the chain's length in cycles it gives back the stream, inverted when the
    // chain has an odd number of flops, because each scan flop has only its QN output.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream_bit(cycle - length[chain]) ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      scan_in = {CHAINS{stream_bit(cycle)}};
      #HALF_PERIOD;

      // Check that every SE pin is high ahead of each shift edge.
      // The hold exception of shift mode between scan flops on their D pins cites this assertion.
      shift_scan_enable_high: assert (scan_enable_pins === '1)
        enable_cycles++;
      else begin
        enable_failures++;
        low_pins = 0;
        for (int pin = 0; pin < SCAN_ENABLE_PINS; pin++) begin
          if (scan_enable_pins[pin] !== 1'b1) begin
            low_pins++;
            if (enable_failures == 1 && low_pins <= LOW_PIN_LIMIT) begin
              $display("shift_scan_enable_high: %s is %b in cycle %0d", scan_enable_pin_names[pin],
                scan_enable_pins[pin], cycle);
            end
          end
        end
        if (enable_failures == 1) begin
          $display("shift_scan_enable_high: %0d SE pins not high in cycle %0d", low_pins, cycle);
        end
      end

      clk_scan = 1'b1;
      #HALF_PERIOD;
      clk_scan = 1'b0;
      if ((cycle + 1) % PROGRESS_STEP == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= WINDOW) begin
        $display("chain %0d: %0d flops, %0s, %0d bits compared, PASS", chain, length[chain],
          length[chain][0] ? "inverting" : "non-inverting", compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong from cycle %0d, FAIL",
          chain, length[chain], length[chain][0] ? "inverting" : "non-inverting",
          compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (enable_failures == 0 && enable_cycles == cycles) begin
      $display("shift_scan_enable_high: PASS, %0d SE pins high in %0d shift cycles",
        SCAN_ENABLE_PINS, cycles);
    end else begin
      $display("shift_scan_enable_high: FAIL in %0d of %0d shift cycles", enable_failures, cycles);
    end
    if (failed > 0 || enable_failures > 0 || enable_cycles != cycles) begin
      $display("SCAN FAIL: %0d of %0d chains, scan enable low in %0d cycles", failed, CHAINS,
        enable_failures);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
