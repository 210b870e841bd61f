module ufd_clock_mux (
  input  logic rst_n,
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  input  logic func_enable,
  input  logic test_enable,
  output logic test_active,
  output logic clk_out
);

  logic func_sample;
  logic func_on;
  logic test_sample;
  logic test_on;
  logic func_gated;
  logic test_gated;
  logic test_branch;

  // functional branch, open after reset
  always_ff @(posedge func_clk or negedge rst_n) begin
    if (!rst_n) begin
      func_sample <= 1'b1;
    end else begin
      func_sample <= !select && !test_on;
    end
  end

  always_ff @(negedge func_clk or negedge rst_n) begin
    if (!rst_n) begin
      func_on <= 1'b1;
    end else begin
      func_on <= func_sample;
    end
  end

  // test branch
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_sample <= 1'b0;
    end else begin
      test_sample <= select && !func_on;
    end
  end

  always_ff @(negedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_on <= 1'b0;
    end else begin
      test_on <= test_sample;
    end
  end

  // the divider runs while the test branch is open; the first sampling stage
  // stays out of it, since it can be caught between levels
  assign test_active = test_on;

  // gates and output
  ufd_clock_gate u_func_gate (
    .clk(func_clk),
    .enable(func_on & func_enable),
    .test_enable(1'b0),
    .gated_clk(func_gated)
  );

  ufd_clock_gate u_test_gate (
    .clk(test_clk),
    .enable(test_on & test_enable),
    .test_enable(1'b0),
    .gated_clk(test_gated)
  );

  // a reset can stop the phase high with the gate's latch open, so test_on cuts the branch as well
  AND2x2_ASAP7_75t_R u_test_cut (
    .Y(test_branch),
    .A(test_gated),
    .B(test_on)
  );

  OR2x2_ASAP7_75t_R u_output (
    .Y(clk_out),
    .A(func_gated),
    .B(test_branch)
  );

endmodule
