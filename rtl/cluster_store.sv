// Cluster store

module cluster_store (
  input  logic         clock,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // Let a write take the port over a read of the same cycle
  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(write_enable ? write_address : read_address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clock),
    .ce_in(write_enable || read_enable)
  );

endmodule
