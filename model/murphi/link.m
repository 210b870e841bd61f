const
  TILE_COUNT: 2;
  PATCH_COUNT: 2;
  JOB_BEATS: 2;
  STATE_BEATS: 2;
  BACKLOG_LIMIT: 2;
  WINDOW_BUDGET: 2;
  DISABLE_BUDGET: 1;
  DOWN_DEPTH: 2;
  UP_DEPTH: 2;

  -- rules stated by the specification, each turned off once by run.sh to show that the checks see it
  SLOT_FREE_BEFORE_PREEMPT: true;
  RECHECK_AT_DISPATCH: true;

  -- rules chosen where the specification is open, each turned off once by run.sh to replay its counterexample
  PREEMPT_AFTER_LAST_BEAT: true;
  CARRY_WRITTEN_BEFORE_READY: true;
  STATE_WRITTEN_BEFORE_SAVED: true;
  NO_PREEMPT_WHILE_DISABLED: true;
  DRAIN_RELEASES_SLOT: true;
  DRAIN_WAITS_FOR_WRITES: true;

type
  tile_t: scalarset(TILE_COUNT);
  patch_t: scalarset(PATCH_COUNT);
  check_t: 0..1;
  window_t: 0..1;
  epoch_t: 0..1;
  row_t: 0..STATE_BEATS - 1;
  beat_count_t: 0..JOB_BEATS + STATE_BEATS;

  -- the saved state and the result of a job both stand for the window that it decodes
  token_t: record
    patch: patch_t;
    check: check_t;
    window: window_t;
    epoch: epoch_t;
  end;

  down_kind_t: enum { DOWN_JOB, DOWN_RELOAD, DOWN_PREEMPT, DOWN_DATA };
  up_kind_t: enum { UP_FRAME, UP_CARRY, UP_SAVE, UP_DATA };

  down_beat_t: record
    kind: down_kind_t;
    token: token_t;
  end;

  up_beat_t: record
    kind: up_kind_t;
    token: token_t;
  end;

  down_link_t: record
    count: 0..DOWN_DEPTH;
    beats: array [0..DOWN_DEPTH - 1] of down_beat_t;
  end;

  up_link_t: record
    count: 0..UP_DEPTH;
    beats: array [0..UP_DEPTH - 1] of up_beat_t;
  end;

  tile_phase_t: enum { TILE_IDLE, TILE_LOAD, TILE_RELOAD, TILE_GROW, TILE_PEEL, TILE_RESULT, TILE_SAVE };

  tile_state_t: record
    phase: tile_phase_t;
    beats: beat_count_t;
    token: token_t;
    preempt: boolean;
  end;

  carry_row_t: record
    window: window_t;
    epoch: epoch_t;
  end;

  entry_phase_t: enum { ENTRY_IDLE, ENTRY_RUNNING, ENTRY_PREEMPTING, ENTRY_ANSWERED, ENTRY_SAVED, ENTRY_RELOADING };

  entry_t: record
    phase: entry_phase_t;
    tile: tile_t;
    backlog: 0..BACKLOG_LIMIT;
    window: window_t;
    carry_valid: boolean;
    carry_write: boolean;
    carry_value: carry_row_t;
    previous: boolean;
    must_finish: boolean;
  end;

  slot_t: record
    reserved: boolean;
    owner: check_t;
    rows: array [row_t] of token_t;
    writes: array [row_t] of boolean;
    values: array [row_t] of token_t;
  end;

  patch_state_t: record
    enabled: boolean;
    drained: boolean;
    epoch: epoch_t;
    entries: array [check_t] of entry_t;
    carries: array [check_t] of carry_row_t;
    slot: slot_t;
  end;

  send_kind_t: enum { SEND_NONE, SEND_JOB, SEND_RELOAD };

  sender_t: record
    kind: send_kind_t;
    beats: beat_count_t;
    token: token_t;
  end;

  receiver_t: record
    busy: boolean;
    patch: patch_t;
    check: check_t;
    saving: boolean;
    saved_beats: 0..STATE_BEATS;
  end;

  loader_t: record
    full: boolean;
    token: token_t;
  end;

var
  patches: array [patch_t] of patch_state_t;
  tiles: array [tile_t] of tile_state_t;
  down_links: array [tile_t] of down_link_t;
  up_links: array [tile_t] of up_link_t;
  senders: array [tile_t] of sender_t;
  receivers: array [tile_t] of receiver_t;
  loader: loader_t;
  windows_left: 0..WINDOW_BUDGET;
  disables_left: 0..DISABLE_BUDGET;

-- link queues

procedure push_down(t: tile_t; kind: down_kind_t; token: token_t);
begin
  assert down_links[t].count < DOWN_DEPTH "down link overflow";
  down_links[t].beats[down_links[t].count].kind := kind;
  down_links[t].beats[down_links[t].count].token := token;
  down_links[t].count := down_links[t].count + 1;
end;

procedure pop_down(t: tile_t);
begin
  for i: 0..DOWN_DEPTH - 1 do
    if i + 1 < down_links[t].count then
      down_links[t].beats[i] := down_links[t].beats[i + 1];
    end;
  end;
  down_links[t].count := down_links[t].count - 1;
  undefine down_links[t].beats[down_links[t].count];
end;

procedure push_up(t: tile_t; kind: up_kind_t; token: token_t);
begin
  assert up_links[t].count < UP_DEPTH "up link overflow";
  up_links[t].beats[up_links[t].count].kind := kind;
  up_links[t].beats[up_links[t].count].token := token;
  up_links[t].count := up_links[t].count + 1;
end;

procedure pop_up(t: tile_t);
begin
  for i: 0..UP_DEPTH - 1 do
    if i + 1 < up_links[t].count then
      up_links[t].beats[i] := up_links[t].beats[i + 1];
    end;
  end;
  up_links[t].count := up_links[t].count - 1;
  undefine up_links[t].beats[up_links[t].count];
end;

-- dispatcher view

function state_writes_pending(p: patch_t): boolean;
begin
  for r: row_t do
    if patches[p].slot.writes[r] then
      return true;
    end;
  end;
  return false;
end;

function job_eligible(p: patch_t; c: check_t): boolean;
begin
  return patches[p].enabled
    & patches[p].entries[c].phase = ENTRY_IDLE
    & patches[p].entries[c].backlog > 0
    & !(CARRY_WRITTEN_BEFORE_READY & patches[p].entries[c].carry_write)
    & !(loader.full & loader.token.patch = p & loader.token.check = c);
end;

function reload_eligible(p: patch_t; c: check_t): boolean;
begin
  return patches[p].enabled
    & patches[p].entries[c].phase = ENTRY_SAVED
    & patches[p].entries[c].backlog > 0
    & !(STATE_WRITTEN_BEFORE_SAVED & state_writes_pending(p));
end;

function tile_free(t: tile_t): boolean;
begin
  return !receivers[t].busy & senders[t].kind = SEND_NONE;
end;

function holds_job(t: tile_t; p: patch_t; c: check_t): boolean;
begin
  return tiles[t].phase != TILE_IDLE
    & tiles[t].token.patch = p
    & tiles[t].token.check = c;
end;

function slot_user(phase: entry_phase_t): boolean;
begin
  return phase = ENTRY_PREEMPTING | phase = ENTRY_SAVED | phase = ENTRY_RELOADING;
end;

procedure release_slot(p: patch_t);
begin
  patches[p].slot.reserved := false;
  undefine patches[p].slot.owner;
end;

procedure clear_sender(t: tile_t);
begin
  senders[t].kind := SEND_NONE;
  undefine senders[t].beats;
  undefine senders[t].token;
end;

procedure clear_receiver(t: tile_t);
begin
  receivers[t].busy := false;
  receivers[t].saving := false;
  undefine receivers[t].patch;
  undefine receivers[t].check;
  undefine receivers[t].saved_beats;
end;

procedure clear_tile(t: tile_t);
begin
  tiles[t].phase := TILE_IDLE;
  undefine tiles[t].beats;
  undefine tiles[t].token;
  undefine tiles[t].preempt;
end;

function pool_quiescent(): boolean;
begin
  return !loader.full
    & (forall t: tile_t do
         tiles[t].phase = TILE_IDLE
         & down_links[t].count = 0
         & up_links[t].count = 0
         & tile_free(t)
       end)
    & (forall p: patch_t do
         (patches[p].enabled | patches[p].drained)
         & !state_writes_pending(p)
         & forall c: check_t do
             patches[p].entries[c].phase = ENTRY_IDLE
             & patches[p].entries[c].backlog = 0
             & !patches[p].entries[c].carry_write
           end
       end);
end;

-- syndrome ingress and patch enable

ruleset p: patch_t do
  rule "window completes"
    patches[p].enabled
    & windows_left > 0
    & patches[p].entries[0].backlog < BACKLOG_LIMIT
    & patches[p].entries[1].backlog < BACKLOG_LIMIT
  ==>
  begin
    windows_left := windows_left - 1;
    for c: check_t do
      patches[p].entries[c].backlog := patches[p].entries[c].backlog + 1;
    end;
  end;

  rule "patch disabled"
    patches[p].enabled & disables_left > 0
  ==>
  begin
    patches[p].enabled := false;
    disables_left := disables_left - 1;
    for c: check_t do
      alias entry: patches[p].entries[c] do
        if entry.phase = ENTRY_SAVED then
          entry.phase := ENTRY_IDLE;
          release_slot(p);
        end;
        if entry.phase = ENTRY_RUNNING | entry.phase = ENTRY_RELOADING then
          entry.must_finish := true;
        end;
      end;
    end;
  end;

  rule "patch drained"
    !patches[p].enabled
    & !patches[p].drained
    & !(loader.full & loader.token.patch = p)
    & forall c: check_t do
        patches[p].entries[c].phase = ENTRY_IDLE
        | patches[p].entries[c].phase = ENTRY_SAVED
      end
    & !(DRAIN_WAITS_FOR_WRITES
        & (state_writes_pending(p)
           | exists c: check_t do patches[p].entries[c].carry_write end))
  ==>
  begin
    patches[p].drained := true;
    for c: check_t do
      alias entry: patches[p].entries[c] do
        entry.backlog := 0;
        entry.window := 0;
        entry.carry_valid := false;
        entry.previous := false;
        entry.must_finish := false;
        if DRAIN_RELEASES_SLOT & entry.phase = ENTRY_SAVED then
          entry.phase := ENTRY_IDLE;
          release_slot(p);
        end;
      end;
    end;
  end;

  rule "patch enabled"
    !patches[p].enabled & patches[p].drained
  ==>
  begin
    patches[p].enabled := true;
    patches[p].drained := false;
    patches[p].epoch := 1 - patches[p].epoch;
  end;
end;

-- window loader

ruleset p: patch_t; c: check_t do
  rule "loader stages a job"
    !loader.full & job_eligible(p, c)
  ==>
  var
    previous_window: window_t;
  begin
    alias entry: patches[p].entries[c] do
      if entry.previous then
        previous_window := 1 - entry.window;
        assert entry.carry_valid "carry of the previous window not marked stored";
        assert !isundefined(patches[p].carries[c].window)
          & patches[p].carries[c].window = previous_window
          & patches[p].carries[c].epoch = patches[p].epoch
          "loader read the carry row before the previous window's carry was written";
      else
        assert !entry.carry_valid "first window of an enabled patch reads a stale carry";
      end;

      loader.full := true;
      loader.token.patch := p;
      loader.token.check := c;
      loader.token.window := entry.window;
      loader.token.epoch := patches[p].epoch;
    end;
  end;
end;

rule "staged job dropped at dispatch"
  RECHECK_AT_DISPATCH & loader.full & !patches[loader.token.patch].enabled
==>
begin
  loader.full := false;
  undefine loader.token;
end;

-- dispatch

ruleset t: tile_t do
  rule "JOB dispatched"
    loader.full & patches[loader.token.patch].enabled & tile_free(t)
  ==>
  begin
    alias entry: patches[loader.token.patch].entries[loader.token.check] do
      assert entry.phase = ENTRY_IDLE "staged entry changed phase";
      entry.phase := ENTRY_RUNNING;
      entry.tile := t;
    end;

    senders[t].kind := SEND_JOB;
    senders[t].beats := 0;
    senders[t].token := loader.token;
    receivers[t].busy := true;
    receivers[t].patch := loader.token.patch;
    receivers[t].check := loader.token.check;
    loader.full := false;
    undefine loader.token;
  end;

  ruleset p: patch_t; c: check_t do
    rule "RELOAD dispatched"
      reload_eligible(p, c) & tile_free(t)
    ==>
    begin
      alias entry: patches[p].entries[c] do
        entry.phase := ENTRY_RELOADING;
        entry.tile := t;
        senders[t].kind := SEND_RELOAD;
        senders[t].beats := 0;
        senders[t].token.patch := p;
        senders[t].token.check := c;
        senders[t].token.window := entry.window;
        senders[t].token.epoch := patches[p].epoch;
      end;

      receivers[t].busy := true;
      receivers[t].patch := p;
      receivers[t].check := c;
    end;
  end;
end;

-- preempt decision

ruleset p: patch_t; c: check_t do
  rule "PREEMPT sent"
    patches[p].entries[c].phase = ENTRY_RUNNING
    & !(SLOT_FREE_BEFORE_PREEMPT & patches[p].slot.reserved)
    & !(NO_PREEMPT_WHILE_DISABLED & !patches[p].enabled)
    & down_links[patches[p].entries[c].tile].count < DOWN_DEPTH
    & (PREEMPT_AFTER_LAST_BEAT -> senders[patches[p].entries[c].tile].kind = SEND_NONE)
    & (senders[patches[p].entries[c].tile].kind = SEND_NONE
       | senders[patches[p].entries[c].tile].beats > 0)
  ==>
  var
    empty: token_t;
  begin
    patches[p].entries[c].phase := ENTRY_PREEMPTING;
    patches[p].slot.reserved := true;
    patches[p].slot.owner := c;
    undefine empty;
    push_down(patches[p].entries[c].tile, DOWN_PREEMPT, empty);
  end;
end;

-- down link, top side

ruleset t: tile_t do
  rule "JOB beat sent"
    senders[t].kind = SEND_JOB & down_links[t].count < DOWN_DEPTH
  ==>
  begin
    if senders[t].beats = 0 then
      push_down(t, DOWN_JOB, senders[t].token);
    else
      push_down(t, DOWN_DATA, senders[t].token);
    end;
    senders[t].beats := senders[t].beats + 1;
    if senders[t].beats = JOB_BEATS then
      clear_sender(t);
    end;
  end;

  rule "RELOAD beat sent"
    senders[t].kind = SEND_RELOAD & down_links[t].count < DOWN_DEPTH
  ==>
  var
    row: row_t;
  begin
    alias p: senders[t].token.patch do
      if senders[t].beats = 0 then
        push_down(t, DOWN_RELOAD, senders[t].token);
      else
        row := senders[t].beats - 1;
        assert !patches[p].slot.writes[row] "RELOAD read a state row whose SAVE write is still queued";
        push_down(t, DOWN_DATA, patches[p].slot.rows[row]);
      end;
      senders[t].beats := senders[t].beats + 1;

      -- the slot is released once the last state row has been read
      if senders[t].beats = 1 + STATE_BEATS then
        assert patches[p].slot.reserved & patches[p].slot.owner = senders[t].token.check
          "RELOAD read a slot that its entry does not own";
        release_slot(p);
        patches[p].entries[senders[t].token.check].phase := ENTRY_RUNNING;
        clear_sender(t);
      end;
    end;
  end;
end;

-- tile

ruleset t: tile_t do
  rule "tile takes a down beat"
    down_links[t].count > 0
  ==>
  begin
    alias beat: down_links[t].beats[0]; tile: tiles[t] do
      if tile.phase = TILE_IDLE then
        if beat.kind = DOWN_JOB then
          tile.phase := TILE_LOAD;
          tile.beats := 1;
          tile.token := beat.token;
        elsif beat.kind = DOWN_RELOAD then
          tile.phase := TILE_RELOAD;
          tile.beats := 1;
          tile.token := beat.token;
        elsif beat.kind = DOWN_DATA then
          error "data beat reached an idle tile";
        end;

      elsif tile.phase = TILE_LOAD then
        assert beat.kind = DOWN_DATA "header beat taken as a JOB data beat";
        assert beat.token = tile.token "JOB data beat of another job";
        tile.beats := tile.beats + 1;
        if tile.beats = JOB_BEATS then
          tile.phase := TILE_GROW;
          tile.preempt := false;
          undefine tile.beats;
        end;

      elsif tile.phase = TILE_RELOAD then
        assert beat.kind = DOWN_DATA "header beat taken as a RELOAD state beat";
        assert !isundefined(beat.token.patch) & beat.token = tile.token
          "RELOAD carried a state other than the one saved for this window";
        tile.beats := tile.beats + 1;
        if tile.beats = 1 + STATE_BEATS then
          tile.phase := TILE_GROW;
          tile.preempt := false;
          undefine tile.beats;
        end;

      elsif tile.phase = TILE_GROW then
        assert beat.kind = DOWN_PREEMPT "JOB, RELOAD or data beat reached a busy tile";
        assert !tile.preempt "second PREEMPT to one job";
        tile.preempt := true;

      elsif tile.phase = TILE_PEEL | tile.phase = TILE_RESULT then
        assert beat.kind = DOWN_PREEMPT "JOB, RELOAD or data beat reached a busy tile";

      else
        error "down beat reached a saving tile";
      end;
    end;
    pop_down(t);
  end;

  rule "tile grows and merges"
    tiles[t].phase = TILE_GROW & !tiles[t].preempt
  ==>
  begin
    tiles[t].phase := TILE_PEEL;
    undefine tiles[t].preempt;
  end;

  rule "tile starts a save"
    tiles[t].phase = TILE_GROW & tiles[t].preempt
  ==>
  begin
    tiles[t].phase := TILE_SAVE;
    tiles[t].beats := 0;
    undefine tiles[t].preempt;
  end;

  rule "tile sends FRAME"
    tiles[t].phase = TILE_PEEL & up_links[t].count < UP_DEPTH
  ==>
  begin
    push_up(t, UP_FRAME, tiles[t].token);
    tiles[t].phase := TILE_RESULT;
  end;

  rule "tile sends CARRY"
    tiles[t].phase = TILE_RESULT & up_links[t].count < UP_DEPTH
  ==>
  begin
    push_up(t, UP_CARRY, tiles[t].token);
    clear_tile(t);
  end;

  rule "tile sends a SAVE beat"
    tiles[t].phase = TILE_SAVE & up_links[t].count < UP_DEPTH
  ==>
  begin
    if tiles[t].beats = 0 then
      push_up(t, UP_SAVE, tiles[t].token);
    else
      push_up(t, UP_DATA, tiles[t].token);
    end;
    tiles[t].beats := tiles[t].beats + 1;
    if tiles[t].beats = 1 + STATE_BEATS then
      clear_tile(t);
    end;
  end;
end;

-- up link, top side

ruleset t: tile_t do
  rule "top takes an up beat"
    up_links[t].count > 0
  ==>
  var
    row: row_t;
  begin
    assert receivers[t].busy "answer from a tile that has no job";
    alias beat: up_links[t].beats[0];
          p: receivers[t].patch;
          c: receivers[t].check;
          entry: patches[receivers[t].patch].entries[receivers[t].check] do

      if beat.kind = UP_FRAME then
        assert !receivers[t].saving "FRAME inside a SAVE";
        assert entry.phase = ENTRY_RUNNING | entry.phase = ENTRY_PREEMPTING "FRAME for a job that was already answered";
        assert beat.token.patch = p
          & beat.token.check = c
          & beat.token.window = entry.window
          & beat.token.epoch = patches[p].epoch
          "FRAME result differs from the window that was dispatched";
        if entry.phase = ENTRY_PREEMPTING then
          release_slot(p);
        end;
        entry.phase := ENTRY_ANSWERED;

      elsif beat.kind = UP_CARRY then
        assert entry.phase = ENTRY_ANSWERED "CARRY without its FRAME";
        assert !entry.carry_write "carry write of the previous window still queued";
        entry.backlog := entry.backlog - 1;
        entry.carry_write := true;
        entry.carry_value.window := entry.window;
        entry.carry_value.epoch := patches[p].epoch;
        entry.carry_valid := true;
        entry.previous := true;
        entry.window := 1 - entry.window;
        entry.must_finish := false;
        entry.phase := ENTRY_IDLE;
        undefine entry.tile;
        clear_receiver(t);

      elsif beat.kind = UP_SAVE then
        assert entry.phase = ENTRY_PREEMPTING "SAVE for a job that was not preempted";
        assert !entry.must_finish "job running at patch disable was saved instead of finishing";
        assert patches[p].slot.reserved & patches[p].slot.owner = c "SAVE into a slot that the job does not own";
        assert !receivers[t].saving "second SAVE header";
        receivers[t].saving := true;
        receivers[t].saved_beats := 0;

      else
        assert receivers[t].saving "state beat outside a SAVE";
        row := receivers[t].saved_beats;
        assert !patches[p].slot.writes[row] "two SAVE writes queued for one state row";
        patches[p].slot.writes[row] := true;
        patches[p].slot.values[row] := beat.token;
        receivers[t].saved_beats := receivers[t].saved_beats + 1;
        if receivers[t].saved_beats = STATE_BEATS then
          entry.phase := ENTRY_SAVED;
          undefine entry.tile;
          clear_receiver(t);
        end;
      end;
    end;
    pop_up(t);
  end;
end;

-- context store port, in any order

-- the rows of one SAVE are written together, as the order among them does not matter

ruleset p: patch_t do
  rule "state rows written"
    state_writes_pending(p)
    & forall r: row_t do patches[p].slot.writes[r] end
  ==>
  begin
    for r: row_t do
      patches[p].slot.rows[r] := patches[p].slot.values[r];
      patches[p].slot.writes[r] := false;
      undefine patches[p].slot.values[r];
    end;
  end;
end;

ruleset p: patch_t; c: check_t do
  rule "carry row written"
    patches[p].entries[c].carry_write
  ==>
  begin
    patches[p].carries[c] := patches[p].entries[c].carry_value;
    patches[p].entries[c].carry_write := false;
    undefine patches[p].entries[c].carry_value;
  end;
end;

-- end of the workload

rule "pool quiescent"
  pool_quiescent()
==>
begin
end;

startstate "reset"
begin
  for p: patch_t do
    patches[p].enabled := true;
    patches[p].drained := false;
    patches[p].epoch := 0;
    patches[p].slot.reserved := false;
    for r: row_t do
      patches[p].slot.writes[r] := false;
    end;
    for c: check_t do
      patches[p].entries[c].phase := ENTRY_IDLE;
      patches[p].entries[c].backlog := 0;
      patches[p].entries[c].window := 0;
      patches[p].entries[c].carry_valid := false;
      patches[p].entries[c].carry_write := false;
      patches[p].entries[c].previous := false;
      patches[p].entries[c].must_finish := false;
    end;
  end;

  for t: tile_t do
    clear_tile(t);
    clear_sender(t);
    clear_receiver(t);
    down_links[t].count := 0;
    up_links[t].count := 0;
  end;

  loader.full := false;
  windows_left := WINDOW_BUDGET;
  disables_left := DISABLE_BUDGET;
end;

-- ownership

invariant "one owner of a context slot"
  forall p: patch_t do
    forall c: check_t do
      slot_user(patches[p].entries[c].phase)
      -> (patches[p].slot.reserved & patches[p].slot.owner = c)
    end
    & (patches[p].slot.reserved -> slot_user(patches[p].entries[patches[p].slot.owner].phase))
  end;

-- order

invariant "one job of an entry on the tiles"
  forall p: patch_t do
    forall c: check_t do
      forall t: tile_t do
        forall u: tile_t do
          (holds_job(t, p, c) & holds_job(u, p, c)) -> t = u
        end
      end
    end
  end;
