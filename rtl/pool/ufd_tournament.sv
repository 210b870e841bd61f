module ufd_tournament (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [19:0]          now,
  input  logic [19:0]          credit,
  input  logic [63:0]          eligible,
  input  logic [32*4*20-1:0]   window_deadline,
  input  logic [64*2-1:0]      window_slot,
  input  logic [64*3-1:0]      backlog,
  input  logic [7:0]           tile_candidate,
  input  logic [8*20-1:0]      tile_deadline,
  input  logic [8*6-1:0]       tile_entry,
  input  logic [19:0]          staged_effective,
  output logic [7:0]           group_select,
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

  logic [2:0] group;
  logic [19:0] base [4];
  logic [19:0] credit_double;
  logic [19:0] credit_triple;
  logic base_clock;

  logic [7:0] group_eligible [8];
  logic [319:0] group_windows [8];
  logic [15:0] group_slots [8];
  logic [319:0] patch_windows;
  logic [15:0] entry_slots;
  logic [7:0] selected_eligible;
  logic [23:0] selected_backlog;
  logic selected_tile_valid;
  logic [19:0] selected_tile_deadline;
  logic [19:0] entry_deadline [8];
  logic [19:0] entry_base [8];
  logic [23:0] group_backlog [8];
  logic [19:0] tile_deadlines [8];
  logic [5:0] tile_entries [8];
  logic [5:0] selected_tile_entry;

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
  logic d_second;
  logic e_before_loaded;
  logic e_before_held;
  logic [5:0] best_entry;
  logic best_valid;
  logic best_loaded;
  logic signed [19:0] best_distance;
  logic [5:0] last_entry;
  logic signed [19:0] last_distance;
  logic [5:0] held_entry;
  logic signed [19:0] held_distance;
  logic e_before_best;
  logic new_better;
  logic e_fresh;
  logic best_live;

  logic a_tile_valid;
  logic [19:0] a_tile_deadline;
  logic [2:0] a_tile_backlog;
  logic [19:0] tile_base;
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

  // group counter, also kept one-hot for the group multiplexers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 3'd0;
      group_select <= 8'd1;
    end else begin
      group <= group + 3'd1;
      group_select <= {group_select[6:0], group_select[7]};
    end
  end

  // reference of each backlog depth, held for the eight distance cycles of a round
  assign credit_double = {credit[18:0], 1'b0};

  always_ff @(posedge clk) begin
    credit_triple <= credit_double + credit;
  end

  ufd_clock_gate u_base_gate (
    .clk(clk),
    .enable(!rst_n || a_group == 3'd7),
    .test_enable(test_enable),
    .gated_clk(base_clock)
  );

  always_ff @(posedge base_clock) begin
    base[0] <= now + REFERENCE_OFFSET;
    base[1] <= now + REFERENCE_OFFSET + credit;
    base[2] <= now + REFERENCE_OFFSET + credit_double;
    base[3] <= now + REFERENCE_OFFSET + credit_triple;
  end

  // stage a: one group of eight entries, four patches
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_eligible[g] = eligible[8*g +: 8];
    assign group_windows[g] = window_deadline[320*g +: 320];
    assign group_slots[g] = window_slot[16*g +: 16];
    assign group_backlog[g] = backlog[24*g +: 24];
    assign tile_deadlines[g] = tile_deadline[20*g +: 20];
    assign tile_entries[g] = tile_entry[6*g +: 6];
  end

  // the group's window slots are selected first, then each entry's oldest pending window
  always_comb begin
    patch_windows = '0;
    entry_slots = '0;
    selected_eligible = '0;
    selected_backlog = '0;
    selected_tile_valid = 1'b0;
    selected_tile_deadline = '0;
    selected_tile_entry = '0;
    for (int g = 0; g < 8; g++) begin
      patch_windows |= group_windows[g] & {320{group_select[g]}};
      entry_slots |= group_slots[g] & {16{group_select[g]}};
      selected_eligible |= group_eligible[g] & {8{group_select[g]}};
      selected_backlog |= group_backlog[g] & {24{group_select[g]}};
      selected_tile_valid |= tile_candidate[g] & group_select[g];
      selected_tile_deadline |= tile_deadlines[g] & {20{group_select[g]}};
      selected_tile_entry |= tile_entries[g] & {6{group_select[g]}};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_deadline[i] = '0;
      for (int j = 0; j < 4; j++) begin
        entry_deadline[i] |= patch_windows[80*(i/2) + 20*j +: 20] & {20{entry_slots[2*i +: 2] == 2'(j)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    a_group <= group;
    for (int i = 0; i < 8; i++) begin
      a_eligible[i] <= rst_n && selected_eligible[i];
      a_deadline[i] <= entry_deadline[i];
      a_backlog[i] <= selected_backlog[3*i +: 3];
    end
    a_tile_valid <= rst_n && selected_tile_valid;
    a_tile_deadline <= selected_tile_deadline;
    a_tile_backlog <= backlog[3*selected_tile_entry +: 3];
  end

  assign capture_group = a_group;
  assign capture_eligible = a_eligible;

  for (genvar i = 0; i < 8; i++) begin : g_capture
    assign capture_deadline[20*i +: 20] = a_deadline[i];
    assign capture_backlog[3*i +: 3] = a_backlog[i];
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_base[i] = '0;
      for (int j = 0; j < 4; j++) begin
        entry_base[i] |= base[j] & {20{depth(a_backlog[i]) == 2'(j)}};
      end
    end
  end

  always_comb begin
    tile_base = '0;
    for (int j = 0; j < 4; j++) begin
      tile_base |= base[j] & {20{depth(a_tile_backlog) == 2'(j)}};
    end
  end

  // stage b: distance to the effective deadline
  always_ff @(posedge clk) begin
    b_group <= a_group;
    for (int i = 0; i < 8; i++) begin
      b_candidate[i].valid <= a_eligible[i];
      b_candidate[i].index <= 3'(i);
      b_candidate[i].distance <= a_deadline[i] - entry_base[i];
    end
    b_tile.valid <= a_tile_valid;
    b_tile.index <= a_group;
    b_tile.distance <= a_tile_deadline - tile_base;
    b_tile_last <= a_group == 3'd7;
  end

  // The staged job's distance is taken every cycle and counted from the next
  // one, so that at the target strobe both distances share one reference.
  always_ff @(posedge clk) begin
    staged_distance <= staged_effective + ~now;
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

  // The candidate that enters stage f is compared here with both values that
  // the best distance can hold in its cycle, so that stage f only selects a
  // result and its 20-bit compare leaves the loop through best_distance.
  assign d_second = d_candidate[1].valid
                    && (!d_candidate[0].valid || d_candidate[1].distance < d_candidate[0].distance);

  always_ff @(posedge clk) begin
    if (d_second) begin
      e_before_loaded <= d_candidate[1].distance < e_candidate.distance;
      e_before_held <= d_candidate[1].distance < best_distance;
    end else begin
      e_before_loaded <= d_candidate[0].distance < e_candidate.distance;
      e_before_held <= d_candidate[0].distance < best_distance;
    end
  end

  // stage f: the eight group winners of one round
  assign e_next = e_candidate;
  assign e_before_best = best_loaded ? e_before_loaded : e_before_held;

  // an entry claimed after its group was captured drops out here, so that later groups still give a winner
  assign e_fresh = e_next.valid && eligible[{e_group, e_next.index}];
  assign best_live = best_valid && eligible[best_entry];
  assign new_better = e_fresh && (!best_live || e_before_best);

  // The running best is kept as the last candidate and the last best, both
  // registered every cycle, and best_loaded picks one after the edge. The
  // decision then loads a single register instead of 26 enables.
  always_ff @(posedge clk) begin
    best_loaded <= rst_n && (e_group == 3'd0 || new_better);
    last_entry <= {e_group, e_next.index};
    last_distance <= e_next.distance;
    held_entry <= best_entry;
    held_distance <= best_distance;
  end

  assign best_entry = best_loaded ? last_entry : held_entry;
  assign best_distance = best_loaded ? last_distance : held_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      winner_strobe <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      if (e_group == 3'd0 || new_better) begin
        best_valid <= e_fresh;
      end else begin
        best_valid <= best_live;
      end
      winner_strobe <= e_group == 3'd7;
      if (e_group == 3'd7) begin
        winner_valid <= new_better || best_live;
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
