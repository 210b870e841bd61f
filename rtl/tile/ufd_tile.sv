module ufd_tile
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dn_valid,
  output logic        dn_ready,
  input  logic [63:0] dn_data,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // saved state layout
  localparam int STEPS_BASE = 0;
  localparam int DEFECT_BASE = STEPS_BASE + 8;
  localparam int ACTIVE_BASE = DEFECT_BASE + VERTICES;
  localparam int EDGE_BASE = ACTIVE_BASE + VERTICES;
  localparam int PARENT_BASE = EDGE_BASE + 2 * EDGES;
  localparam int PARITY_BASE = PARENT_BASE + PTR_BITS * (VERTICES + 1);
  localparam int BOUNDARY_BASE = PARITY_BASE + VERTICES + 1;

  logic reset_n;

  logic idle;
  logic job_start;
  logic defect_write;
  logic [1:0] defect_beat;
  logic [63:0] defect_data;
  logic reload_start;
  logic reload_last;
  logic preempt;
  logic check_type;
  logic answer_start;
  logic save_start;
  logic answer_done;

  logic grow;
  logic scan_start;
  logic peel_start;
  logic peel_leaf;
  logic peel_apply;
  logic any_active;
  logic any_forest;
  logic merge_busy;
  logic scan_busy;
  logic union_busy;

  logic find_valid;
  logic [EDGE_BITS-1:0] find_edge;
  logic [SELECT_BITS-1:0] find_low;
  logic [SELECT_BITS-1:0] find_high;
  logic hold;
  logic forest_write;
  logic [EDGE_BITS-1:0] forest_edge;
  logic activity_write;
  logic [VERTICES-1:0] activity_member;
  logic activity_value;

  logic [EDGES-1:0] forest;
  logic [EDGES-1:0] new_edge;
  logic [EDGES-1:0] remove;
  logic [VERTICES-1:0] defect;
  logic [VERTICES-1:0] active;
  logic [VERTICES-1:0] defect_peeled;
  logic [QUBITS-1:0] frame_delta;
  logic [CHECKS-1:0] carry;

  logic state_shift;
  logic [63:0] state_inject;
  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] state_shifted;

  // scan inserted after synthesis
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  ufd_link_interface u_link (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .dn_valid(dn_valid),
    .dn_ready(dn_ready),
    .dn_data(dn_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .idle(idle),
    .job_start(job_start),
    .defect_write(defect_write),
    .defect_beat(defect_beat),
    .defect_data(defect_data),
    .reload_start(reload_start),
    .reload_last(reload_last),
    .preempt(preempt),
    .check_type(check_type),
    .answer_start(answer_start),
    .save_start(save_start),
    .answer_done(answer_done),
    .frame_delta(frame_delta),
    .carry(carry),
    .state_low(state[63:0]),
    .state_shift(state_shift),
    .state_inject(state_inject)
  );

  ufd_job_control u_control (
    .clk(clk),
    .reset_n(reset_n),
    .job_start(job_start),
    .defect_write(defect_write),
    .defect_beat(defect_beat),
    .reload_start(reload_start),
    .reload_last(reload_last),
    .preempt(preempt),
    .answer_done(answer_done),
    .idle(idle),
    .answer_start(answer_start),
    .save_start(save_start),
    .any_active(any_active),
    .merge_busy(merge_busy),
    .any_forest(any_forest),
    .grow(grow),
    .scan_start(scan_start),
    .peel_start(peel_start),
    .peel_leaf(peel_leaf),
    .peel_apply(peel_apply),
    .state_shift(state_shift),
    .steps_shift_in(state_shifted[STEPS_BASE +: 8]),
    .steps(state[STEPS_BASE +: 8])
  );

  ufd_growth_array u_growth (
    .clk(clk),
    .scan_en(scan_en),
    .check_type(check_type),
    .job_start(job_start),
    .grow(grow),
    .active(active),
    .forest_write(forest_write),
    .forest_edge(forest_edge),
    .peel_apply(peel_apply),
    .peel_remove(remove),
    .state_shift(state_shift),
    .state_shift_in(state_shifted[EDGE_BASE +: 2*EDGES]),
    .edge_state(state[EDGE_BASE +: 2*EDGES]),
    .forest(forest),
    .new_edge(new_edge),
    .any_forest(any_forest)
  );

  ufd_vertex_array u_vertex (
    .clk(clk),
    .scan_en(scan_en),
    .defect_write(defect_write),
    .defect_beat(defect_beat),
    .defect_data(defect_data),
    .activity_write(activity_write),
    .activity_member(activity_member),
    .activity_value(activity_value),
    .peel_apply(peel_apply),
    .defect_peeled(defect_peeled),
    .state_shift(state_shift),
    .defect_shift_in(state_shifted[DEFECT_BASE +: VERTICES]),
    .active_shift_in(state_shifted[ACTIVE_BASE +: VERTICES]),
    .defect(defect),
    .active(active),
    .any_active(any_active)
  );

  ufd_edge_scan u_scan (
    .clk(clk),
    .reset_n(reset_n),
    .check_type(check_type),
    .scan_start(scan_start),
    .new_edge(new_edge),
    .hold(hold),
    .find_valid(find_valid),
    .find_edge(find_edge),
    .find_low(find_low),
    .find_high(find_high),
    .busy(scan_busy)
  );

  ufd_find_union u_union (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .job_start(job_start),
    .defect_write(defect_write),
    .defect_beat(defect_beat),
    .defect_data(defect_data),
    .state_shift(state_shift),
    .parent_shift_in(state_shifted[PARENT_BASE +: PTR_BITS*(VERTICES+1)]),
    .parity_shift_in(state_shifted[PARITY_BASE +: VERTICES+1]),
    .boundary_shift_in(state_shifted[BOUNDARY_BASE +: VERTICES+1]),
    .find_valid(find_valid),
    .find_edge(find_edge),
    .find_low(find_low),
    .find_high(find_high),
    .hold(hold),
    .forest_write(forest_write),
    .forest_edge(forest_edge),
    .activity_write(activity_write),
    .activity_member(activity_member),
    .activity_value(activity_value),
    .busy(union_busy),
    .parents(state[PARENT_BASE +: PTR_BITS*(VERTICES+1)]),
    .parity(state[PARITY_BASE +: VERTICES+1]),
    .boundary(state[BOUNDARY_BASE +: VERTICES+1])
  );

  assign merge_busy = scan_busy || union_busy;

  ufd_peel_unit u_peel (
    .clk(clk),
    .scan_en(scan_en),
    .check_type(check_type),
    .peel_start(peel_start),
    .peel_leaf(peel_leaf),
    .peel_apply(peel_apply),
    .forest(forest),
    .defect(defect),
    .remove(remove),
    .defect_peeled(defect_peeled),
    .frame_delta(frame_delta),
    .carry(carry)
  );

  // state shift path
  assign state[DEFECT_BASE +: VERTICES] = defect;
  assign state[ACTIVE_BASE +: VERTICES] = active;
  assign state_shifted = {state_inject, state[STATE_BITS-1:64]};

endmodule
