module ufd_growth_array
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  check_type,

  input  logic                  job_start,
  input  logic                  grow,
  input  logic [VERTICES-1:0]   active,
  input  logic                  forest_write,
  input  logic [EDGE_BITS-1:0]  forest_edge,
  input  logic                  peel_apply,
  input  logic [EDGES-1:0]      peel_remove,
  input  logic                  state_shift,
  input  logic [2*EDGES-1:0]    state_shift_in,

  output logic [2*EDGES-1:0]    edge_state,
  output logic [EDGES-1:0]      forest,
  output logic [EDGES-1:0]      new_edge,
  output logic                  any_forest
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] HALF = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] TREE = 2'd3;

  logic [VERTICES:0] active_or_boundary;
  logic [GROUPS-1:0] forest_group;
  logic [GROUPS-1:0] group_clk;

  assign active_or_boundary = {1'b0, active};

  // one gate per scan group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_EDGES;
    localparam int LAST = (FIRST + GROUP_EDGES < EDGES) ? FIRST + GROUP_EDGES - 1 : EDGES - 1;

    logic enable;

    assign enable = state_shift || job_start || grow || (peel_apply && forest_group[g]) ||
                    (forest_write && forest_edge[EDGE_BITS-1:INDEX_BITS] == (EDGE_BITS-INDEX_BITS)'(g));

    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    always_ff @(posedge clk) begin
      forest_group[g] <= |forest[LAST:FIRST];
    end
  end

  // edge cells
  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    localparam int LOW_X = edge_low(0, e);
    localparam int LOW_Z = edge_low(1, e);
    localparam int HIGH_X = edge_high(0, e);
    localparam int HIGH_Z = edge_high(1, e);

    logic [1:0] state;
    logic new_mark;
    logic [1:0] grown;
    logic active_low;
    logic active_high;
    logic becomes_full;

    assign active_low = check_type ? active_or_boundary[LOW_Z] : active_or_boundary[LOW_X];
    assign active_high = check_type ? active_or_boundary[HIGH_Z] : active_or_boundary[HIGH_X];

    // grow rule
    always_comb begin
      grown = state;
      becomes_full = 1'b0;
      if (state == EMPTY && active_low && active_high) begin
        grown = FULL;
        becomes_full = 1'b1;
      end else if (state == EMPTY && (active_low || active_high)) begin
        grown = HALF;
      end else if (state == HALF && (active_low || active_high)) begin
        grown = FULL;
        becomes_full = 1'b1;
      end
    end

    always_ff @(posedge group_clk[e / GROUP_EDGES]) begin
      if (state_shift) begin
        state <= state_shift_in[2*e +: 2];
      end else if (job_start) begin
        state <= EMPTY;
      end else if (grow) begin
        state <= grown;
        new_mark <= becomes_full;
      end else if (forest_write && forest_edge == EDGE_BITS'(e)) begin
        state <= TREE;
      end else if (peel_apply && peel_remove[e]) begin
        state <= FULL;
      end
    end

    assign edge_state[2*e +: 2] = state;
    assign forest[e] = state == TREE;
    assign new_edge[e] = new_mark;
  end

  always_ff @(posedge clk) begin
    any_forest <= |forest;
  end

endmodule
