const
  ENTRY_COUNT: 4;
  GROUP_COUNT: 2;
  GROUP_SIZE: 2;
  PATCH_COUNT: 2;
  TILE_COUNT: 2;
  BACKLOG_LIMIT: 2;
  DISPATCH_INTERVAL: 4;
  ROUND_CYCLES: 2;

  -- rules stated by the specification, each turned off once by run.sh to show that the checks see it
  RECHECK_AT_DISPATCH: true;
  RESULT_BEFORE_PREEMPT: true;
  SAVED_ENTRY_ELIGIBLE: true;
  PREEMPT_FOR_STAGED_JOB: true;
  ONE_PREEMPT_OUTSTANDING: true;
  DECISION_ENDS_WITH_STAGED_JOB: true;
  STALE_ROUND_DECIDES_NOTHING: true;
  BACKLOG_CHANGE_STALE: true;
  STALE_EVENT_AT_ONCE: true;

  -- rule chosen where the specification is open, turned off once by run.sh to replay its counterexample
  OUTSTANDING_UNTIL_TILE_IDLE: true;

type
  entry_t: 0..ENTRY_COUNT - 1;
  group_t: 0..GROUP_COUNT - 1;
  patch_t: 0..PATCH_COUNT - 1;
  tile_t: 0..TILE_COUNT - 1;
  sample_t: 0..TILE_COUNT;

  entry_phase_t: enum { IDLE, STAGED, RUNNING, PREEMPTING, ANSWERED, SAVING, SAVED, RELOADING };

  entry_state_t: record
    phase: entry_phase_t;
    backlog: 0..BACKLOG_LIMIT;
    urgent: boolean;
    tile: tile_t;
  end;

  candidate_t: record
    valid: boolean;
    entry: entry_t;
  end;

  preempt_record_t: record
    valid: boolean;
    winner: entry_t;
    tile: tile_t;
  end;

  decision_t: record
    valid: boolean;
    winner: entry_t;
    tile: tile_t;
    victim: entry_t;
    moved: boolean;
  end;

  -- The target round's sample of the tile that holds the running job with the latest deadline. Moved
  -- is set when the sampled job's backlog changes after the sample, and a decision takes it over.
  target_t: record
    sampled: boolean;
    age: 0..ROUND_CYCLES;
    stale: boolean;
    tile: tile_t;
    entry: entry_t;
    moved: boolean;
  end;

  staged_t: record
    valid: boolean;
    entry: entry_t;
    reload: boolean;
  end;

  slot_t: record
    reserved: boolean;
    owner: entry_t;
  end;

  tile_state_t: record
    busy: boolean;
    entry: entry_t;
  end;

  -- a tile event is 0 for none, 1 for the next answer beat or the end of a RELOAD, and 2 for a SAVE header
  event_t: 0..2;

var
  entries: array [entry_t] of entry_state_t;
  slots: array [patch_t] of slot_t;
  tiles: array [tile_t] of tile_state_t;
  stage1: array [group_t] of candidate_t;
  stage2: candidate_t;
  staged: staged_t;
  since_dispatch: 0..DISPATCH_INTERVAL - 1;
  preempt_pending: boolean;
  preempt_tile: tile_t;
  last_preempt: preempt_record_t;
  decided: decision_t;
  target: target_t;
  change_seen: boolean;

-- table views

function patch_of(e: entry_t): patch_t;
begin
  return e / 2;
end;

-- patch 1 holds one window at most to keep the run near a minute, and patch 0 holds two,
-- so that an entry can be ready again in the cycle its CARRY arrives

function backlog_limit(p: patch_t): 1..BACKLOG_LIMIT;
begin
  if p = 0 then
    return BACKLOG_LIMIT;
  end;
  return 1;
end;

function eligible(entry: entry_state_t): boolean;
begin
  return entry.backlog > 0 & (entry.phase = IDLE | (SAVED_ENTRY_ELIGIBLE & entry.phase = SAVED));
end;

function beats(a: entry_t; a_urgent: boolean; b: entry_t; b_urgent: boolean): boolean;
begin
  return (a_urgent & !b_urgent) | (a_urgent = b_urgent & a < b);
end;

function slot_user(phase: entry_phase_t): boolean;
begin
  return phase = PREEMPTING | phase = SAVING | phase = SAVED | phase = RELOADING;
end;

function on_tile(phase: entry_phase_t): boolean;
begin
  return phase = RUNNING | phase = PREEMPTING | phase = ANSWERED | phase = SAVING | phase = RELOADING;
end;

function preemptable(tile: tile_state_t; table: array [entry_t] of entry_state_t;
                     slot_table: array [patch_t] of slot_t): boolean;
begin
  return tile.busy & table[tile.entry].phase = RUNNING & !slot_table[patch_of(tile.entry)].reserved;
end;

function event_possible(t: tile_t; event: event_t): boolean;
begin
  if event = 0 then
    return true;
  end;
  if !tiles[t].busy then
    return false;
  end;
  return event = 1 | entries[tiles[t].entry].phase = PREEMPTING;
end;

procedure release_slot(p: patch_t);
begin
  slots[p].reserved := false;
  undefine slots[p].owner;
end;

procedure end_preempt();
begin
  preempt_pending := false;
  undefine preempt_tile;
end;

procedure end_decision();
begin
  decided.valid := false;
  undefine decided.winner;
  undefine decided.tile;
  undefine decided.victim;
  undefine decided.moved;
end;

procedure end_round();
begin
  target.sampled := false;
  undefine target.age;
  undefine target.stale;
  undefine target.tile;
  undefine target.entry;
  undefine target.moved;
end;

procedure forget_preempt();
begin
  last_preempt.valid := false;
  undefine last_preempt.winner;
  undefine last_preempt.tile;
end;

procedure free_tile(t: tile_t);
begin
  tiles[t].busy := false;
  undefine tiles[t].entry;
  if preempt_pending & preempt_tile = t then
    end_preempt();
  end;
  if last_preempt.valid & last_preempt.tile = t then
    forget_preempt();
  end;
end;

-- ingress and the passing of time change the tables between two clock edges

-- A window completes for patch p. The new backlog is seen in the next cycle, and it moves the effective
-- deadline of each job of p. It is noted only while a round's sample or a decision could rest on the old one.
procedure backlog_change(p: patch_t);
begin
  if exists t: tile_t do preemptable(tiles[t], entries, slots) & patch_of(tiles[t].entry) = p end
     & (target.sampled | decided.valid) then
    change_seen := true;
  end;
  if target.sampled & patch_of(target.entry) = p then
    target.moved := true;
  end;
  if decided.valid & patch_of(decided.victim) = p then
    decided.moved := true;
  end;
end;

ruleset p: patch_t do
  rule "window completes"
    entries[2 * p].backlog < backlog_limit(p) & entries[2 * p + 1].backlog < backlog_limit(p)
  ==>
  begin
    entries[2 * p].backlog := entries[2 * p].backlog + 1;
    entries[2 * p + 1].backlog := entries[2 * p + 1].backlog + 1;
    backlog_change(p);
  end;
end;

-- an entry turns urgent as time passes or its backlog grows, and leaves urgency only when its window is done

ruleset e: entry_t do
  rule "entry turns urgent"
    !entries[e].urgent
  ==>
  begin
    entries[e].urgent := true;
  end;
end;

-- one clock cycle

-- The target round's sample comes in a cycle before its strobe. The RTL samples one tile a cycle, so
-- the model takes the sample of the target tile, which it chooses then, and a gain of a preemptable job
-- on any tile after that sample stands for a gain after that tile's own sample, as does a change of a
-- preemptable job's backlog. A round is kept only while it can decide: every tile busy and a job staged
-- at the sample, a target job that may be preempted and is not urgent, no staleness, and a strobe
-- within ROUND_CYCLES cycles.

ruleset event_0: event_t; event_1: event_t; sample: sample_t; strobe: boolean do
  rule "cycle"
    event_possible(0, event_0) & event_possible(1, event_1)
    & (sample < TILE_COUNT -> (!strobe & !target.sampled))
    & ((target.sampled & target.age = ROUND_CYCLES) -> strobe)
  ==>
  var
    before: array [entry_t] of entry_state_t;
    tiles_before: array [tile_t] of tile_state_t;
    slots_before: array [patch_t] of slot_t;
    check: array [entry_t] of entry_state_t;
    tile_event: array [tile_t] of boolean;
    staged_left: boolean;
    next_stage1: array [group_t] of candidate_t;
    next_stage2: candidate_t;
    waiting: staged_t;
    event: event_t;
    idle_tile: candidate_t;
    winner: entry_t;
    victim: entry_t;
    seen: boolean;
    sampled_before: boolean;
  begin
    before := entries;
    tiles_before := tiles;
    slots_before := slots;
    waiting := staged;
    seen := change_seen;
    sampled_before := target.sampled;
    change_seen := false;

    -- target round sample from the registered tables
    if sample < TILE_COUNT then
      if preemptable(tiles[sample], entries, slots) & !entries[tiles[sample].entry].urgent
         & forall t: tile_t do tiles[t].busy end & staged.valid then
        target.sampled := true;
        target.age := 0;
        target.stale := false;
        target.tile := sample;
        target.entry := tiles[sample].entry;
        target.moved := false;
      end;
    end;

    -- tournament stage 1 from the registered tables
    for g: group_t do
      next_stage1[g].valid := false;
      undefine next_stage1[g].entry;
      for i: 0..GROUP_SIZE - 1 do
        alias e: g * GROUP_SIZE + i do
          if eligible(before[e])
             & (!next_stage1[g].valid
                | beats(e, before[e].urgent, next_stage1[g].entry, before[next_stage1[g].entry].urgent)) then
            next_stage1[g].valid := true;
            next_stage1[g].entry := e;
          end;
        end;
      end;
    end;

    -- tournament stage 2 from the stage 1 registers
    next_stage2.valid := false;
    undefine next_stage2.entry;
    for g: group_t do
      if stage1[g].valid
         & (!next_stage2.valid
            | beats(stage1[g].entry, before[stage1[g].entry].urgent,
                    next_stage2.entry, before[next_stage2.entry].urgent)) then
        next_stage2 := stage1[g];
      end;
    end;

    -- answers from the tiles
    for t: tile_t do
      if t = 0 then
        event := event_0;
      else
        event := event_1;
      end;

      tile_event[t] := event != 0;
      if event != 0 then
        alias e: tiles[t].entry; entry: entries[tiles[t].entry] do
          if event = 2 then
            entry.phase := SAVING;
            if !OUTSTANDING_UNTIL_TILE_IDLE & preempt_pending & preempt_tile = t then
              end_preempt();
            end;
          elsif entry.phase = RELOADING then
            release_slot(patch_of(e));
            entry.phase := RUNNING;
          elsif entry.phase = RUNNING | entry.phase = PREEMPTING then
            if entry.phase = PREEMPTING then
              release_slot(patch_of(e));
              if !OUTSTANDING_UNTIL_TILE_IDLE & preempt_pending & preempt_tile = t then
                end_preempt();
              end;
            end;
            entry.phase := ANSWERED;
          elsif entry.phase = ANSWERED then
            entry.backlog := entry.backlog - 1;
            entry.urgent := false;
            entry.phase := IDLE;
            undefine entry.tile;
            free_tile(t);
          else
            entry.phase := SAVED;
            undefine entry.tile;
            free_tile(t);
          end;
        end;
      end;
    end;

    -- staged job to the lowest idle tile
    idle_tile.valid := false;
    for t: tile_t do
      if !tiles[t].busy & !idle_tile.valid then
        idle_tile.valid := true;
        idle_tile.entry := t;
      end;
    end;

    staged_left := staged.valid & idle_tile.valid;
    if staged_left then
      alias entry: entries[staged.entry]; tile: idle_tile.entry do
        if staged.reload then
          entry.phase := RELOADING;
        else
          entry.phase := RUNNING;
        end;
        entry.tile := tile;
        tiles[tile].busy := true;
        tiles[tile].entry := staged.entry;
      end;
      if last_preempt.valid & last_preempt.winner = staged.entry then
        forget_preempt();
      end;
      staged.valid := false;
      undefine staged.entry;
      undefine staged.reload;
    end;

    -- stage 2 winner into the staging buffer, which the loader leaves empty while it sends a RELOAD
    if !staged.valid
       & since_dispatch = DISPATCH_INTERVAL - 1
       & stage2.valid
       & !exists e: entry_t do entries[e].phase = RELOADING end
       & (!RECHECK_AT_DISPATCH | eligible(entries[stage2.entry])) then
      winner := stage2.entry;
      assert eligible(entries[winner]) "stale winner dispatched while staged, running or reloading";
      staged.valid := true;
      staged.entry := winner;
      staged.reload := entries[winner].phase = SAVED;
      entries[winner].phase := STAGED;
      since_dispatch := 0;
    elsif since_dispatch < DISPATCH_INTERVAL - 1 then
      since_dispatch := since_dispatch + 1;
    end;

    -- a backlog change seen in this cycle drops a decision before its PREEMPT leaves
    if STALE_EVENT_AT_ONCE & seen then
      end_decision();
    end;

    -- PREEMPT of the decision registered in an earlier cycle, in a cycle with no idle tile
    if RESULT_BEFORE_PREEMPT then
      check := entries;
    else
      check := before;
    end;

    if decided.valid & !idle_tile.valid then
      winner := decided.winner;
      victim := tiles_before[decided.tile].entry;
      if check[victim].phase = RUNNING & !slots[patch_of(victim)].reserved then
        assert entries[victim].phase = RUNNING "PREEMPT sent to a job whose answer has arrived";
        assert entries[winner].phase = STAGED | eligible(entries[winner]) "PREEMPT sent for a winner that no longer waits";
        assert !(last_preempt.valid & last_preempt.winner = winner) "second PREEMPT for one winner";
        assert victim = decided.victim "PREEMPT sent to a job that replaced the sampled one";
        assert !decided.moved "PREEMPT sent to a job whose effective deadline moved after the sample";
        entries[victim].phase := PREEMPTING;
        slots[patch_of(victim)].reserved := true;
        slots[patch_of(victim)].owner := victim;
        preempt_pending := true;
        preempt_tile := decided.tile;
        last_preempt.valid := true;
        last_preempt.winner := winner;
        last_preempt.tile := decided.tile;
        end_decision();
      end;
    end;

    -- a decision ends with any event of the victim's tile, and with its staged job
    if decided.valid & tile_event[decided.tile] then
      end_decision();
    end;
    if DECISION_ENDS_WITH_STAGED_JOB & decided.valid & staged_left then
      end_decision();
    end;

    -- a tile that gains a preemptable job after the sample makes the round stale
    if target.sampled then
      if target.age < ROUND_CYCLES then
        target.age := target.age + 1;
      end;
      for t: tile_t do
        if !preemptable(tiles_before[t], before, slots_before) & preemptable(tiles[t], entries, slots) then
          target.stale := true;
        end;
      end;
      if STALE_ROUND_DECIDES_NOTHING & target.stale then
        end_round();
      end;
    end;

    -- a backlog change seen in the cycle of the strobe keeps it from deciding
    if STALE_EVENT_AT_ONCE & seen & strobe then
      end_round();
    end;

    -- a new decision at a tournament strobe, in a cycle that starts with no idle tile, on the round's sample
    if strobe then
      end_decision();
      if !idle_tile.valid
         & target.sampled
         & !(ONE_PREEMPT_OUTSTANDING & preempt_pending)
         & (PREEMPT_FOR_STAGED_JOB -> waiting.valid)
         & (!PREEMPT_FOR_STAGED_JOB -> stage2.valid) then
        if PREEMPT_FOR_STAGED_JOB then
          winner := waiting.entry;
        else
          winner := stage2.entry;
        end;
        victim := target.entry;
        if check[winner].urgent & !check[victim].urgent then
          decided.valid := true;
          decided.winner := winner;
          decided.tile := target.tile;
          decided.victim := victim;
          decided.moved := target.moved;
        end;
      end;
      end_round();
    end;

    -- the stale flags register the change, so no later strobe decides on this sample
    if BACKLOG_CHANGE_STALE & seen & sampled_before & target.sampled then
      end_round();
    end;

    stage1 := next_stage1;
    stage2 := next_stage2;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    entries[e].phase := IDLE;
    entries[e].backlog := 0;
    entries[e].urgent := false;
    undefine entries[e].tile;
  end;
  for p: patch_t do
    release_slot(p);
  end;
  for t: tile_t do
    tiles[t].busy := false;
    undefine tiles[t].entry;
  end;
  for g: group_t do
    stage1[g].valid := false;
    undefine stage1[g].entry;
  end;
  stage2.valid := false;
  undefine stage2.entry;
  staged.valid := false;
  undefine staged.entry;
  undefine staged.reload;
  since_dispatch := DISPATCH_INTERVAL - 1;
  change_seen := false;
  end_preempt();
  forget_preempt();
  end_decision();
  end_round();
end;

-- ownership

invariant "one owner of a context slot"
  forall e: entry_t do
    slot_user(entries[e].phase) -> (slots[patch_of(e)].reserved & slots[patch_of(e)].owner = e)
  end;

invariant "tiles and entries agree"
  forall e: entry_t do
    on_tile(entries[e].phase)
    -> (tiles[entries[e].tile].busy & tiles[entries[e].tile].entry = e)
  end
  & forall t: tile_t do
      tiles[t].busy -> (on_tile(entries[tiles[t].entry].phase) & entries[tiles[t].entry].tile = t)
    end
  & (staged.valid -> entries[staged.entry].phase = STAGED);

-- deadlock

liveness "every window can be decoded"
  !staged.valid
  & forall e: entry_t do entries[e].backlog = 0 end
  & forall t: tile_t do !tiles[t].busy end;
