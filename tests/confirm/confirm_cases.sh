#!/bin/sh
# Frame end cases on the design before its fix
set -eu

cd "$(dirname "$0")/../.."
folder=$(pwd)/${1:-build/bench-confirm}
patch_file=tests/confirm/frame-end-wait.patch

# Copy the sources and put back the old frame end
echo "bench-confirm: copying the sources into $folder/src"
rm -rf "$folder/src"
mkdir -p "$folder/src/tests"
cp -r rtl tb sim model design.json "$folder/src/"
cp tests/run_bench.sh "$folder/src/tests/"
echo "bench-confirm: applying $patch_file"
patch --quiet --no-backup-if-mismatch -p1 -d "$folder/src" < "$patch_file"

# Build the bench from the copy
BENCH_FOLDER="$folder/bench" BUILD_ONLY=1 "$folder/src/tests/run_bench.sh"

# Run each case alone and look for its own message
status=0
while IFS='|' read -r name message; do
  log="$folder/case.$name.log"
  echo "bench-confirm: $name on the old frame end"
  "$folder/bench/obj/bench" +test=faults +case="$name" +limit_us=600 +period_ns=1.0 > "$log" 2>&1 || true
  found=$(grep -m 1 -E "^ERROR: .* $name: $message" "$log" || true)
  if [ -n "$found" ] && grep -q "^BENCH FAIL" "$log"; then
    echo "bench-confirm: $name failed as expected: $found"
  else
    echo "bench-confirm: $name did not fail with its message, see $log"
    status=1
  fi
done <<'CASES'
clipped_lead|head [0-9] announced [0-9.]+ ns before frame start [0-9]+, under V_FRONT x H_TOTAL pixel periods
clipped_overrun|head [0-9] restarted (once|[0-9]+ times) in
clipped_overrun_small|head [0-9] restarted (once|[0-9]+ times) in
clipped_drop_beat|head [0-9] restarted (once|[0-9]+ times) in
CASES

if [ $status = 0 ]; then echo "bench-confirm: PASS"; else echo "bench-confirm: FAIL"; fi
exit $status
