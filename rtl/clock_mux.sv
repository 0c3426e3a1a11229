// Test clock multiplexer

module clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // Keep each multiplexer whole with its own select inverter, so that synthesis cannot share
  // one inverter of test_mode across the die.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clock_test),
    .A2(select),
    .B1(clock_functional),
    .B2(select_n),
    .Y(clock_out)
  );

endmodule
