module ufd_edge_scan
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 check_type,

  input  logic                 scan_start,
  input  logic [EDGES-1:0]     new_edge,
  input  logic                 hold,

  output logic                 find_valid,
  output logic [EDGE_BITS-1:0] find_edge,
  output logic [SELECT_BITS-1:0] find_low,
  output logic [SELECT_BITS-1:0] find_high,
  output logic                 busy
);

  logic [GROUPS*GROUP_EDGES-1:0] new_padded;
  logic [GROUPS-1:0] group_new;
  logic [GROUPS-1:0] remaining;
  logic [GROUP_EDGES-1:0] word;
  logic [GROUP_BITS-1:0] word_group;
  logic [GROUP_EDGES-1:0] word_rest;
  logic [INDEX_BITS-1:0] first_index;
  logic [GROUP_BITS-1:0] next_group;
  logic refill;

  logic issue_valid;
  logic [EDGE_BITS-1:0] issue_edge;

  logic [EDGES-1:0][SELECT_BITS-1:0] low_x;
  logic [EDGES-1:0][SELECT_BITS-1:0] low_z;
  logic [EDGES-1:0][SELECT_BITS-1:0] high_x;
  logic [EDGES-1:0][SELECT_BITS-1:0] high_z;

  assign new_padded = (GROUPS*GROUP_EDGES)'(new_edge);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_new[g] = |new_padded[GROUP_EDGES*g +: GROUP_EDGES];
  end

  // lowest new edge first
  always_comb begin
    first_index = '0;
    for (int i = GROUP_EDGES - 1; i >= 0; i--) begin
      if (word[i]) first_index = INDEX_BITS'(i);
    end
  end

  always_comb begin
    next_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (remaining[g]) next_group = GROUP_BITS'(g);
    end
  end

  assign word_rest = word & (word - 1'b1);
  assign refill = word_rest == '0 && remaining != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
      word <= '0;
      word_group <= '0;
    end else if (scan_start) begin
      remaining <= group_new;
      word <= '0;
    end else if (!hold) begin
      if (refill) begin
        remaining[next_group] <= 1'b0;
        word <= new_padded[GROUP_EDGES*next_group +: GROUP_EDGES];
        word_group <= next_group;
      end else begin
        word <= word_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      find_valid <= 1'b0;
    end else if (!hold) begin
      issue_valid <= word != '0;
      find_valid <= issue_valid;
    end
  end

  // endpoint lookup
  for (genvar e = 0; e < EDGES; e++) begin : g_endpoint
    localparam logic [SELECT_BITS-1:0] LOW_X = vertex_select(edge_low(0, e));
    localparam logic [SELECT_BITS-1:0] LOW_Z = vertex_select(edge_low(1, e));
    localparam logic [SELECT_BITS-1:0] HIGH_X = vertex_select(edge_high(0, e));
    localparam logic [SELECT_BITS-1:0] HIGH_Z = vertex_select(edge_high(1, e));

    assign low_x[e] = LOW_X;
    assign low_z[e] = LOW_Z;
    assign high_x[e] = HIGH_X;
    assign high_z[e] = HIGH_Z;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      issue_edge <= EDGE_BITS'(GROUP_EDGES * word_group + first_index);
      find_edge <= issue_edge;
      find_low <= check_type ? low_z[issue_edge] : low_x[issue_edge];
      find_high <= check_type ? high_z[issue_edge] : high_x[issue_edge];
    end
  end

  assign busy = remaining != '0 || word != '0 || issue_valid || find_valid;

endmodule
