module ufd_peel_unit
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                check_type,

  input  logic                peel_start,
  input  logic                peel_leaf,
  input  logic                peel_apply,
  input  logic [EDGES-1:0]    forest,
  input  logic [VERTICES-1:0] defect,

  output logic [EDGES-1:0]    remove,
  output logic [VERTICES-1:0] defect_peeled,
  output logic [QUBITS-1:0]   frame_delta,
  output logic [CHECKS-1:0]   carry
);

  logic [VERTICES-1:0] leaf;
  logic [VERTICES:0] leaf_or_boundary;
  logic [VERTICES:0] defect_or_boundary;
  logic [EDGES-1:0] remove_x;
  logic [EDGES-1:0] remove_z;
  logic [EDGES-1:0] correction_x;
  logic [EDGES-1:0] correction_z;
  logic [EDGES-1:0] toward_high_x;
  logic [EDGES-1:0] toward_high_z;
  logic leaf_clk;
  logic result_clk;

  function automatic logic exactly_one(input logic [MAX_DEGREE-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < MAX_DEGREE; i++) begin
      twice = twice || (seen && bits[i]);
      seen = seen || bits[i];
    end
    return seen && !twice;
  endfunction

  assign leaf_or_boundary = {1'b0, leaf};
  assign defect_or_boundary = {1'b0, defect};

  // leaf flags
  ufd_clock_gate u_leaf_gate (
    .clk(clk),
    .enable(peel_leaf),
    .test_enable(scan_en),
    .gated_clk(leaf_clk)
  );

  for (genvar v = 0; v < VERTICES; v++) begin : g_leaf
    logic [MAX_DEGREE-1:0] tree_x;
    logic [MAX_DEGREE-1:0] tree_z;
    logic leaf_x;
    logic leaf_z;
    logic leaf_bit;

    for (genvar slot = 0; slot < MAX_DEGREE; slot++) begin : g_slot
      localparam int EDGE_X = incident_edge(0, v, slot);
      localparam int EDGE_Z = incident_edge(1, v, slot);

      if (EDGE_X >= 0) begin : g_x
        assign tree_x[slot] = forest[EDGE_X];
      end else begin : g_no_x
        assign tree_x[slot] = 1'b0;
      end

      if (EDGE_Z >= 0) begin : g_z
        assign tree_z[slot] = forest[EDGE_Z];
      end else begin : g_no_z
        assign tree_z[slot] = 1'b0;
      end
    end

    assign leaf_x = exactly_one(tree_x);
    assign leaf_z = exactly_one(tree_z);

    always_ff @(posedge leaf_clk) begin
      leaf_bit <= check_type ? leaf_z : leaf_x;
    end

    assign leaf[v] = leaf_bit;
  end

  // remove in both graphs and select by type last, because the type register fans out to every edge
  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    localparam int LOW_X = edge_low(0, e);
    localparam int LOW_Z = edge_low(1, e);
    localparam int HIGH_X = edge_high(0, e);
    localparam int HIGH_Z = edge_high(1, e);

    assign remove_x[e] = forest[e] && (leaf_or_boundary[LOW_X] || leaf_or_boundary[HIGH_X]);
    assign toward_high_x[e] = leaf_or_boundary[LOW_X];
    assign correction_x[e] = remove_x[e] &&
                             (leaf_or_boundary[LOW_X] ? defect_or_boundary[LOW_X] : defect_or_boundary[HIGH_X]);

    assign remove_z[e] = forest[e] && (leaf_or_boundary[LOW_Z] || leaf_or_boundary[HIGH_Z]);
    assign toward_high_z[e] = leaf_or_boundary[LOW_Z];
    assign correction_z[e] = remove_z[e] &&
                             (leaf_or_boundary[LOW_Z] ? defect_or_boundary[LOW_Z] : defect_or_boundary[HIGH_Z]);

    assign remove[e] = check_type ? remove_z[e] : remove_x[e];
  end

  // defect transfer
  for (genvar v = 0; v < VERTICES; v++) begin : g_defect
    logic [MAX_DEGREE-1:0] arriving_x;
    logic [MAX_DEGREE-1:0] arriving_z;

    for (genvar slot = 0; slot < MAX_DEGREE; slot++) begin : g_slot
      localparam int EDGE_X = incident_edge(0, v, slot);
      localparam int EDGE_Z = incident_edge(1, v, slot);

      if (EDGE_X >= 0) begin : g_x
        localparam bit HIGH_END = edge_high(0, EDGE_X) == v;
        assign arriving_x[slot] = correction_x[EDGE_X] && (toward_high_x[EDGE_X] == HIGH_END);
      end else begin : g_no_x
        assign arriving_x[slot] = 1'b0;
      end

      if (EDGE_Z >= 0) begin : g_z
        localparam bit HIGH_END = edge_high(1, EDGE_Z) == v;
        assign arriving_z[slot] = correction_z[EDGE_Z] && (toward_high_z[EDGE_Z] == HIGH_END);
      end else begin : g_no_z
        assign arriving_z[slot] = 1'b0;
      end
    end

    assign defect_peeled[v] = defect[v] ^ (check_type ? ^arriving_z : ^arriving_x);
  end

  // frame delta and carry
  ufd_clock_gate u_result_gate (
    .clk(clk),
    .enable(peel_start || peel_apply),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  for (genvar q = 0; q < QUBITS; q++) begin : g_frame
    logic [WINDOW_ROUNDS-1:0] flips_x;
    logic [WINDOW_ROUNDS-1:0] flips_z;
    logic delta_bit;

    for (genvar k = 0; k < WINDOW_ROUNDS; k++) begin : g_layer
      assign flips_x[k] = correction_x[QUBITS*k + q];
      assign flips_z[k] = correction_z[QUBITS*k + q];
    end

    always_ff @(posedge result_clk) begin
      if (peel_start) begin
        delta_bit <= 1'b0;
      end else begin
        delta_bit <= delta_bit ^ (check_type ? ^flips_z : ^flips_x);
      end
    end

    assign frame_delta[q] = delta_bit;
  end

  for (genvar c = 0; c < CHECKS; c++) begin : g_carry
    logic carry_bit;

    always_ff @(posedge result_clk) begin
      if (peel_start) begin
        carry_bit <= 1'b0;
      end else begin
        carry_bit <= carry_bit || (check_type ? correction_z[FUTURE_EDGES + c] : correction_x[FUTURE_EDGES + c]);
      end
    end

    assign carry[c] = carry_bit;
  end

endmodule
