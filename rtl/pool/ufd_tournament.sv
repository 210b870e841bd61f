module ufd_tournament (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [19:0]          now,
  input  logic [19:0]          credit,
  input  logic [63:0]          eligible,
  input  logic [64*20-1:0]     deadline,
  input  logic [64*3-1:0]      backlog,
  input  logic [7:0]           tile_candidate,
  input  logic [8*20-1:0]      tile_deadline,
  input  logic [19:0]          staged_effective,
  output logic [2:0]           group,
  output logic [2:0]           capture_group,
  output logic [7:0]           capture_eligible,
  output logic [8*20-1:0]      capture_deadline,
  output logic [8*3-1:0]       capture_backlog,
  output logic                 winner_strobe,
  output logic                 winner_valid,
  output logic [5:0]           winner_entry,
  output logic                 target_strobe,
  output logic                 target_valid,
  output logic [2:0]           target_tile,
  output logic signed [19:0]   target_distance,
  output logic signed [19:0]   staged_distance
);

  // distances count from the cycle in which the target strobe is seen
  localparam logic [19:0] REFERENCE_OFFSET = 20'd10;

  typedef struct packed {
    logic valid;
    logic [2:0] index;
    logic signed [19:0] distance;
  } candidate_t;

  logic [19:0] base [4];
  logic [19:0] credit_double;
  logic [19:0] credit_triple;

  logic [7:0] group_eligible [8];
  logic [159:0] group_deadline [8];
  logic [23:0] group_backlog [8];
  logic [19:0] tile_deadlines [8];

  logic [2:0] a_group;
  logic [7:0] a_eligible;
  logic [19:0] a_deadline [8];
  logic [2:0] a_backlog [8];

  candidate_t b_candidate [8];
  logic [2:0] b_group;
  candidate_t c_candidate [4];
  logic [2:0] c_group;
  candidate_t d_candidate [2];
  logic [2:0] d_group;
  candidate_t e_candidate;
  logic [2:0] e_group;
  candidate_t e_next;
  logic [5:0] best_entry;
  logic best_valid;
  logic signed [19:0] best_distance;
  logic new_better;

  logic a_tile_valid;
  logic [19:0] a_tile_deadline;
  candidate_t b_tile;
  logic b_tile_last;
  candidate_t tile_best;
  logic tile_better;

  // a candidate of a higher index wins only when strictly more urgent
  function automatic candidate_t earlier(candidate_t low, candidate_t high);
    if (high.valid && (!low.valid || high.distance < low.distance)) begin
      return high;
    end
    return low;
  endfunction

  // reference index of a backlog: none or one window takes no credit, four or more take three
  function automatic logic [1:0] depth(logic [2:0] windows);
    if (windows[2]) begin
      return 2'd3;
    end
    return windows == 3'd0 ? 2'd0 : 2'(windows - 3'd1);
  endfunction

  // group counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 3'd0;
    end else begin
      group <= group + 3'd1;
    end
  end

  // reference of each backlog depth, held for the eight distance cycles of a round
  assign credit_double = {credit[18:0], 1'b0};

  always_ff @(posedge clk) begin
    credit_triple <= credit_double + credit;
    if (!rst_n || a_group == 3'd7) begin
      base[0] <= now + REFERENCE_OFFSET;
      base[1] <= now + REFERENCE_OFFSET + credit;
      base[2] <= now + REFERENCE_OFFSET + credit_double;
      base[3] <= now + REFERENCE_OFFSET + credit_triple;
    end
  end

  // stage a: one group of eight entries
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_eligible[g] = eligible[8*g +: 8];
    assign group_deadline[g] = deadline[160*g +: 160];
    assign group_backlog[g] = backlog[24*g +: 24];
    assign tile_deadlines[g] = tile_deadline[20*g +: 20];
  end

  always_ff @(posedge clk) begin
    a_group <= group;
    for (int i = 0; i < 8; i++) begin
      a_eligible[i] <= rst_n && group_eligible[group][i];
      a_deadline[i] <= group_deadline[group][20*i +: 20];
      a_backlog[i] <= group_backlog[group][3*i +: 3];
    end
    a_tile_valid <= rst_n && tile_candidate[group];
    a_tile_deadline <= tile_deadlines[group];
  end

  assign capture_group = a_group;
  assign capture_eligible = a_eligible;

  for (genvar i = 0; i < 8; i++) begin : g_capture
    assign capture_deadline[20*i +: 20] = a_deadline[i];
    assign capture_backlog[3*i +: 3] = a_backlog[i];
  end

  // stage b: distance to the effective deadline
  always_ff @(posedge clk) begin
    b_group <= a_group;
    for (int i = 0; i < 8; i++) begin
      b_candidate[i].valid <= a_eligible[i];
      b_candidate[i].index <= 3'(i);
      b_candidate[i].distance <= a_deadline[i] - base[depth(a_backlog[i])];
    end
    b_tile.valid <= a_tile_valid;
    b_tile.index <= a_group;
    b_tile.distance <= a_tile_deadline - base[0];
    b_tile_last <= a_group == 3'd7;
    if (a_group == 3'd0) begin
      staged_distance <= staged_effective - base[0];
    end
  end

  // stages c to e: pairs within the group
  always_ff @(posedge clk) begin
    c_group <= b_group;
    for (int i = 0; i < 4; i++) begin
      c_candidate[i] <= earlier(b_candidate[2*i], b_candidate[2*i+1]);
    end
    d_group <= c_group;
    for (int i = 0; i < 2; i++) begin
      d_candidate[i] <= earlier(c_candidate[2*i], c_candidate[2*i+1]);
    end
    e_group <= d_group;
    e_candidate <= earlier(d_candidate[0], d_candidate[1]);
  end

  // stage f: the eight group winners of one round
  assign e_next = e_candidate;
  assign new_better = e_next.valid && (!best_valid || e_next.distance < best_distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      winner_strobe <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      if (e_group == 3'd0 || new_better) begin
        best_valid <= e_next.valid;
        best_entry <= {e_group, e_next.index};
        best_distance <= e_next.distance;
      end
      winner_strobe <= e_group == 3'd7;
      if (e_group == 3'd7) begin
        winner_valid <= new_better || best_valid;
        winner_entry <= new_better ? {e_group, e_next.index} : best_entry;
      end
    end
  end

  // running job with the latest deadline
  assign tile_better = b_tile.valid && (!tile_best.valid || b_tile.distance > tile_best.distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_best.valid <= 1'b0;
      target_strobe <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      if (b_tile.index == 3'd0 || tile_better) begin
        tile_best <= b_tile;
      end
      target_strobe <= b_tile_last;
      if (b_tile_last) begin
        target_valid <= tile_better || tile_best.valid;
        target_tile <= tile_better ? b_tile.index : tile_best.index;
        target_distance <= tile_better ? b_tile.distance : tile_best.distance;
      end
    end
  end


endmodule
