#!/usr/bin/env bash
# Four-state reset simulation of the top

set -uo pipefail

folder=$1
simulate=$2
cells=$3
shift 3
netlists=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)

echo "fourstate: work folder $folder"
mkdir -p "$folder"
rm -f "$folder/sim.log"

# Check the inputs
for netlist in "$cells" "${netlists[@]}"; do
    if [[ ! -s $netlist ]]; then
        echo "fourstate: FAIL, $netlist is missing (make place-top builds the placed netlists)"
        exit 1
    fi
done

# List the sources: cell models, the clock gate, the SRAM models, netlists, testbench
{
    realpath "$cells" "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root"/sim/macros/*.sv
    for netlist in "${netlists[@]}"; do
        realpath "$netlist"
    done
    realpath "$root/tests/fourstate/fourstate_tb.sv"
} > "$folder/files.f"

# Reset and run the top
echo "fourstate: simulating mvc_top, log in $folder/sim.log"
start=$(date +%s)
simulated=0
$simulate 2>&1 | tee "$folder/sim.log" || simulated=1
echo "fourstate: simulated in $(( $(date +%s) - start )) s"

if [[ $simulated == 0 ]] && grep -q '^fourstate: [0-9]* passed, 0 failed' "$folder/sim.log"; then
    echo "fourstate: PASS"
    exit 0
fi
echo "fourstate: FAIL"
exit 1
