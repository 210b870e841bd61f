module ufd_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  ufd_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_raw),
    .d(1'b1),
    .q(released)
  );

  // the tester drives the reset directly in test mode
  assign rst_n = test_mode ? rst_n_raw : released;

endmodule
