#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

top=$1
netlist=$(realpath "$2")
work_dir=$3
shift 3

clocks=()
constants=()
resets=()
removed=()
macro_libs=()
hints=
threads=4
budget=900
while [[ $# -gt 0 && $1 != -- ]]; do
    case $1 in
        clock=*) clocks+=("${1#clock=}") ;;
        constant=*) constants+=("${1#constant=}") ;;
        reset=*) resets+=("${1#reset=}") ;;
        remove=*) removed+=("${1#remove=}") ;;
        lib=*) macro_libs+=("$(realpath "${1#lib=}")") ;;
        hints=*) hints=$(realpath "${1#hints=}") ;;
        threads=*) threads=${1#threads=} ;;
        budget=*) budget=${1#budget=} ;;
        *) echo "equiv: unknown word $1" >&2; exit 2 ;;
    esac
    shift
done
[[ ${1:-} == -- ]] && shift
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

# Work in the real folder, since eqcheck refuses a path through a symbolic link
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"
cd "$work_dir"
echo "equiv: $top in $work_dir"

# Unpack the slow-corner cells of three thresholds
kit=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 \
                 OA_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
        if [[ -f $kit/asap7sc7p5t_$group.lib.gz ]]; then
            gzip -dc "$kit/asap7sc7p5t_$group.lib.gz" > "in/$group.lib"
        else
            cp "$kit/asap7sc7p5t_$group.lib" "in/$group.lib"
        fi
        libs+=("in/$group.lib")
    done
done
libs+=("${macro_libs[@]}")

# Write the reference
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
remove_options=()
for port in "${removed[@]}"; do
    remove_options+=(--remove-port "$port")
done
echo "equiv: writing the reference from ${#sources[@]} sources"
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
    --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
if grep -q '^stop' in/ref.findings; then
    grep '^stop' in/ref.findings
    exit 1
fi
[[ -f in/ref.v.boxes ]] || : > in/ref.v.boxes

# Copy the netlist without the removed ports, which stay as plain wires
python3 - "$netlist" in/net.v "${removed[@]}" <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as stream:
    text = stream.read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r"(\(|,)\s*\\?%s\s*(?=,|\))" % re.escape(port), r"\1", header)
    body = re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
header = re.sub(r"\(\s*,", "(", re.sub(r",\s*,", ",", header))
with open(target, "w") as stream:
    stream.write(header + body)
PYTHON

# Copy the stages of synthesis, which guide the search
if [[ -n $hints ]]; then
    cp -r "$hints" in/hints
fi

# An x of the reference, such as a read past the end of an array, may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so it is taken as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | sed 's/^/  /' | head -20
fi

# Write the job
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
yaml_map() {
    local pairs=() pair
    for pair in "$@"; do
        pairs+=("${pair%%=*}: ${pair#*=}")
    done
    local IFS=,
    echo "{${pairs[*]}}"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "control_rule: off"
    if [[ ${#resets[@]} -gt 0 ]]; then
        echo "reset: $(yaml_map "${resets[@]}")"
        echo "reset_cycles: 4"
    fi
    if [[ ${#constants[@]} -gt 0 ]]; then
        echo "constants: $(yaml_map "${constants[@]}")"
    fi
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    if [[ -n $hints ]]; then
        echo "hints: ['in/hints']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

# Prove, passing only on exit 0
echo "equiv: proving ${netlist##*/} against the RTL (clocks ${clocks[*]}, budget ${budget} s)"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
    0) echo "equiv: PASS, $top is equivalent" ;;
    1) echo "equiv: FAIL, $top is not equivalent (see $work_dir/eqcheck.log)" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, eqcheck exit $status (see $work_dir/eqcheck.out)" ;;
esac
exit $(( status == 0 ? 0 : 1 ))
