// Tracker bus pipeline

module tracker_pipeline (
  input  logic         clock,
  input  logic [255:0] tracker_in,
  output logic [255:0] stage_one,
  output logic [255:0] tracker_out
);

  // These flops are never reset or gated, so the bus keeps exactly two cycles of latency.
  logic [255:0] stage_one_q;
  logic [255:0] stage_two_q;

  always_ff @(posedge clock) begin
    stage_one_q <= tracker_in;
    stage_two_q <= stage_one_q;
  end

  assign stage_one = stage_one_q;
  assign tracker_out = stage_two_q;

endmodule
