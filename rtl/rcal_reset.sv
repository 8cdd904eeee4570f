module rcal_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  // the port reset is also the data of the core reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  output logic port_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic core_reset_n
);

  logic core_synced_n;

  // port reset: asserts at once, releases after two edges
  rcal_reset_sync u_port_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset_n  (port_reset_n)
  );

  // The core reset is port_reset_n delayed by two edges in both directions, so
  // it asserts just after an edge and never moves a macro pin between edges.
  rcal_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (port_reset_n),
    .q    (core_synced_n)
  );

  assign core_reset_n = test_mode ? rst_n : core_synced_n;

endmodule
