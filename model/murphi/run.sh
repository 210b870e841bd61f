#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/murphi
seconds=300
misses=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

mkdir -p "$work"

# copy a model with some constants replaced, and build its verifier
build() {
  name=$1
  model=$2
  deadlock=$3
  threads=$4
  shift 4

  cp "$here/$model" "$work/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$work/$name.m"; then
      echo "FAIL $name: $model has no constant $key"
      exit 1
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$work/$name.m"
  done

  rumur --quiet --deadlock-detection "$deadlock" --pack-state off --threads "$threads" \
    --output "$work/$name.c" "$work/$name.m"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
}

run() {
  name=$1
  if timeout "$seconds" "$work/$name" >"$work/$name.log" 2>&1; then
    status=0
  else
    status=$?
  fi
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
}

# the model as written must pass
expect_pass() {
  name=$1
  model=$2
  deadlock=$3
  build "$name" "$model" "$deadlock" 2
  run "$name"
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "PASS $name: $states"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $seconds s"
    misses=$((misses + 1))
  else
    echo "FAIL $name: see $work/$name.log"
    misses=$((misses + 1))
  fi
}

# with one rule turned off, the model must give its counterexample
# one thread, so that the first error found is the same on every run
expect_error() {
  name=$1
  message=$2
  model=$3
  deadlock=$4
  shift 4
  build "$name" "$model" "$deadlock" 1 "$@"
  run "$name"
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qF "$message" "$work/$name.log"; then
    echo "PASS $name: $message ($states)"
  else
    echo "FAIL $name: expected \"$message\", see $work/$name.log"
    misses=$((misses + 1))
  fi
}

# link and context protocol
expect_pass link link.m stuck
expect_error link_slot_not_checked 'invariant "one owner of a context slot" failed' \
  link.m stuck SLOT_FREE_BEFORE_PREEMPT=false
expect_error link_staged_job_kept 'deadlock' \
  link.m stuck RECHECK_AT_DISPATCH=false
expect_error link_preempt_inside_job 'header beat taken as a JOB data beat' \
  link.m stuck PREEMPT_AFTER_LAST_BEAT=false
expect_error link_carry_read_early "loader read the carry row before the previous window's carry was written" \
  link.m stuck CARRY_WRITTEN_BEFORE_READY=false
expect_error link_state_read_early 'RELOAD read a state row whose SAVE write is still queued' \
  link.m stuck STATE_WRITTEN_BEFORE_SAVED=false
expect_error link_preempt_disabled 'job running at patch disable was saved instead of finishing' \
  link.m stuck NO_PREEMPT_WHILE_DISABLED=false
expect_error link_stale_context 'deadlock' \
  link.m stuck DRAIN_RELEASES_SLOT=false
expect_error link_drain_early 'two SAVE writes queued for one state row' \
  link.m stuck DRAIN_WAITS_FOR_WRITES=false

# dispatcher pipeline
expect_pass dispatcher dispatcher.m off
expect_error dispatcher_no_recheck 'stale winner dispatched while staged, running or reloading' \
  dispatcher.m off RECHECK_AT_DISPATCH=false DISPATCH_INTERVAL=2
expect_error dispatcher_result_late 'PREEMPT sent to a job whose answer has arrived' \
  dispatcher.m off RESULT_BEFORE_PREEMPT=false
expect_error dispatcher_saved_ignored 'liveness property "every window can be decoded" violated' \
  dispatcher.m off SAVED_ENTRY_ELIGIBLE=false
expect_error dispatcher_stale_preempt 'PREEMPT sent for a winner that no longer waits' \
  dispatcher.m off PREEMPT_FOR_STAGED_JOB=false
expect_error dispatcher_second_preempt 'second PREEMPT for one winner' \
  dispatcher.m off ONE_PREEMPT_OUTSTANDING=false
expect_error dispatcher_outstanding_to_frame 'second PREEMPT for one winner' \
  dispatcher.m off OUTSTANDING_UNTIL_TILE_IDLE=false
expect_error dispatcher_stale_decision 'PREEMPT sent for a winner that no longer waits' \
  dispatcher.m off DECISION_ENDS_WITH_STAGED_JOB=false
expect_error dispatcher_stale_victim 'PREEMPT sent to a job that replaced the sampled one' \
  dispatcher.m off STALE_ROUND_DECIDES_NOTHING=false
expect_error dispatcher_backlog_ignored 'PREEMPT sent to a job whose effective deadline moved after the sample' \
  dispatcher.m off BACKLOG_CHANGE_STALE=false
expect_error dispatcher_backlog_flags_only 'PREEMPT sent to a job whose effective deadline moved after the sample' \
  dispatcher.m off STALE_EVENT_AT_ONCE=false

if [ "$misses" -ne 0 ]; then
  echo "MODEL FAIL: $misses of 20 runs missed"
  exit 1
fi
echo "MODEL PASS"
