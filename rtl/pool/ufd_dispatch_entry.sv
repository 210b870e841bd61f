module ufd_dispatch_entry (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       clear,
  input  logic       complete_hit,
  input  logic       claim_hit,
  input  logic       release_hit,
  input  logic       release_reload,
  input  logic       drop_hit,
  input  logic       drop_reload,
  input  logic       carry_hit,
  input  logic       save_hit,
  output logic       running,
  output logic       saved,
  output logic [2:0] backlog,
  output logic       carry,
  output logic [3:0] window,
  output logic       first
);

  logic entry_clock;

  ufd_clock_gate u_gate (
    .clk(clk),
    .enable(clear || complete_hit || claim_hit || release_hit || drop_hit || carry_hit || save_hit),
    .test_enable(test_enable),
    .gated_clk(entry_clock)
  );

  // the deadline of the oldest pending window is the patch's window slot that window[1:0] selects
  always_ff @(posedge entry_clock) begin
    if (clear) begin
      running <= 1'b0;
      saved <= 1'b0;
      backlog <= 3'd0;
      carry <= 1'b0;
      window <= 4'd0;
      first <= 1'b1;
    end else begin
      if (claim_hit) begin
        running <= 1'b1;
        saved <= 1'b0;
      end else if (release_hit) begin
        running <= 1'b0;
        saved <= release_reload;
      end else if (drop_hit) begin
        running <= 1'b0;
        saved <= drop_reload;
      end else if (carry_hit) begin
        running <= 1'b0;
      end else if (save_hit) begin
        running <= 1'b0;
        saved <= 1'b1;
      end

      backlog <= backlog + {2'd0, complete_hit} - {2'd0, carry_hit};

      if (carry_hit) begin
        window <= window + 4'd1;
        first <= 1'b0;
        carry <= 1'b1;
      end
    end
  end

endmodule
