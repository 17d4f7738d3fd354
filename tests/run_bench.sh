#!/bin/sh
# Build the top-level testbench once and run its runs
set -eu

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
folder=${BENCH_FOLDER:-build/bench}
mkdir -p "$folder"

# Read the file lists and runs from the design file
python3 - "$design" "$folder" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
folder = sys.argv[2]
files = list(dict.fromkeys(design["files"] + bench["files"]))
with open(f"{folder}/files.f", "w") as listing:
    for name in files:
        listing.write(name + "\n")

# Take the macro models from the folder that the design names, so that a patched copy
# uses its own, and leave out those that the file list already holds
named = files + [macro["model"] for macro in design.get("macros") or [] if macro.get("model")]
macro_dir = next((os.path.dirname(name) for name in named if "/sim/macros/" in f"/{name}"), "sim/macros")
with open(f"{folder}/macros.f", "w") as listing:
    for name in sorted(os.listdir(macro_dir)):
        path = f"{macro_dir}/{name}"
        if name.endswith(".sv") and path not in files:
            listing.write(path + "\n")
with open(f"{folder}/runs.txt", "w") as runs:
    for plusargs in bench["plusargs"]:
        runs.write(plusargs + "\n")
with open(f"{folder}/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
with open(f"{folder}/inc.txt", "w") as inc:
    for path in bench.get("inc", []):
        inc.write(f"-I{path}\n")
EOF

# Build once, with the macro models that the sign-off configuration names
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  echo "building the bench in $folder"
  start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j 2 --output-split-cfuncs 1000 --output-groups 2 -CFLAGS -O1 \
    --top-module "$(cat $folder/top.txt)" $(cat $folder/inc.txt) \
    --Mdir "$folder/obj" -o bench \
    $(cat $folder/macros.f) $(cat $folder/files.f) > "$folder/build.log" 2>&1 || {
      grep -m 5 "%Error" "$folder/build.log" || tail -5 "$folder/build.log"
      echo "build failed; see $folder/build.log"
      exit 1
    }
  echo "built in $(( $(date +%s) - start )) s"
fi
if [ "${BUILD_ONLY:-0}" = 1 ]; then
  exit 0
fi

# Run each selected run and print its verdict
failed=0
total=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  short=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $short "*) ;;
      *) continue ;;
    esac
  fi
  log="$folder/run.$name.log"
  start=$(date +%s.%N)
  "$folder/obj/bench" $plusargs +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  figure=$(grep -E "^FIGURE " "$log" | tr '\n' ' ' || true)
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    first=$(grep -m 1 "ERROR" "$log" || tail -1 "$log")
    printf '%-12s FAIL %6.1f s  %s\n' "$short" "$seconds" "$first"
  else
    printf '%-12s PASS %6.1f s  %s\n' "$short" "$seconds" "$figure"
  fi
done < "$folder/runs.txt"
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
