#!/usr/bin/env bash
# Flat timing of the top with its four heads, one corner a session

set -u -o pipefail
work=$1
top=$2
head=$3
signoff=$4
sdc_dir=$5
jobs=$6
here=$(cd "$(dirname "$0")" && pwd)
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work"

# Take sign-off's parasitics of a level only where they are newer than its netlist
parasitics() {
    local spef=$signoff/$1/parasitics/$2.spef
    if [ -s "$spef" ] && [ "$spef" -nt "$3/final.v" ]; then echo "$spef"; else echo "$3/final.spef"; fi
}
top_spef_slow=$(parasitics mvc_top SS "$top")
top_spef_fast=$(parasitics mvc_top FF "$top")
top_spef_typical=$(parasitics mvc_top TT "$top")
head_spef_slow=$(parasitics mvc_head SS "$head")
head_spef_fast=$(parasitics mvc_head FF "$head")
head_spef_typical=$(parasitics mvc_head TT "$head")

# Copy the routed inputs first, so that a rebuild in the meantime can't split them
echo "flat timing: copying inputs to $work"
for file in "$top/final.v" "$head/final.v" "$top_spef_slow" "$top_spef_fast" "$top_spef_typical" "$head_spef_slow" "$head_spef_fast" "$head_spef_typical"; do
    if [ ! -s "$file" ]; then
        echo "flat timing: $file is missing"
        echo "flat timing: FAIL"
        exit 1
    fi
    echo "flat timing: reading $file of $(date -r "$file" '+%F %T')"
done
cp "$top/final.v" "$work/mvc_top.v"
cp "$head/final.v" "$work/mvc_head.v"
cp "$top/finish.log" "$work/mvc_top_finish.log"
cp "$head/finish.log" "$work/mvc_head_finish.log"

# Prepare each corner's Liberty and head parasitics
for corner in slow fast typical; do
    tag=$(case $corner in slow) echo SS;; fast) echo FF;; typical) echo TT;; esac)
    dir=$work/$corner
    mkdir -p "$dir/liberty"
    for vt in RVT LVT SLVT; do
        for group in AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122 OA_${vt}_${tag}_nldm_211120 \
                     SIMPLE_${vt}_${tag}_nldm_211120; do
            gunzip -c "$kit/asap7sc7p5t_$group.lib.gz" > "$dir/liberty/$group.lib"
        done
        # Drop the clock gate's when condition, without which the timer passes no edge through a gate whose ENA or SE is held high.
        sed 's/^\( *when : "(ENA) + (!ENA \* SE)";\)$//' "$kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib" \
            > "$dir/liberty/SEQ_${vt}_${tag}.lib"
    done
    for sram in fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64; do
        cp "$kit/$sram.lib" "$dir/liberty/"
    done
    ln -s ../mvc_top.v ../mvc_head.v "$dir/"
    case $corner in
        slow) cp "$top_spef_slow" "$dir/mvc_top.spef"; cp "$head_spef_slow" "$dir/mvc_head.spef";;
        fast) cp "$top_spef_fast" "$dir/mvc_top.spef"; cp "$head_spef_fast" "$dir/mvc_head.spef";;
        typical) cp "$top_spef_typical" "$dir/mvc_top.spef"; cp "$head_spef_typical" "$dir/mvc_head.spef";;
    esac
done

# Time setup and hold at the slow corner and hold at the fast one, in every mode
# FLAT_SESSIONS can name fewer, each as "MODE CORNER CHECKS" with the checks joined by _
sessions=()
# and the clocks' insertion and skew at every corner
for mode in uhd hd shift; do
    sessions+=("$mode slow setup_hold_clocks" "$mode fast hold_clocks" "$mode typical clocks")
done
if [ -n "${FLAT_SESSIONS:-}" ]; then
    IFS=, read -r -a sessions <<< "$FLAT_SESSIONS"
fi
run_session() {
    read -r mode corner checks <<< "$1"
    MODE=$mode CORNER=$corner CHECKS=${checks//_/ } WORK_DIR=$work/$corner SDC=$sdc_dir/$mode.sdc \
        HEAD_CLOCKS_SDC=$head_sdc_dir/clocks.sdc RESULT=$work/${mode}_$corner.tsv \
        sta -no_init -no_splash -exit "$here/flat_timing.tcl" > "$work/${mode}_$corner.log" 2>&1
    echo "flat timing: $mode $corner session ended with status $?"
}
export -f run_session
export work here sdc_dir head_sdc_dir=${HEAD_SDC_DIR:-constraints/mvc_head}
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -I{} bash -c 'run_session "{}"'

# Print each session's results and judge them against every level's own figures
status=0
for session in "${sessions[@]}"; do
    read -r mode corner checks <<< "$session"
    log=$work/${mode}_$corner.log
    if ! grep -q "^flat timing: $mode $corner, .* checks failed" "$log"; then
        echo "FAIL $mode $corner: the session did not finish, see $log"
        tail -3 "$log" | sed 's/^/  | /'
        status=1
        continue
    fi
    grep -E '^(PASS|FAIL|INFO) |^  ' "$log"
    if grep -q '^FAIL ' "$log"; then status=1; fi
done
python3 "$here/compare_levels.py" "$work" "$signoff/mvc_top/report.json" "$signoff/mvc_head/report.json" \
    "$work/mvc_top_finish.log" "$work/mvc_head_finish.log"
if [ $status = 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi
exit $status
