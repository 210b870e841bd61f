module ufd_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             config_valid,
  input  logic [31:0]      config_enable,
  input  logic [32*20-1:0] config_budget,
  input  logic [19:0]      config_credit,
  input  logic [19:0]      config_threshold,
  output logic [31:0]      patch_active,
  output logic [31:0]      patch_idle,
  output logic [31:0]      patch_drain,
  output logic             clear_valid,
  output logic [5:0]       clear_row,
  input  logic             clear_ready,
  input  logic             frame_ready,
  input  logic             complete_valid,
  input  logic [4:0]       complete_patch,
  output logic             claim_valid,
  output logic [5:0]       claim_entry,
  output logic             claim_reload,
  output logic             claim_carry,
  output logic [3:0]       claim_window,
  output logic             claim_first,
  input  logic             claim_ready,
  output logic [7:0]       tile_idle,
  input  logic             dispatch_valid,
  input  logic [2:0]       dispatch_tile,
  input  logic             drop_valid,
  input  logic             reload_release_valid,
  input  logic [4:0]       reload_release_patch,
  input  logic             reload_end_valid,
  input  logic [2:0]       reload_end_tile,
  output logic             preempt_valid,
  output logic [2:0]       preempt_tile,
  input  logic             preempt_sent,
  input  logic [7:0]       frame_seen,
  input  logic             answer_valid,
  input  logic             answer_save,
  input  logic [2:0]       answer_tile,
  output logic             job_done,
  output logic             deadline_miss,
  output logic             preemption
);

  import ufd_pkg::*;

  typedef enum logic [1:0] {
    ENABLE_IDLE,
    ENABLE_CLEAR_X,
    ENABLE_CLEAR_Z
  } enable_state_t;

  logic [19:0] now;

  // entries
  logic [ENTRIES-1:0] entry_running;
  logic [ENTRIES-1:0] entry_saved;
  logic [2:0] entry_backlog [ENTRIES];
  logic entry_carry [ENTRIES];
  logic [3:0] entry_window [ENTRIES];
  logic entry_first [ENTRIES];
  logic [ENTRIES-1:0] entry_eligible;

  // window deadlines of each patch
  logic [PATCHES*4*20-1:0] window_deadline;
  logic [1:0] window_count [PATCHES];

  // patches
  logic [PATCHES-1:0] active;
  logic [PATCHES-1:0] idle;
  logic [PATCHES-1:0] enable_effective;
  logic [PATCHES-1:0] drain_now;
  logic [PATCHES-1:0] slot_reserved;
  logic [PATCHES-1:0] slot_set;
  logic [PATCHES-1:0] slot_clear;
  enable_state_t enable_state;
  logic [4:0] enable_patch;
  logic enable_found;
  logic [4:0] enable_candidate;

  // tiles
  logic [TILES-1:0] tile_busy;
  logic [5:0] tile_entry [TILES];
  logic [19:0] tile_deadline [TILES];
  logic [TILES-1:0] tile_preempted;
  logic [TILES-1:0] tile_answered;
  logic [TILES-1:0] tile_loading;
  logic [TILES-1:0] tile_slot_free;
  logic [TILES-1:0] tile_candidate;
  logic [8*20-1:0] tile_deadline_flat;
  logic [8*6-1:0] tile_entry_flat;

  // window completion pipe
  logic [19:0] budget [PATCHES];
  logic [19:0] complete_budget;
  logic x1_clock;
  logic x2_clock;
  logic x1_valid;
  logic [4:0] x1_patch;
  logic [19:0] x1_stamp;
  logic [19:0] x1_budget;
  logic x2_valid;
  logic [4:0] x2_patch;
  logic [19:0] x2_deadline;
  logic x2_apply;

  // answer pipe
  logic a1_valid;
  logic a1_save;
  logic [2:0] a1_tile;
  logic [5:0] a1_entry;
  logic [19:0] a1_deadline;
  logic a1_late;
  logic a1_clock;

  // selection and staging
  logic [64*2-1:0] slot_flat;
  logic [64*3-1:0] backlog_flat;
  logic [2:0] capture_group;
  logic [7:0] capture_eligible;
  logic [8*20-1:0] capture_deadline;
  logic [8*3-1:0] capture_backlog;
  logic [55:0] group_fields [8];
  logic [55:0] selected_fields;
  logic [7:0] group_select;
  logic [7:0] capture_saved;
  logic [7:0] capture_carry;
  logic [3:0] capture_window [8];
  logic [7:0] capture_first;
  logic winner_strobe;
  logic winner_valid;
  logic [5:0] winner_entry;
  logic target_strobe;
  logic target_valid;
  logic [2:0] target_tile;
  logic signed [19:0] target_distance;
  logic signed [19:0] staged_distance;

  logic pending_valid;
  logic [5:0] pending_entry;
  logic [2:0] pending_slot;
  logic pending_capture;
  logic [19:0] pending_deadline;
  logic [2:0] pending_backlog;
  logic [19:0] pending_credit;
  logic [19:0] pending_effective;
  logic [19:0] credit_triple;
  logic take_fire;
  logic claim_fire;

  logic taken_valid;
  logic taken_clock;
  logic [5:0] taken_entry;
  logic [19:0] taken_deadline;
  logic [19:0] taken_effective;
  logic taken_reload;
  logic taken_carry;
  logic [3:0] taken_window;
  logic taken_first;

  logic challenge_start;
  logic challenge_valid;
  logic challenge_clock;
  logic challenge_busy;
  logic [5:0] challenger_entry;
  logic [19:0] challenger_deadline;
  logic [19:0] challenger_effective;
  logic challenger_reload;
  logic challenger_carry;
  logic [3:0] challenger_window;
  logic challenger_first;
  logic [19:0] challenger_lead;
  logic decide_valid;
  logic challenger_wins;
  logic replace_fire;

  logic staged_valid;
  logic [5:0] staged_entry;
  logic [19:0] staged_deadline;
  logic staged_reload;
  logic staged_clock;
  logic [19:0] staged_effective;

  logic preempt_pending;
  logic [2:0] preempt_pending_tile;
  logic preempt_wanted;
  logic staged_distance_current;
  logic urgent;
  logic [TILES-1:0] tile_event;
  logic [TILES-1:0] candidate_previous;
  logic [TILES-1:0] candidate_gained;
  logic [TILES-1:0] backlog_grown;
  logic [19:0] credit_previous;
  logic credit_changed;
  logic credit_settling;
  logic [TILES-1:0] stale_event;
  logic stale_now;
  logic [TILES-1:0] sample_stale;
  logic [1:0] sample_stale_held;
  logic round_stale;

  // cycle stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 20'd0;
    end else begin
      now <= now + 20'd1;
    end
  end

  // window completion: stamp, then deadline
  for (genvar p = 0; p < PATCHES; p++) begin : g_budget
    assign budget[p] = config_budget[20*p +: 20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
    end else begin
      x1_valid <= complete_valid;
      x2_valid <= x1_valid;
    end
  end

  always_comb begin
    complete_budget = '0;
    for (int p = 0; p < PATCHES; p++) begin
      complete_budget |= budget[p] & {20{complete_patch == 5'(p)}};
    end
  end

  ufd_clock_gate u_x1_gate (
    .clk(clk),
    .enable(complete_valid),
    .test_enable(test_enable),
    .gated_clk(x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_patch <= complete_patch;
    x1_stamp <= now;
    x1_budget <= complete_budget;
  end

  ufd_clock_gate u_x2_gate (
    .clk(clk),
    .enable(x1_valid),
    .test_enable(test_enable),
    .gated_clk(x2_clock)
  );

  always_ff @(posedge x2_clock) begin
    x2_patch <= x1_patch;
    x2_deadline <= x1_stamp + x1_budget;
  end

  // a window that completes after its patch was disabled is dropped with the patch's history
  assign x2_apply = x2_valid && active[x2_patch];

  // one clock gate per slot, so the slots need no hold multiplexers
  for (genvar p = 0; p < PATCHES; p++) begin : g_window
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic slot_clock;
      logic [19:0] slot;

      ufd_clock_gate u_gate (
        .clk(clk),
        .enable(x2_apply && x2_patch == p[4:0] && window_count[p] == i[1:0]),
        .test_enable(test_enable),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot <= x2_deadline;
      end

      assign window_deadline[80*p + 20*i +: 20] = slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATCHES; p++) begin
      if (!rst_n || drain_now[p]) begin
        window_count[p] <= 2'd0;
      end else if (x2_apply && x2_patch == 5'(p)) begin
        window_count[p] <= window_count[p] + 2'd1;
      end
    end
  end

  // answer lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= answer_valid;
    end
  end

  ufd_clock_gate u_a1_gate (
    .clk(clk),
    .enable(answer_valid),
    .test_enable(test_enable),
    .gated_clk(a1_clock)
  );

  always_ff @(posedge a1_clock) begin
    a1_save <= answer_save;
    a1_tile <= answer_tile;
    a1_entry <= tile_entry[answer_tile];
    a1_deadline <= tile_deadline[answer_tile];
  end

  assign a1_late = $signed(a1_deadline - now) < 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
      deadline_miss <= 1'b0;
      preemption <= 1'b0;
    end else begin
      job_done <= a1_valid && !a1_save;
      deadline_miss <= a1_valid && !a1_save && a1_late;
      preemption <= a1_valid && a1_save;
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_eligible[e] = active[e/2] && entry_backlog[e] != 3'd0
                               && !entry_running[e];
    assign slot_flat[2*e +: 2] = entry_window[e][1:0];
    assign backlog_flat[3*e +: 3] = entry_backlog[e];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_state
    ufd_dispatch_entry u_entry (
      .clk(clk),
      .test_enable(test_enable),
      .clear(!rst_n || drain_now[e/2]),
      .complete_hit(x2_apply && x2_patch == 5'(e/2)),
      .claim_hit((take_fire && pending_entry == 6'(e)) || (replace_fire && challenger_entry == 6'(e))),
      .release_hit(replace_fire && taken_valid && taken_entry == 6'(e)),
      .release_reload(taken_reload),
      .drop_hit(drop_valid && staged_entry == 6'(e)),
      .drop_reload(staged_reload),
      .carry_hit(a1_valid && !a1_save && a1_entry == 6'(e)),
      .save_hit(a1_valid && a1_save && a1_entry == 6'(e)),
      .running(entry_running[e]),
      .saved(entry_saved[e]),
      .backlog(entry_backlog[e]),
      .carry(entry_carry[e]),
      .window(entry_window[e]),
      .first(entry_first[e])
    );
  end

  // selection
  assign tile_deadline_flat = {tile_deadline[7], tile_deadline[6], tile_deadline[5], tile_deadline[4],
                               tile_deadline[3], tile_deadline[2], tile_deadline[1], tile_deadline[0]};
  assign tile_entry_flat = {tile_entry[7], tile_entry[6], tile_entry[5], tile_entry[4],
                            tile_entry[3], tile_entry[2], tile_entry[1], tile_entry[0]};

  ufd_tournament u_tournament (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .now(now),
    .credit(config_credit),
    .eligible(entry_eligible),
    .window_deadline(window_deadline),
    .window_slot(slot_flat),
    .backlog(backlog_flat),
    .tile_candidate(tile_candidate),
    .tile_deadline(tile_deadline_flat),
    .tile_entry(tile_entry_flat),
    .staged_effective(staged_effective),
    .group_select(group_select),
    .capture_group(capture_group),
    .capture_eligible(capture_eligible),
    .capture_deadline(capture_deadline),
    .capture_backlog(capture_backlog),
    .winner_strobe(winner_strobe),
    .winner_valid(winner_valid),
    .winner_entry(winner_entry),
    .target_strobe(target_strobe),
    .target_valid(target_valid),
    .target_tile(target_tile),
    .target_distance(target_distance),
    .staged_distance(staged_distance)
  );

  // loader fields of the group in stage a of the tournament
  for (genvar g = 0; g < 8; g++) begin : g_capture
    for (genvar i = 0; i < 8; i++) begin : g_slot
      assign group_fields[g][7*i +: 7] = {entry_saved[8*g+i], entry_carry[8*g+i], entry_window[8*g+i], entry_first[8*g+i]};
    end
  end

  always_comb begin
    selected_fields = '0;
    for (int g = 0; g < 8; g++) begin
      selected_fields |= group_fields[g] & {56{group_select[g]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      {capture_saved[i], capture_carry[i], capture_window[i], capture_first[i]} <= selected_fields[7*i +: 7];
    end
  end

  // the round's winner is taken when its group comes round again, then waits there for the loader
  assign pending_slot = pending_entry[2:0];
  assign pending_capture = pending_valid && capture_group == pending_entry[5:3] && capture_eligible[pending_slot]
                           && active[pending_entry[5:1]] && !challenge_busy;
  assign take_fire = pending_capture && !taken_valid;

  // effective deadline of the captured winner
  assign pending_deadline = capture_deadline[20*pending_slot +: 20];
  assign pending_backlog = capture_backlog[3*pending_slot +: 3];

  always_comb begin
    case (pending_backlog)
      3'd0, 3'd1: pending_credit = 20'd0;
      3'd2: pending_credit = config_credit;
      3'd3: pending_credit = {config_credit[18:0], 1'b0};
      default: pending_credit = credit_triple;
    endcase
  end

  always_ff @(posedge clk) begin
    credit_triple <= {config_credit[18:0], 1'b0} + config_credit;
  end

  assign pending_effective = pending_deadline - pending_credit;

  // The loader claims in the cycle that dispatches its staged job. A claim waits
  // one cycle for a replacement, so that the loader gets the more urgent job.
  assign claim_fire = taken_valid && !replace_fire && claim_ready && (!staged_valid || dispatch_valid || drop_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (winner_strobe) begin
      pending_valid <= winner_valid && !(take_fire && winner_entry == pending_entry);
    end else if (take_fire) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_strobe) begin
      pending_entry <= winner_entry;
    end
  end

  // challenge of the taken job by a later winner
  assign challenge_start = pending_capture && taken_valid;
  assign challenge_busy = challenge_valid || decide_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      challenge_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      challenge_valid <= challenge_start;
      decide_valid <= challenge_valid;
    end
  end

  ufd_clock_gate u_challenge_gate (
    .clk(clk),
    .enable(challenge_start),
    .test_enable(test_enable),
    .gated_clk(challenge_clock)
  );

  always_ff @(posedge challenge_clock) begin
    challenger_entry <= pending_entry;
    challenger_deadline <= pending_deadline;
    challenger_effective <= pending_effective;
    challenger_reload <= capture_saved[pending_slot];
    challenger_carry <= capture_carry[pending_slot];
    challenger_window <= capture_window[pending_slot];
    challenger_first <= capture_first[pending_slot];
  end

  // the compare is registered, so that no 20-bit carry reaches the entries' clock gates
  assign challenger_lead = challenger_effective - taken_effective;

  always_ff @(posedge clk) begin
    challenger_wins <= challenger_lead[19] || (challenger_lead == 20'd0 && challenger_entry < taken_entry);
  end

  // A taken job that was claimed meanwhile leaves the challenger to a plain take.
  // Otherwise the more urgent challenger replaces it and the old entry is released.
  assign replace_fire = decide_valid && (challenger_wins || !taken_valid) && active[challenger_entry[5:1]];

  // taken job, from its selection to its claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else if (take_fire || replace_fire) begin
      taken_valid <= 1'b1;
    end else if (claim_fire) begin
      taken_valid <= 1'b0;
    end
  end

  ufd_clock_gate u_taken_gate (
    .clk(clk),
    .enable(take_fire || replace_fire),
    .test_enable(test_enable),
    .gated_clk(taken_clock)
  );

  // no take is made while a challenge is decided, so decide_valid selects the source
  always_ff @(posedge taken_clock) begin
    if (decide_valid) begin
      taken_entry <= challenger_entry;
      taken_deadline <= challenger_deadline;
      taken_effective <= challenger_effective;
      taken_reload <= challenger_reload;
      taken_carry <= challenger_carry;
      taken_window <= challenger_window;
      taken_first <= challenger_first;
    end else begin
      taken_entry <= pending_entry;
      taken_deadline <= pending_deadline;
      taken_effective <= pending_effective;
      taken_reload <= capture_saved[pending_slot];
      taken_carry <= capture_carry[pending_slot];
      taken_window <= capture_window[pending_slot];
      taken_first <= capture_first[pending_slot];
    end
  end

  assign claim_valid = claim_fire;
  assign claim_entry = taken_entry;
  assign claim_reload = taken_reload;
  assign claim_carry = taken_carry;
  assign claim_window = taken_window;
  assign claim_first = taken_first;

  // staged job, from its claim to its dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (claim_fire) begin
      staged_valid <= 1'b1;
    end else if (dispatch_valid || drop_valid) begin
      staged_valid <= 1'b0;
    end
  end

  ufd_clock_gate u_staged_gate (
    .clk(clk),
    .enable(claim_fire),
    .test_enable(test_enable),
    .gated_clk(staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_entry <= taken_entry;
    staged_deadline <= taken_deadline;
    staged_effective <= taken_effective;
    staged_reload <= taken_reload;
  end

  // tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    assign tile_slot_free[k] = !slot_reserved[tile_entry[k][5:1]];
    assign tile_candidate[k] = tile_busy[k] && !tile_answered[k] && !tile_preempted[k] && !tile_loading[k]
                               && tile_slot_free[k] && active[tile_entry[k][5:1]];
    assign tile_event[k] = (a1_valid && a1_tile == 3'(k)) || frame_seen[k]
                           || (reload_end_valid && reload_end_tile == 3'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
      tile_preempted <= '0;
      tile_answered <= '0;
      tile_loading <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (dispatch_valid && dispatch_tile == 3'(k)) begin
          tile_busy[k] <= 1'b1;
          tile_preempted[k] <= 1'b0;
          tile_answered[k] <= 1'b0;
          tile_loading[k] <= staged_reload;
        end else begin
          if (a1_valid && a1_tile == 3'(k)) begin
            tile_busy[k] <= 1'b0;
          end
          // a preempt that crossed the job's FRAME stays outstanding until the
          // tile is idle, or a second job could be preempted for the same winner
          if (a1_valid && a1_tile == 3'(k)) begin
            tile_preempted[k] <= 1'b0;
          end else if (preempt_sent && preempt_tile == 3'(k)) begin
            tile_preempted[k] <= 1'b1;
          end
          if (frame_seen[k]) begin
            tile_answered[k] <= 1'b1;
          end
          if (reload_end_valid && reload_end_tile == 3'(k)) begin
            tile_loading[k] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : g_tile_job
    logic job_clock;

    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(dispatch_valid && dispatch_tile == 3'(k)),
      .test_enable(test_enable),
      .gated_clk(job_clock)
    );

    logic [5:0] job_entry;
    logic [19:0] job_deadline;

    always_ff @(posedge job_clock) begin
      job_entry <= staged_entry;
      job_deadline <= staged_deadline;
    end

    assign tile_entry[k] = job_entry;
    assign tile_deadline[k] = job_deadline;
  end

  assign tile_idle = ~tile_busy;

  // context slots: reserved by PREEMPT, released by FRAME instead of SAVE or by the last reload read
  always_comb begin
    slot_set = '0;
    slot_clear = drain_now;
    if (preempt_sent) begin
      slot_set[tile_entry[preempt_tile][5:1]] = 1'b1;
    end
    for (int k = 0; k < TILES; k++) begin
      if (frame_seen[k] && tile_preempted[k]) begin
        slot_clear[tile_entry[k][5:1]] = 1'b1;
      end
    end
    if (reload_release_valid) begin
      slot_clear[reload_release_patch] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= '0;
    end else begin
      slot_reserved <= (slot_reserved & ~slot_clear) | slot_set;
    end
  end

  // A tile's sample goes stale when the tile gains a job that may be preempted,
  // when the backlog of such a job's entry grows, or when BACKLOG_CREDIT
  // changes, since the round's target may then have left its tile or not be
  // the latest job. Tiles 0 and 1 are sampled for the next round before the
  // strobe, so their flags for this strobe are held at that sample.
  assign candidate_gained = tile_candidate & ~candidate_previous;
  assign credit_changed = config_credit != credit_previous;

  // a complete hit counts in the cycle in which its backlog shows
  always_ff @(posedge clk) begin
    candidate_previous <= tile_candidate;
    credit_previous <= config_credit;
    credit_settling <= credit_changed;
    for (int k = 0; k < TILES; k++) begin
      backlog_grown[k] <= x2_apply && x2_patch == tile_entry[k][5:1];
    end
  end

  // A credit change counts for two cycles, since the tournament's reference
  // for four or more windows of backlog takes the credit one cycle late.
  assign stale_event = candidate_gained | (tile_candidate & backlog_grown)
                       | {TILES{credit_changed || credit_settling}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      sample_stale[k] <= !group_select[k] && (sample_stale[k] || stale_event[k]);
    end
    for (int k = 0; k < 2; k++) begin
      if (group_select[k]) begin
        sample_stale_held[k] <= sample_stale[k] || stale_event[k];
      end
    end
  end

  // An event also counts in the cycle in which it is seen, before its flag
  // holds it, so that no decision is made and no PREEMPT is sent on a stale
  // sample.
  assign stale_now = |stale_event;
  assign round_stale = |sample_stale || |sample_stale_held || stale_now;

  // preemption, decided once a round for the staged job
  assign urgent = staged_distance[19] || staged_distance < $signed({1'b0, config_threshold[18:0]})
                  || config_threshold[19];
  assign preempt_wanted = staged_valid && staged_distance_current && tile_busy == '1 && tile_preempted == '0
                          && !round_stale && target_valid && urgent && target_distance > staged_distance;

  // the staged distance trails a claim by one cycle, so that round's decision is skipped
  always_ff @(posedge clk) begin
    staged_distance_current <= !claim_fire;
  end

  // A decision ends when its staged job leaves the loader. A job claimed behind
  // it is judged in its own round, or it would preempt on the previous job's
  // urgency. No decision is made in a dispatch cycle, since a tile is idle then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preempt_pending <= 1'b0;
    end else if (target_strobe) begin
      preempt_pending <= preempt_wanted;
    end else if (preempt_sent || dispatch_valid || drop_valid || tile_event[preempt_pending_tile] || stale_now) begin
      preempt_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (target_strobe) begin
      preempt_pending_tile <= target_tile;
    end
  end

  assign preempt_valid = preempt_pending && tile_candidate[preempt_pending_tile] && tile_busy == '1 && !stale_now;
  assign preempt_tile = preempt_pending_tile;

  // patch enable, drain and re-enable
  assign enable_effective = config_valid ? config_enable : '0;

  for (genvar p = 0; p < PATCHES; p++) begin : g_drain
    assign drain_now[p] = !active[p] && !idle[p]
                          && !entry_running[2*p] && !entry_running[2*p+1];
  end

  always_comb begin
    enable_found = 1'b0;
    enable_candidate = 5'd0;
    for (int p = PATCHES - 1; p >= 0; p--) begin
      if (enable_effective[p] && !active[p] && idle[p]) begin
        enable_found = 1'b1;
        enable_candidate = 5'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_state <= ENABLE_IDLE;
      active <= '0;
      idle <= '1;
      patch_drain <= '0;
    end else begin
      patch_drain <= drain_now;
      for (int p = 0; p < PATCHES; p++) begin
        if (!enable_effective[p]) begin
          active[p] <= 1'b0;
        end
        if (drain_now[p]) begin
          idle[p] <= 1'b1;
        end
      end

      case (enable_state)
        ENABLE_IDLE: begin
          if (enable_found && frame_ready) begin
            enable_state <= ENABLE_CLEAR_X;
          end
        end
        ENABLE_CLEAR_X: begin
          if (clear_ready) begin
            enable_state <= ENABLE_CLEAR_Z;
          end
        end
        default: begin
          if (clear_ready) begin
            enable_state <= ENABLE_IDLE;
            if (enable_effective[enable_patch]) begin
              active[enable_patch] <= 1'b1;
              idle[enable_patch] <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (enable_state == ENABLE_IDLE) begin
      enable_patch <= enable_candidate;
    end
  end

  assign clear_valid = enable_state != ENABLE_IDLE;
  assign clear_row = {enable_patch, enable_state == ENABLE_CLEAR_Z};

  assign patch_active = active;
  assign patch_idle = idle;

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

  // distance of each running job to its effective deadline
  logic signed [19:0] check_distance [TILES];

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      case (entry_backlog[tile_entry[k]])
        3'd0, 3'd1: check_distance[k] = tile_deadline[k] - now;
        3'd2: check_distance[k] = tile_deadline[k] - config_credit - now;
        3'd3: check_distance[k] = tile_deadline[k] - {config_credit[18:0], 1'b0} - now;
        default: check_distance[k] = tile_deadline[k] - {config_credit[18:0], 1'b0} - config_credit - now;
      endcase
    end
  end

  // a PREEMPT goes to the preemptable job with the latest effective deadline
  for (genvar k = 0; k < TILES; k++) begin : g_victim_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     !(preempt_sent && tile_candidate[k] && check_distance[k] > check_distance[preempt_tile]))
      else $error("PREEMPT to tile %0d while tile %0d holds a later effective deadline", preempt_tile, k);
  end

endmodule
