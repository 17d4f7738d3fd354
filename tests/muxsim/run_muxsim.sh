#!/usr/bin/env bash
# Video clock mux switch simulation of the top

set -uo pipefail

folder=$1
simulate=$2
cells=$3
top_netlist=$4
head_netlist=$5
root=$(cd "$(dirname "$0")/../.." && pwd)

echo "muxsim: work folder $folder"
mkdir -p "$folder"
rm -f "$folder/muxsim_probes.svh" "$folder/sim.log"

# Check the inputs
for netlist in "$cells" "$top_netlist" "$head_netlist"; do
    if [[ ! -s $netlist ]]; then
        echo "muxsim: FAIL, $netlist is missing (make place-top builds the placed netlists)"
        exit 1
    fi
done

# Copy the netlists, so that a rebuild during the run can't part the probes from the simulation
cp "$top_netlist" "$folder/top.v"
cp "$head_netlist" "$folder/head.v"

# Find each head's muxed clock
if ! python3 "$root/tests/muxsim/find_mux_clock.py" "$folder/head.v" "$folder/top.v" \
        --include "$folder/muxsim_probes.svh" || [[ ! -s $folder/muxsim_probes.svh ]]; then
    echo "muxsim: FAIL, the muxed clock could not be found in the netlists"
    exit 1
fi

# List the sources: cell models, the clock gate, the SRAM models, netlists, model and testbench
{
    echo "-I$root/tb"
    echo "-I$(realpath "$folder")"
    realpath "$cells" "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root"/sim/macros/*.sv
    realpath "$folder/top.v" "$folder/head.v"
    for source in model/mvc_model_pkg.sv tb/mvc_bench_pkg.sv tb/mvc_bench_if.sv tb/mvc_tests_pkg.sv \
                  tb/mvc_scaler_model.sv tb/mvc_video_monitor.sv tests/muxsim/muxsim_tb.sv; do
        echo "$root/$source"
    done
} > "$folder/files.f"

# Switch every head both ways
echo "muxsim: simulating mvc_top, log in $folder/sim.log"
start=$(date +%s)
simulated=0
$simulate 2>&1 | tee "$folder/sim.log" || simulated=1
echo "muxsim: simulated in $(( $(date +%s) - start )) s"

if [[ $simulated == 0 ]] && grep -q '^BENCH PASS' "$folder/sim.log"; then
    echo "muxsim: PASS"
    exit 0
fi
echo "muxsim: FAIL"
exit 1
