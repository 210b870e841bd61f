module ufd_receive_buffer #(
  parameter int DEPTH = 8,
  parameter int READY_FREE = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] head,
  output logic [3:0]  count,
  output logic        ready
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic [63:0] entry [DEPTH];

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [63:0] value;

    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // one-hot pointers and count
  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 4'd1;
    end else if (pop && !push) begin
      count_next = count_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count_q <= count_next;
    end
  end

  always_comb begin
    head = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head |= entry[i] & {64{read_select[i]}};
    end
  end

  assign count = count_q;

  // counts the beat arriving in this cycle as taken, since five more can follow once ready falls
  assign ready = count_next <= 4'(DEPTH - READY_FREE);

  // The checks run from a reset on and stop at the first shift, since a
  // netlist run can start from any state and shifting loads arbitrary state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count_q == 4'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count_q == 4'd0));

endmodule
