module ufd_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        job_done,
  input  logic        deadline_miss,
  input  logic        preemption,
  input  logic        round_dropped,
  output logic [31:0] jobs_done,
  output logic [31:0] deadline_misses,
  output logic [31:0] preemptions,
  output logic [31:0] rounds_dropped
);

  logic counter_clock;

  ufd_clock_gate u_gate (
    .clk(clk),
    .enable(job_done || deadline_miss || preemption || round_dropped || !rst_n),
    .test_enable(test_enable),
    .gated_clk(counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (!rst_n) begin
      jobs_done <= 32'd0;
      deadline_misses <= 32'd0;
      preemptions <= 32'd0;
      rounds_dropped <= 32'd0;
    end else begin
      jobs_done <= jobs_done + {31'd0, job_done};
      deadline_misses <= deadline_misses + {31'd0, deadline_miss};
      preemptions <= preemptions + {31'd0, preemption};
      rounds_dropped <= rounds_dropped + {31'd0, round_dropped};
    end
  end

endmodule
