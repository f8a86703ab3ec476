#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends on a pass and fail count.
set -uo pipefail

# Independent groups run side by side, the steps of a group one after the other. The two sign-off runs of
# the testbench hold most of the time, so each gets a group of its own.
groups=(
  "release_bench:make bench"
  "eco1_function:make eco1-function"
  "place:make flow-place|equivalence:make equiv|early:make early|floorplan:make check-floorplan"
  "floorplan_bad_input:make check-floorplan-bad|scan_shift_bad_input:make scan-shift-bad|reset_x_bad_input:make reset-x-bad|measure_bad_input:make measure-bad|hold_record_bad_input:make hold-record-bad|flow_checks_bad_input:make check-flow-bad|views_bad_input:make views-bad"
)

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

run_group() {
  local group=$1 step name command start status
  IFS='|' read -ra steps <<< "$group"
  for step in "${steps[@]}"; do
    name=${step%%:*}
    command=${step#*:}
    start=$(date +%s)
    $command > "$logs/$name.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status"
  done
}

start=$(date +%s)
for group in "${groups[@]}"; do
  run_group "$group" &
done
wait

passed=0
failed=0
for group in "${groups[@]}"; do
  IFS='|' read -ra steps <<< "$group"
  for step in "${steps[@]}"; do
    name=${step%%:*}
    command=${step#*:}
    echo "=== $name: $command"
    if [ ! -f "$logs/$name.status" ]; then
      echo "=== $name FAILED: it left no status"
      failed=$((failed + 1))
      continue
    fi
    read -r status seconds < "$logs/$name.status"
    tail -n 15 "$logs/$name.log"
    if [ "$status" -eq 0 ]; then
      echo "=== $name passed in $seconds s"
      passed=$((passed + 1))
    else
      echo "=== $name FAILED in $seconds s (exit $status, log $logs/$name.log)"
      failed=$((failed + 1))
    fi
  done
done

echo "=== wall time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
