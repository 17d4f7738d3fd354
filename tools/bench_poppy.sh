#!/bin/sh
# Top-level testbench runs in Poppy
set -eu

cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
folder=build/bench_poppy
mkdir -p "$folder"

# Take the files and runs from the design file, and the macro models beside them
python3 - "$design" "$folder" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
folder = sys.argv[2]
files = sorted(glob.glob("sim/macros/*.sv")) + list(dict.fromkeys(design["files"] + bench["files"]))
with open(f"{folder}/files.f", "w") as listing:
    listing.write("".join(f"-I{path}\n" for path in bench.get("inc", [])))
    listing.write("".join(name + "\n" for name in files))
with open(f"{folder}/runs.txt", "w") as runs:
    runs.write("".join(plusargs + "\n" for plusargs in bench["plusargs"]))
with open(f"{folder}/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
EOF

# Each run compiles from the cache that the first one fills
failed=0
while read -r plusargs; do
  short=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $short "*) ;;
      *) continue ;;
    esac
  fi
  log="$folder/run.$short.log"
  start=$(date +%s.%N)
  poppy sim --repeat --threads 1 --build-threads 2 --timescale 1ns/1ps --cache "$folder/cache" \
    -f "$folder/files.f" --top "$(cat $folder/top.txt)" $plusargs +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    printf '%-12s PASS %6.1f s  %s\n' "$short" "$seconds" "$(grep -E '^FIGURE ' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  %s\n' "$short" "$seconds" "$(grep -m 1 ERROR "$log" || tail -1 "$log")"
  fi
done < "$folder/runs.txt"
echo "$failed runs failed"
[ "$failed" -eq 0 ]
