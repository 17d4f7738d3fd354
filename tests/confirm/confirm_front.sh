#!/bin/sh
# Layout run on a faulty front-select record
set -eu

cd "$(dirname "$0")/../.."
folder=$(pwd)/${1:-build/bench-confirm-front}
patch_file=tests/confirm/front-select.patch

# Copy the sources and put in the fault
echo "bench-confirm-front: copying the sources into $folder/src"
rm -rf "$folder/src"
mkdir -p "$folder/src/tests"
cp -r rtl tb sim model design.json "$folder/src/"
cp tests/run_bench.sh "$folder/src/tests/"
echo "bench-confirm-front: applying $patch_file"
patch --quiet --no-backup-if-mismatch -p1 -d "$folder/src" < "$patch_file"

# Build the bench from the copy
BENCH_FOLDER="$folder/bench" BUILD_ONLY=1 "$folder/src/tests/run_bench.sh"

# Expect a picture error on a head whose front selects the APB side follows wrongly
log="$folder/layout.log"
echo "bench-confirm-front: layout run on the faulty front-select record"
"$folder/bench/obj/bench" +test=layout +period_ns=1.0 > "$log" 2>&1 || true
found=$(grep -m 1 -E "^ERROR: [0-9.]+ ns: head [1-3]: frame [0-9]+ line [0-9]+ column [0-9]+: expected" "$log" || true)
if [ -n "$found" ] && grep -q "^BENCH FAIL" "$log"; then
  echo "bench-confirm-front: layout failed as expected: $found"
  echo "bench-confirm-front: PASS"
else
  echo "bench-confirm-front: layout did not fail with a picture error on heads 1 to 3, see $log"
  echo "bench-confirm-front: FAIL"
  exit 1
fi
