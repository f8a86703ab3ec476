#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends on a pass and fail count.
set -uo pipefail

steps=(
  "function:make function"
  "place:make flow-place"
  "equivalence:make equiv"
  "early:make early"
  "floorplan:make check-floorplan"
  "floorplan_bad_input:make check-floorplan-bad"
  "scan_shift_bad_input:make scan-shift-bad"
  "reset_x_bad_input:make reset-x-bad"
  "measure_bad_input:make measure-bad"
  "hold_record_bad_input:make hold-record-bad"
  "flow_checks_bad_input:make check-flow-bad"
  "views_bad_input:make views-bad"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  echo "=== $name: $command"
  start=$(date +%s)
  if $command; then
    echo "=== $name passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
