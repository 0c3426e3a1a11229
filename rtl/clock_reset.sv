// Clocks and reset synchronizers

module clock_reset (
  input  logic       clk_core,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic [7:0] clk_rx,
  input  logic [7:0] rst_rx_n,
  output logic       core_clock,
  output logic       cfg_clock,
  output logic [7:0] rx_clock,
  output logic       core_reset,
  output logic       core_cfg_reset,
  output logic       core_port_reset,
  output logic       core_cfg_port_reset,
  output logic [7:0] core_lane_reset,
  output logic       cfg_reset,
  output logic       cfg_core_reset,
  output logic [7:0] rx_lane_reset,
  output logic [7:0] rx_core_reset,
  output logic       cfg_phase
);

  logic       divided_clock;
  logic       joint_reset;
  logic [1:0] joint_history_q;
  logic       hold_next;
  logic       hold_q;
  logic       divider_next;
  logic       divider_q;
  logic       cfg_phase_q;

  // Core clock root
  clock_mux u_core_mux (
    .clock_functional(clk_core),
    .clock_test(clk_scan),
    .select(test_mode),
    .clock_out(core_clock)
  );

  // Core domain resets
  reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_n_in(rst_core_n),
    .reset(core_reset)
  );

  reset_sync u_core_cfg_reset_sync (
    .clock(core_clock),
    .reset_n_in(rst_cfg_n),
    .reset(core_cfg_reset)
  );

  // Port copies of the core domain resets
  // They gate the east outputs. Synthesis keeps them apart from the copies above, which drive
  // the reset tree from the south centre.
  reset_sync u_core_port_reset_sync (
    .clock(core_clock),
    .reset_n_in(rst_core_n),
    .reset(core_port_reset)
  );

  reset_sync u_core_cfg_port_reset_sync (
    .clock(core_clock),
    .reset_n_in(rst_cfg_n),
    .reset(core_cfg_port_reset)
  );

  // Count the first cycles of a joint reset
  // Keep this an if statement. A four-state simulation that starts with both resets asserted
  // then clears the history while the synchronizers are still unknown, so the hold happens.
  assign joint_reset = core_reset && core_cfg_reset;

  always_ff @(posedge core_clock) begin
    if (joint_reset) begin
      joint_history_q <= {joint_history_q[0], 1'b1};
    end else begin
      joint_history_q <= 2'b00;
    end
  end

  assign hold_next = joint_reset && !joint_history_q[1];

  always_ff @(posedge core_clock) begin
    hold_q <= hold_next;
  end

  // Divide by two
  assign divider_next = hold_q ? 1'b0 : !divider_q;

  always_ff @(posedge core_clock) begin
    divider_q <= divider_next;
  end

  // Mark the core cycle that ends on a rising clk_cfg edge
  always_ff @(posedge core_clock) begin
    cfg_phase_q <= !hold_next && !divider_next;
  end

  assign cfg_phase = cfg_phase_q;

  // Generated clock root
  clock_buffer u_cfg_buffer (
    .clock_in(divider_q),
    .clock_out(divided_clock)
  );

  clock_mux u_cfg_mux (
    .clock_functional(divided_clock),
    .clock_test(clk_scan),
    .select(test_mode),
    .clock_out(cfg_clock)
  );

  // Cfg domain resets
  reset_sync u_cfg_reset_sync (
    .clock(cfg_clock),
    .reset_n_in(rst_cfg_n),
    .reset(cfg_reset)
  );

  reset_sync u_cfg_core_reset_sync (
    .clock(cfg_clock),
    .reset_n_in(rst_core_n),
    .reset(cfg_core_reset)
  );

  // Lane clocks and resets
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    clock_mux u_rx_mux (
      .clock_functional(clk_rx[lane]),
      .clock_test(clk_scan),
      .select(test_mode),
      .clock_out(rx_clock[lane])
    );

    reset_sync u_rx_lane_reset_sync (
      .clock(rx_clock[lane]),
      .reset_n_in(rst_rx_n[lane]),
      .reset(rx_lane_reset[lane])
    );

    reset_sync u_rx_core_reset_sync (
      .clock(rx_clock[lane]),
      .reset_n_in(rst_core_n),
      .reset(rx_core_reset[lane])
    );

    reset_sync u_core_lane_reset_sync (
      .clock(core_clock),
      .reset_n_in(rst_rx_n[lane]),
      .reset(core_lane_reset[lane])
    );
  end

endmodule
