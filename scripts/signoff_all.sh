#!/usr/bin/env bash
# Full sign-off of every level and the project's own checks
# SIGNOFF_ARGS adds arguments to both sign-off runs, such as --release or --record
set -uo pipefail

make_command=${MAKE:-make}
out=${SIGNOFF_OUT:-build/signoff}
configs="mvc_head mvc_top"
head_dir=build/mvc_head
top_dir=build/mvc_top
check_vars="NETSIM_HEAD=$head_dir/final.v NETSIM_TOP=$top_dir/final.v NETSIM_LAYOUTS= \
  NETSIM_BUILD=$out/netsim TARGETS_BUILD=$out/targets TARGETS_HEAD_DEF=$head_dir/final.def \
  TARGETS_TOP_DEF=$top_dir/final.def TARGETS_HEAD_NETLIST=$head_dir/final.v TARGETS_TOP_NETLIST=$top_dir/final.v \
  SIGNOFF_BUILD=$out CHECK_HEAD_BUILD=$head_dir CHECK_TOP_BUILD=$top_dir"
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"

# Read the own checks that stand open in the pending list
pending_keys=$(awk '!/^#/ && NF && $1 !~ /:/ { print $1 }' signoff/pending 2>/dev/null)

# Record one result
record() {
  echo "$1 $2" >> "$summary"
  echo "signoff-all: $1 $2"
}

# Build every level to GDS
echo "signoff-all: building both levels to GDS"
if $make_command --no-print-directory finish-top; then
  record build PASS
else
  record build FAIL
fi

# Write the top's bump feed points from the routed top; a change shows as a change of the committed file
if $make_command --no-print-directory bump-sources; then
  record bump-sources PASS
else
  record bump-sources FAIL
fi

# Run one of the project's own checks; a miss that stands in the pending list is OPEN
own_check() {
  local check=$1
  echo "signoff-all: $check"
  # shellcheck disable=SC2086
  if $make_command --no-print-directory "$check" $check_vars > "$out/$check.log" 2>&1; then
    record "$check" PASS
  else
    key=$(echo "$check" | tr '-' '_')
    if echo "$pending_keys" | grep -qx "$key"; then
      record "$check" OPEN
    else
      record "$check" FAIL
    fi
  fi
}

# The checks that read only the routed layouts and netlists run one after another beside the sign-off runs
layout_checks="scan-sim fourstate-sim mux-sim check-targets clock-targets-head clock-targets-top"
( for check in $layout_checks; do own_check "$check"; done ) &
layout_checks_pid=$!

# Run the sign-off command on each level, the head first, each into the folder of its level
for config in $configs; do
  level=$config
  echo "signoff-all: signoff run on $config"
  # shellcheck disable=SC2086
  if signoff run "signoff/$config.toml" -j "${SIGNOFF_JOBS:-8}" --out "$out/$level" ${SIGNOFF_ARGS:-} > "$out/$level.log" 2>&1; then
    record "signoff:$config" "$(tail -1 "$out/$level.log" | awk '{ print $2 }')"
  else
    record "signoff:$config" FAIL
  fi
  tail -1 "$out/$level.log"
done

# The checks that read the sign-off runs' parasitics and reports
for check in flat-timing ir-split; do own_check "$check"; done

# Wait for the checks on layouts and netlists
wait "$layout_checks_pid"

echo "signoff-all: results"
cat "$summary"
! grep -q ' FAIL$' "$summary"
