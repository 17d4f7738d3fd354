#!/bin/sh
# Line figures of line 0 when many rings refill at once, with the scaler model serving the ready rings
# round-robin (as in the bench) or always the lowest-numbered first. The figures that this probe prints are
# quoted in the specification's Line figure section; it judges nothing.
set -eu

cd "$(dirname "$0")/../.."
folder=$(pwd)/${1:-build/probe-line0-order}
patch_file=tests/probe/line0-order.patch

# Copy the sources, then add the fixed serving order, a run of four windows a head, and a print of every line figure
echo "probe-line0-order: copying the sources into $folder/src"
rm -rf "$folder/src"
mkdir -p "$folder/src/tests"
cp -r rtl tb sim model design.json "$folder/src/"
cp tests/run_bench.sh "$folder/src/tests/"
echo "probe-line0-order: applying $patch_file"
patch --quiet --no-backup-if-mismatch -p1 -d "$folder/src" < "$patch_file"
BENCH_FOLDER="$folder/bench" BUILD_ONLY=1 "$folder/src/tests/run_bench.sh"

# Each run: its name, then its plusargs. The first frame's lines are printed apart from the later frames' lines.
status=0
while read -r name plusargs; do
  log="$folder/$name.log"
  "$folder/bench/obj/bench" $plusargs +period_ns=1.0 > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$log"; then
    echo "probe-line0-order: $name did not pass the bench's own checks, see $log"
    status=1
    continue
  fi
  python3 - "$log" "$name" <<'PY' || status=1
import re, sys
log, name = sys.argv[1], sys.argv[2]
lines = [tuple(map(int, m.groups())) for m in re.finditer(r"^PROBE head (\d) line (\d+) cycles (\d+)$", open(log).read(), re.M)]
if not lines:
    sys.exit(f"probe-line0-order: {name}: no line figure printed")
# The four-window runs have three active lines, the workload four
v_active = 3 if name.startswith("four") else 4
first = [c for h, l, c in lines if l % v_active == 0]
later = [c for h, l, c in lines if l % v_active != 0]
print(f"probe-line0-order: {name}: line 0 {min(first)} to {max(first)} ({len(first)} lines), "
      f"lines 1 and later {min(later)} to {max(later)} ({len(later)} lines)")
PY
done <<'RUNS'
four_fixed +test=line0_order +fixed_order +limit_us=400
four_roundrobin +test=line0_order +limit_us=400
four_labels_fixed +test=line0_order +labels +fixed_order +limit_us=400
four_labels_roundrobin +test=line0_order +labels +limit_us=400
workload_fixed +test=workload +fixed_order +limit_us=400
workload_roundrobin +test=workload +limit_us=400
RUNS
exit $status
