module ufd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_raw,
  input  logic        test_enable,
  input  logic        syn_valid,
  output logic        syn_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] syn_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        config_valid,
  input  logic [31:0] patch_active,
  input  logic [31:0] patch_drain,
  input  logic [31:0] error_clear,
  input  logic        release_valid,
  input  logic [5:0]  release_entry,
  input  logic        release_first,
  output logic        ring_write_valid,
  output logic [8:0]  ring_write_row,
  output logic [63:0] ring_write_data,
  output logic        complete_valid,
  output logic [4:0]  complete_patch,
  output logic        round_dropped,
  output logic [31:0] patch_error
);

  import ufd_pkg::*;

  localparam int PHASE_BITS = $clog2(WINDOW_ROUNDS);

  logic ready_q;
  logic word_valid;
  logic [60:0] word;
  logic word_clock;

  logic [4:0] word_patch;
  logic [7:0] word_round;
  logic [7:0] next_round;

  logic [7:0] expected_round [PATCHES];
  logic [PHASE_BITS-1:0] phase [PATCHES];
  logic [4:0] occupancy [ENTRIES];
  logic [4:0] occupancy_kept [ENTRIES];
  logic [4:0] occupancy_freed [ENTRIES];
  logic [31:0] error_q;

  logic [31:0] hit;
  logic [31:0] write;
  logic [31:0] drop;
  logic [31:0] error_set;
  logic [31:0] window_done;
  logic [ENTRIES-1:0] release_hit;
  logic [31:0] patch_clear;
  logic state_clock;
  logic write_clock;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      ready_q <= config_valid;
      word_valid <= syn_valid && ready_q;
    end
  end

  ufd_clock_gate u_word_gate (
    .clk(clk),
    .enable(ready_q),
    .test_enable(test_enable),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= syn_data[60:0];
  end

  // The port closes as soon as the pin asserts, ahead of the first edge that
  // resets the logic behind it. The pin is used here, not the synchronized
  // reset, so that the gate does not hang on the reset tree.
  assign syn_ready = ready_q && rst_n_raw;

  // order and overflow checks, one patch each
  assign word_patch = word[60:56];
  assign word_round = word[55:48];
  assign next_round = word_round + 8'd1;

  for (genvar p = 0; p < PATCHES; p++) begin : g_check
    assign hit[p] = word_valid && word_patch == p[4:0] && patch_active[p];
    assign write[p] = hit[p] && !error_q[p] && expected_round[p] == word_round
                      && !occupancy[2*p][4] && !occupancy[2*p+1][4];
    assign drop[p] = hit[p] && !write[p];
    assign error_set[p] = hit[p] && (expected_round[p] != word_round
                                     || occupancy[2*p][4] || occupancy[2*p+1][4]);
    assign window_done[p] = write[p] && phase[p] == PHASE_BITS'(WINDOW_ROUNDS - 1);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_release
    assign release_hit[e] = release_valid && release_entry == e[5:0];
  end

  // expected round and window phase, one clock gate per patch
  for (genvar p = 0; p < PATCHES; p++) begin : g_round
    logic round_clock;
    logic [7:0] round_value;
    logic [PHASE_BITS-1:0] phase_value;

    assign patch_clear[p] = !rst_n || patch_drain[p];

    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(write[p] || patch_clear[p]),
      .test_enable(test_enable),
      .gated_clk(round_clock)
    );

    always_ff @(posedge round_clock) begin
      if (patch_clear[p]) begin
        round_value <= 8'd0;
        phase_value <= '0;
      end else begin
        round_value <= next_round;
        phase_value <= window_done[p] ? '0 : phase_value + 1'b1;
      end
    end

    assign expected_round[p] = round_value;
    assign phase[p] = phase_value;
  end

  // Every next occupancy is formed from the register alone, and the release
  // from the loader, which arrives late, only selects among them.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_occupancy
    assign occupancy_kept[e] = write[e/2] ? occupancy[e] + 5'd1 : occupancy[e];
    assign occupancy_freed[e] = release_first ? (write[e/2] ? occupancy[e] - 5'(WINDOW_ROUNDS - 2) : occupancy[e] - 5'(WINDOW_ROUNDS - 1))
                                              : (write[e/2] ? occupancy[e] - 5'(WINDOW_ROUNDS - 1) : occupancy[e] - 5'(WINDOW_ROUNDS));
  end

  // error bits and ring occupancy, clocked only when something moves
  ufd_clock_gate u_state_gate (
    .clk(clk),
    .enable(word_valid || release_valid || patch_drain != '0 || error_clear != '0 || !rst_n),
    .test_enable(test_enable),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    for (int p = 0; p < PATCHES; p++) begin
      if (patch_clear[p]) begin
        error_q[p] <= 1'b0;
      end else begin
        // A wrong round or an overflow sets the bit whatever it holds, so that
        // a set in the cycle of a clear wins. A word dropped only because the
        // bit is set sets nothing, so that it cannot undo the clear.
        error_q[p] <= (error_q[p] && !error_clear[p]) || error_set[p];
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      if (patch_clear[e/2]) begin
        occupancy[e] <= 5'd0;
      end else begin
        occupancy[e] <= release_hit[e] ? occupancy_freed[e] : occupancy_kept[e];
      end
    end
  end

  // ring write, window completion and drop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_valid <= 1'b0;
      complete_valid <= 1'b0;
      round_dropped <= 1'b0;
    end else begin
      ring_write_valid <= write != '0;
      complete_valid <= window_done != '0;
      round_dropped <= drop != '0;
    end
  end

  ufd_clock_gate u_write_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(test_enable),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    ring_write_row <= {word_patch, word_round[3:0]};
    ring_write_data <= {3'b000, word};
    complete_patch <= word_patch;
  end

  assign patch_error = error_q;

endmodule
