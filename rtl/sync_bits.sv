// Level synchronizer

module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // First stage takes the foreign signal with nothing in front of it
  always_ff @(posedge clock) begin
    stage1_q <= data_in;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
