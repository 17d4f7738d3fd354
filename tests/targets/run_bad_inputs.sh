#!/usr/bin/env bash
# Each target check on a spoiled copy of its input

set -u -o pipefail
work=$1
make=$2
rm -rf "$work"
mkdir -p "$work"
missed=0

# Run a check that must fail with a line that matches the pattern, and keep its output
expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    echo "bad inputs: $name"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name passed on a bad input, see $work/$name.log"
        missed=$((missed + 1))
    elif ! grep -qE "^FAIL $pattern" "$work/$name.log"; then
        echo "FAIL $name failed, but not on its bad input, see $work/$name.log"
        tail -5 "$work/$name.log"
        missed=$((missed + 1))
    else
        grep -E '^FAIL ' "$work/$name.log" | sed 's/^/  /'
        echo "PASS $name failed on its bad input"
    fi
}

# Move the east head 13.92 um further east, which leaves a 20 um channel
awk '$2 == "u_head3" && $3 == "mvc_head" && $6 == "(" { $7 += 13920 } { print }' build/mvc_top/final.def > "$work/top_channel.def"
grep -E '^ *- u_head3 mvc_head' "$work/top_channel.def"

# Swap 18,000 of the head's RVT cells for their SLVT twins, which puts the design over 28% SLVT
awk '/_ASAP7_75t_R / && swapped < 18000 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); swapped++ } { print }' \
    build/mvc_head/final.v > "$work/head_slvt.v"

expect_failure check-targets "4 heads, channels.* 19.97 um|whole design SLVT" $make --no-print-directory check-targets TARGETS_BUILD="$work/targets" \
    TARGETS_TOP_DEF="$work/top_channel.def" TARGETS_HEAD_NETLIST="$work/head_slvt.v"

# Give the top a drop of 2.5% on VDD
expect_failure ir-split "VDD at the top 2.500%" $make --no-print-directory ir-split IR_TOP_REPORT=tests/cases/ir_split/mvc_top_drop_2p5.json \
    IR_HEAD_REPORT=tests/cases/ir_split/mvc_head.json

# Tighten the scan clock from 10 ns to 400 ps in a copy of the top's constraints, timed in one session
cp -r constraints/mvc_top "$work/sdc"
sed -i 's/^create_clock -name scan_clk -period 10000 /create_clock -name scan_clk -period 400 /' "$work/sdc/shift.sdc"
grep '^create_clock -name scan_clk' "$work/sdc/shift.sdc"
expect_failure flat-timing "setup shift slow: WNS -" env FLAT_SESSIONS="shift slow setup" $make --no-print-directory flat-timing \
    TARGETS_BUILD="$work/targets" FLAT_SDC_DIR="$work/sdc"

# Give core_clk 700 ps of source latency in uhd, which puts every sink over the 600 ps of insertion
echo 'set_clock_latency -source 700 [get_clocks core_clk]' >> "$work/sdc/uhd.sdc"
expect_failure flat-clocks "clock core_clk, every sink uhd typical" env FLAT_SESSIONS="uhd typical clocks" \
    $make --no-print-directory flat-timing TARGETS_BUILD="$work/targets" FLAT_SDC_DIR="$work/sdc"

if [ $missed = 0 ]; then echo "bad inputs: PASS, every check failed on its bad input"; else echo "bad inputs: FAIL, $missed checks passed"; fi
exit $missed
