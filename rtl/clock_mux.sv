// Test clock multiplexer

module clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? clock_test : clock_functional;

endmodule
