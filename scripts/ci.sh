#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends on a pass and fail count.
set -uo pipefail

# CORE SHARES
# Every sign-off run of the bench spends most of its time compiling the bench, and the two largest files of
# that build set its length, so two cores serve a run. The mutant check has a long phase of proofs and
# mutant runs after its build, which begins when the other builds are nearly done, so it gets the rest.
cores=${CI_CORES:-$(nproc)}
build_jobs=2
mutant_jobs=$(( cores - 2 * build_jobs ))
[ "$mutant_jobs" -ge "$build_jobs" ] || mutant_jobs=$build_jobs

# GROUPS
# Independent groups run side by side, the steps of a group one after the other, the longest group first.
eco1_flags="ECO1_COPY= BENCH_JOBS=$build_jobs COVERAGE_JOBS=$build_jobs MUTANT_JOBS=$mutant_jobs"
groups=(
  "eco1_mutants:make eco1-mutants $eco1_flags"
  "eco1_coverage:make eco1-coverage $eco1_flags"
  "eco1_bench:make eco1-bench $eco1_flags"
  "release_bench:make bench BENCH_JOBS=$build_jobs"
  "place:make flow-place|equivalence:make equiv|early:make early|floorplan:make check-floorplan|reset_cones:make eco1-reset-cones ECO1_COPY="
  "floorplan_bad_input:make check-floorplan-bad|scan_shift_bad_input:make scan-shift-bad|reset_x_bad_input:make reset-x-bad|measure_bad_input:make measure-bad|hold_record_bad_input:make hold-record-bad|flow_checks_bad_input:make check-flow-bad|views_bad_input:make views-bad|reset_cones_bad_input:make reset-cones-bad"
)

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

run_step() {
  local name=$1 command=$2 start status
  start=$(date +%s)
  $command > "$logs/$name.log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status"
}

run_group() {
  local step
  IFS='|' read -ra steps <<< "$1"
  for step in "${steps[@]}"; do
    run_step "${step%%:*}" "${step#*:}"
  done
}

# PATCHED COPY
# Release 1.1's three sign-off runs read one copy, made here before they start.
start=$(date +%s)
setup="eco1_copy:make eco1-copy"
run_step "${setup%%:*}" "${setup#*:}"

for group in "${groups[@]}"; do
  run_group "$group" &
done
wait

# SUMMARY
passed=0
failed=0
for group in "$setup" "${groups[@]}"; do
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

echo "=== wall time $(( $(date +%s) - start )) s on $cores cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
