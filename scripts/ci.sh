#!/usr/bin/env bash
# Continuous integration steps in two lanes
set -uo pipefail

ci_dir=${CI_DIR:-build/ci}
make_command=${MAKE:-make}
mkdir -p "$ci_dir"
: > "$ci_dir/results.txt"

# Run one step through make, log it and record its verdict and time
run_step() {
  local step=$1
  local start
  local result
  start=$(date +%s)
  echo "ci: $step started at $(date +%T)"
  if $make_command --no-print-directory "ci-$step" > "$ci_dir/$step.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  local seconds=$(( $(date +%s) - start ))
  echo "$step $result $seconds" >> "$ci_dir/results.txt"
  echo "ci: $step $result in $seconds s (log $ci_dir/$step.log)"
  tail -3 "$ci_dir/$step.log" | sed 's/^/ci:   /'
}

# Mark a step failed without running it
skip_step() {
  echo "$1 FAIL 0" >> "$ci_dir/results.txt"
  echo "ci: $1 FAIL, it needs $2, which failed"
}

run_step tools

# Lane 1: the RTL's function at both levels
(
  run_step function-top &
  run_step function-head &
  run_step bench-confirm &
  wait
) &

# Lane 2: the head through placement, then what reads the placed head; the two early runs side by side
(
  run_step flow-head
  if grep -q '^flow-head PASS' "$ci_dir/results.txt"; then
    run_step equiv-head
    run_step floorplan-head
    run_step early-head &
    run_step early-top &
    wait
  else
    for step in early-head early-top equiv-head floorplan-head; do
      skip_step "$step" "the placed head"
    done
  fi
) &

wait

echo "ci: steps and durations"
awk '{ printf "  %-16s %-4s %6d s\n", $1, $2, $3; failed += ($2 == "FAIL") }
     END { printf "ci: %d steps, %d failed\n", NR, failed; exit failed > 0 }' "$ci_dir/results.txt"
