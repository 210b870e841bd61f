module ufd_dispatch_entry (
  input  logic        clk,
  input  logic        clear,
  input  logic        complete_hit,
  input  logic [19:0] complete_deadline,
  input  logic        claim_hit,
  input  logic        drop_hit,
  input  logic        drop_reload,
  input  logic        carry_hit,
  input  logic        save_hit,
  input  logic [19:0] next_deadline,
  output logic        running,
  output logic        saved,
  output logic [19:0] deadline,
  output logic [2:0]  backlog,
  output logic        carry,
  output logic [3:0]  window,
  output logic        first
);

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      saved <= 1'b0;
      deadline <= 20'd0;
      backlog <= 3'd0;
      carry <= 1'b0;
      window <= 4'd0;
      first <= 1'b1;
    end else begin
      if (claim_hit) begin
        running <= 1'b1;
        saved <= 1'b0;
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

      // the oldest pending window sets the deadline
      if (carry_hit) begin
        if (backlog > 3'd1) begin
          deadline <= next_deadline;
        end else if (complete_hit) begin
          deadline <= complete_deadline;
        end
        window <= window + 4'd1;
        first <= 1'b0;
        carry <= 1'b1;
      end else if (complete_hit && backlog == 3'd0) begin
        deadline <= complete_deadline;
      end
    end
  end

endmodule
