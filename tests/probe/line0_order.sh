#!/bin/sh
# Line figures of line 0 when many rings refill at once, and of every line of the sustained workload's windows
# with fifo_bypass set, with the scaler model serving the ready rings round-robin (as in the bench) or always the
# lowest-numbered first. The figures that this probe prints are
# quoted in the specification's Line figure section; it judges nothing.
set -eu

cd "$(dirname "$0")/../.."
folder=$(pwd)/${1:-build/probe-line0-order}
patch_file=tests/probe/line0-order.patch

# Copy the sources, then add the fixed serving order, a run of four windows a head, a bypass run, and a print of
# every line figure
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
text = open(log).read()
lines = [tuple(map(int, m.groups())) for m in re.finditer(r"^PROBE head (\d) line (\d+) cycles (\d+)$", text, re.M)]
if not lines:
    sys.exit(f"probe-line0-order: {name}: no line figure printed")
# The four-window runs have three active lines, the workload and bypass runs four
v_active = 3 if name.startswith("four") else 4
first = [c for h, l, c in lines if l % v_active == 0]
later = [c for h, l, c in lines if l % v_active != 0]
print(f"probe-line0-order: {name}: line 0 {min(first)} to {max(first)} ({len(first)} lines), "
      f"lines 1 and later {min(later)} to {max(later)} ({len(later)} lines)")
if name.startswith("bypass"):
    # Each head's largest figure on lines 1 and later, with the frame and line that read it, and how many read over
    # 4,096
    for head in range(4):
        mine = [(c, l) for h, l, c in lines if h == head and l % v_active != 0]
        cycles, line = max(mine)
        over = sum(1 for c, l in mine if c > 4096)
        print(f"probe-line0-order: {name}: head {head} lines 1 and later up to {cycles} "
              f"(frame {line // v_active} line {line % v_active}), {over} of {len(mine)} lines over 4096")
    # Head 3's announcement after the mean of heads 0 to 2, by announcement number
    times = {}
    for m in re.finditer(r"^PROBE head (\d) announcement (\d+) at ([0-9.]+)$", text, re.M):
        times[(int(m.group(1)), int(m.group(2)))] = float(m.group(3))
    numbers = sorted(n for h, n in times if h == 3 and all((k, n) in times for k in range(3)))
    if not numbers:
        sys.exit(f"probe-line0-order: {name}: no announcement of all four heads printed")
    step = max(1, len(numbers) // 12)
    shown = numbers[::step] + ([numbers[-1]] if (len(numbers) - 1) % step else [])
    lag = lambda n: (times[(3, n)] - sum(times[(k, n)] for k in range(3)) / 3) / 1000.0
    print(f"probe-line0-order: {name}: head 3 announces after heads 0 to 2 by (announcement: us) "
          + " ".join(f"{n}: {lag(n):.2f}" for n in shown))
PY
done <<'RUNS'
four_fixed +test=line0_order +fixed_order +limit_us=400
four_roundrobin +test=line0_order +limit_us=400
four_labels_fixed +test=line0_order +labels +fixed_order +limit_us=400
four_labels_roundrobin +test=line0_order +labels +limit_us=400
workload_fixed +test=workload +fixed_order +limit_us=400
workload_roundrobin +test=workload +limit_us=400
bypass_fixed +test=bypass_order +announcements=24 +fixed_order +limit_us=800
bypass_roundrobin +test=bypass_order +announcements=300 +limit_us=8000
RUNS
exit $status
