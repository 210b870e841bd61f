module ufd_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic released;
  logic test_rst_n;

  ufd_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_raw),
    .d(1'b1),
    .q(released)
  );

  // The tester's reset passes one register before the reset tree, so that no
  // path runs from the pin through the whole tree in one cycle. The register is
  // a scan flop, so the tester controls the reset from the pin or the chain.
  always_ff @(posedge clk) begin
    test_rst_n <= rst_n_raw;
  end

  assign rst_n = test_mode ? test_rst_n : released;

endmodule
