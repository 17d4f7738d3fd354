#!/usr/bin/env bash
# Scan shift simulation of one level

set -uo pipefail

top=$1
folder=$2
simulate=$3
cells=$4
shift 4
netlists=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)

echo "scan: $top, work folder $folder"
mkdir -p "$folder"
rm -f "$folder/scan_chains_pkg.sv" "$folder/sim.log"

# Check the inputs
for netlist in "$cells" "${netlists[@]}"; do
    if [[ ! -s $netlist ]]; then
        echo "scan: $top FAIL, $netlist is missing (make place-top builds the placed netlists)"
        exit 1
    fi
done

# Copy the netlists, so that a rebuild during the run can't part the trace from the simulation
copies=()
for index in "${!netlists[@]}"; do
    cp "${netlists[$index]}" "$folder/netlist$index.v"
    copies+=("$folder/netlist$index.v")
done

# Trace the chains in the netlists
traced=0
python3 "$root/tests/scan/trace_chains.py" "$top" "${copies[@]}" --package "$folder/scan_chains_pkg.sv" \
    --listing "$folder/chains.txt" | tee "$folder/trace.log" || traced=1
if [[ ! -s $folder/scan_chains_pkg.sv ]]; then
    echo "scan: $top FAIL, no chain could be read"
    exit 1
fi

# List the sources: cell models, the clock gate, the SRAM models, netlists, testbench
{
    realpath "$cells" "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root"/sim/macros/*.sv
    realpath "${copies[@]}"
    realpath "$folder/scan_chains_pkg.sv" "$root/tests/scan/scan_shift_tb.sv"
} > "$folder/files.f"

# Shift every chain
echo "scan: simulating $top, log in $folder/sim.log"
start=$(date +%s)
simulated=0
$simulate 2>&1 | tee "$folder/sim.log" || simulated=1
echo "scan: $top simulated in $(( $(date +%s) - start )) s"

# Judge the trace and the shift together
if [[ $traced != 0 ]]; then
    echo "scan: $top FAIL, the netlist's chains are broken (see $folder/trace.log)"
    exit 1
fi
if [[ $simulated != 0 ]] || ! grep -q '^scan: [0-9]* passed, 0 failed' "$folder/sim.log"; then
    echo "scan: $top FAIL, a chain did not shift its pattern (see $folder/sim.log)"
    exit 1
fi
echo "scan: $top PASS"
