module ufd_find_union
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            job_start,
  input  logic                            defect_write,
  input  logic [1:0]                      defect_beat,
  input  logic [63:0]                     defect_data,
  input  logic                            state_shift,
  input  logic [PTR_BITS*(VERTICES+1)-1:0] parent_shift_in,
  input  logic [VERTICES:0]               parity_shift_in,
  input  logic [VERTICES:0]               boundary_shift_in,

  input  logic                            find_valid,
  input  logic [EDGE_BITS-1:0]            find_edge,
  input  logic [SELECT_BITS-1:0]          find_low,
  input  logic [SELECT_BITS-1:0]          find_high,
  output logic                            hold,

  output logic                            forest_write,
  output logic [EDGE_BITS-1:0]            forest_edge,
  output logic                            activity_write,
  output logic [VERTICES-1:0]             activity_member,
  output logic                            activity_value,
  output logic                            busy,

  output logic [PTR_BITS*(VERTICES+1)-1:0] parents,
  output logic [VERTICES:0]               parity,
  output logic [VERTICES:0]               boundary
);

  logic [VERTICES:0][PTR_BITS-1:0] parent;

  logic [VERTICES:0] low_hit;
  logic [VERTICES:0] high_hit;
  logic [PTR_BITS-1:0] low_root;
  logic [PTR_BITS-1:0] high_root;

  logic union_valid;
  logic union_same;
  logic [EDGE_BITS-1:0] union_edge;
  logic [PTR_BITS-1:0] root_low;
  logic [PTR_BITS-1:0] root_high;

  logic merge;
  logic low_survives;
  logic [PTR_BITS-1:0] survivor;
  logic [VERTICES:0] absorbed;

  logic write_valid;
  logic [PTR_BITS-1:0] write_survivor;
  logic write_parity;
  logic write_boundary;

  // the endpoints arrive as two one-hot parts, so each select bit drives few read-mux inputs
  for (genvar v = 0; v <= VERTICES; v++) begin : g_find
    assign low_hit[v] = find_low[v % LOW_PART] && find_low[LOW_PART + v / LOW_PART];
    assign high_hit[v] = find_high[v % LOW_PART] && find_high[LOW_PART + v / LOW_PART];
  end

  always_comb begin
    low_root = '0;
    high_root = '0;
    for (int v = 0; v <= VERTICES; v++) begin
      low_root = low_root | (parent[v] & {PTR_BITS{low_hit[v]}});
      high_root = high_root | (parent[v] & {PTR_BITS{high_hit[v]}});
    end
  end

  // find ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      union_valid <= 1'b0;
    end else begin
      union_valid <= find_valid && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (find_valid && !hold) begin
      root_low <= low_root;
      root_high <= high_root;
      union_edge <= find_edge;
    end
  end

  // hold the find behind a union and repeat it, because the union changes the roots that it reads
  assign union_same = root_low == root_high;
  assign merge = union_valid && !union_same;
  assign hold = merge;

  // union and parent broadcast
  assign low_survives = root_low < root_high;
  assign survivor = low_survives ? root_low : root_high;

  for (genvar v = 0; v <= VERTICES; v++) begin : g_absorbed
    assign absorbed[v] = low_survives ? parent[v] == root_high : parent[v] == root_low;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      write_survivor <= survivor;
      write_parity <= parity[root_low] ^ parity[root_high];
      write_boundary <= boundary[root_low] || boundary[root_high];
    end
  end

  assign forest_write = merge;
  assign forest_edge = union_edge;

  // root entry and activity
  for (genvar v = 0; v < VERTICES; v++) begin : g_member
    assign activity_member[v] = parent[v] == write_survivor;
  end

  assign activity_write = write_valid;
  assign activity_value = write_parity && !write_boundary;
  assign busy = union_valid || write_valid;

  // parent array and root table
  for (genvar k = 0; k < WINDOW_ROUNDS; k++) begin : g_layer
    localparam int FIRST = CHECKS * k;
    localparam int LAST = (k == WINDOW_ROUNDS - 1) ? VERTICES : FIRST + CHECKS - 1;

    logic parent_enable;
    logic root_enable;
    logic parent_clk;
    logic root_clk;

    assign parent_enable = state_shift || job_start || union_valid;
    assign root_enable = state_shift || job_start || defect_write || write_valid;

    ufd_clock_gate u_parent_gate (
      .clk(clk),
      .enable(parent_enable),
      .test_enable(scan_en),
      .gated_clk(parent_clk)
    );

    ufd_clock_gate u_root_gate (
      .clk(clk),
      .enable(root_enable),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    for (genvar v = FIRST; v <= LAST; v++) begin : g_vertex
      localparam int BEAT = (v < FIRST_BEAT_DEFECTS) ? 0 : (v - FIRST_BEAT_DEFECTS) / 64 + 1;
      localparam int BIT = (v < FIRST_BEAT_DEFECTS) ? v : (v - FIRST_BEAT_DEFECTS) % 64;

      logic [PTR_BITS-1:0] pointer;
      logic parity_bit;
      logic boundary_bit;

      // the update ignores the root compare, because equal roots rewrite each pointer with its own value
      always_ff @(posedge parent_clk) begin
        if (state_shift) begin
          pointer <= parent_shift_in[PTR_BITS*v +: PTR_BITS];
        end else if (job_start) begin
          pointer <= PTR_BITS'(v);
        end else if (union_valid && absorbed[v]) begin
          pointer <= survivor;
        end
      end

      always_ff @(posedge root_clk) begin
        if (state_shift) begin
          parity_bit <= parity_shift_in[v];
          boundary_bit <= boundary_shift_in[v];
        end else if (defect_write && v < VERTICES && defect_beat == 2'(BEAT)) begin
          parity_bit <= defect_data[BIT];
          boundary_bit <= 1'b0;
        end else if (job_start) begin
          parity_bit <= 1'b0;
          boundary_bit <= v == VERTICES;
        end else if (write_valid && write_survivor == PTR_BITS'(v)) begin
          parity_bit <= write_parity;
          boundary_bit <= write_boundary;
        end
      end

      assign parent[v] = pointer;
      assign parents[PTR_BITS*v +: PTR_BITS] = pointer;
      assign parity[v] = parity_bit;
      assign boundary[v] = boundary_bit;
    end
  end

endmodule
