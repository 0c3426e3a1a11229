// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic reset_q;

  // Synchronize the pin level
  always_ff @(posedge clock) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  // Drive the domain's reset tree from an ordinary flop
  always_ff @(posedge clock) begin
    reset_q <= !stage2_q;
  end

  assign reset = reset_q;

endmodule
