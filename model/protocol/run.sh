#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SOURCE=$ROOT/model/protocol
OUT=$ROOT/build/model
THREADS=${MODEL_THREADS:-4}
LIMIT=${MODEL_TIMEOUT:-300}
mkdir -p "$OUT"

for tool in rumur cc timeout; do
  command -v $tool >/dev/null 2>&1 || { echo "model: $tool not found"; exit 1; }
done

SUMMARY=$OUT/summary.txt
: > "$SUMMARY"
FAILED=0

# RUN ONE CONFIGURATION
# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression that the first error
# message must match. Names given on the command line select runs.
run() {
  name=$1
  model=$2
  expect=$3
  shift 3

  if [ -n "$SELECT" ] && ! echo " $SELECT " | grep -q " $name "; then
    return
  fi

  cp "$SOURCE/$model.m" "$OUT/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $constant: " "$OUT/$name.m"; then
      echo "model: $name: no constant $constant in $model.m"
      FAILED=1
      return
    fi
    sed -i -E "s/^(  $constant:) [^;]*;/\1 $value;/" "$OUT/$name.m"
  done

  if ! rumur --threads "$THREADS" --deadlock-detection stuck --colour off \
        --output "$OUT/$name.c" "$OUT/$name.m" > "$OUT/$name.rumur.log" 2>&1; then
    echo "model: $name: rumur failed, see $OUT/$name.rumur.log"
    FAILED=1
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread > "$OUT/$name.cc.log" 2>&1; then
    echo "model: $name: compile failed, see $OUT/$name.cc.log"
    FAILED=1
    return
  fi

  start=$(date +%s)
  timeout "$LIMIT" "$OUT/$name" > "$OUT/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$OUT/$name.log" | tail -n 1)
  message=$(sed -n -e '/error trace for the error/{n;n;p;q;}' "$OUT/$name.log" | sed -e 's/^[[:space:]]*//' -e "s|$OUT/||")

  if [ $status -eq 124 ]; then
    result="TIMEOUT"
  elif grep -q "No error found" "$OUT/$name.log"; then
    result="pass"
  elif grep -q "error(s) found" "$OUT/$name.log"; then
    result="error"
  else
    result="CRASH"
  fi

  verdict=FAIL
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] && verdict=ok
  elif [ "$result" = error ] && echo "$message" | grep -Eq "$expect"; then
    verdict=ok
  fi
  [ $verdict = ok ] || FAILED=1

  printf '%-34s %-5s %-8s %10s states %5s s  %s\n' "$name" "$verdict" "$result" "${states:-?}" "$seconds" \
    "${message:-}" | tee -a "$SUMMARY"
}

SELECT="$*"

# MESSAGE MODEL
run messages.shootdown messages pass
run messages.map_flush messages pass \
  SHOOTDOWNS=0 REMAPS=0 MAPS=1 FLUSHES=1 OTHER_CLUSTER=true
run messages.reset messages pass \
  RESETS=1 REMAPS=0

# Seeded faults: each clears one rule and must give the error that it prevents.
run fault.staging_at_issue messages "staging overflow" \
  STAGING_AT_ISSUE=false
run fault.every_end_reported messages "walk is live" \
  EVERY_END_REPORTED=false
run fault.marker_on_result_path messages "deadlock|after the release completed" \
  MARKER_ON_RESULT_PATH=false
run fault.marker_both_lanes messages "deadlock|after the release completed" \
  MARKER_BOTH_LANES=false
run fault.marker_takes_credit messages "lane queue overflow" \
  MARKER_TAKES_CREDIT=false
run fault.fault_every_waiter messages "fault for a page that was mapped" \
  SHOOTDOWNS=0 REMAPS=0 FAULT_RULE=0
run fault.fault_by_line messages "fault for a page that was mapped" \
  SHOOTDOWNS=0 REMAPS=0 FAULT_RULE=1
run fault.flush_marks_stale messages "old directory entry" \
  SHOOTDOWNS=0 REMAPS=0 MAPS=0 FLUSHES=1 FLUSH_MARKS_STALE=false
run fault.clear_bars_cache messages "old directory entry" \
  SHOOTDOWNS=0 REMAPS=0 MAPS=0 FLUSHES=1 CLEAR_BARS_CACHE=false
run fault.fault_not_completed messages "store outstanding at block_done|zero count" \
  REMAPS=0 FAULT_NOT_COMPLETED=false
run fault.join_retired_ready messages "walk is live" \
  SHOOTDOWNS=0 REMAPS=0 MAPS=0 JOIN_RETIRED_READY=false
run fault.block_ack_after_retire messages "never matched" \
  MAPS=0 BLOCK_ACK_AFTER_RETIRE=false
run fault.reset_discards_reads messages "before the reset|no read outstanding" \
  SHOOTDOWNS=0 REMAPS=0 MAPS=0 RESETS=1 RESET_DISCARDS_READS=false
run fault.reset_clears_east messages "store outstanding at block_done|zero count" \
  REMAPS=0 MAPS=0 RESETS=1 RESET_CLEARS_EAST=false
run bound.refills messages "missed again after its fill" \
  SHOOTDOWNS=0 REMAPS=0 MAPS=0 MAX_REFILLS=2

# PIPELINE MODEL
run pipeline.slice slice_pipeline pass

# Seeded faults of the pipeline
run fault.flag_at_s1 slice_pipeline "way that a block invalidated" \
  FLAG_AT_S1=false
run fault.ack_after_flag slice_pipeline "between the acknowledge and the release" \
  ACK_AFTER_FLAG=false
run fault.marker_in_order slice_pipeline "blocked result after the release marker" \
  MARKER_IN_ORDER=false
run fault.hold_in_write_cycle slice_pipeline "two SRAM accesses in one cycle" \
  HOLD_IN_WRITE_CYCLE=false
run fault.one_write_op slice_pipeline "old mapping|way that a block invalidated|between the acknowledge" \
  ONE_WRITE_OP=false
run fault.undo_stores slice_pipeline "count equals the stores" \
  UNDO_STORES=false
run fault.stall_when_full slice_pipeline "translated store without a count" \
  STALL_WHEN_FULL=false

echo "model: summary in $SUMMARY"
if [ $FAILED -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
