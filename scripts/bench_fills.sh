#!/usr/bin/env bash
# Testbench runs from random register fills
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
bench_tree=${2:-}
seeds=${FILL_SEEDS:-1 2 3}
jobs=${FILL_JOBS:-4}

fail() {
    echo "bench_fills: $*"
    echo "bench_fills: FAIL"
    exit 1
}

# Check the inputs
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    tb/cells/sg13g2_slgcp_1.v"
for model in $models; do
    [ -s "$model" ] || fail "model $model is missing"
done
design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
rtl=$(python3 scripts/design_files.py "$design") || fail "no RTL files in $design"

# Take the bench files and runs from the level's description, or from the description of another
# tree that holds them at their paths, such as an earlier commit's. The RTL is always the level's.
bench_design=$design
[ -z "$bench_tree" ] || bench_design=$bench_tree/design.json
[ -s "$bench_design" ] || fail "bench description $bench_design is missing"
bench=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$bench_design" "${bench_tree:+$bench_tree/}") || fail "no bench files in $bench_design"
for file in $bench; do
    [ -s "$file" ] || fail "bench file $file is missing"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$bench_design")
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $bench_design"
rm -rf "$out_dir"
mkdir -p "$out_dir/logs" || fail "cannot make $out_dir"

# Build the bench once, with the macro models in their functional form and unknown bits drawn at
# random, as in the sign-off's gate-level runs. The checkout's own bench comes from the shared
# build, whose trace top holds it, and another tree's bench is built here on its own.
if [ -z "$bench_tree" ]; then
    build_dir=${BENCH_BUILD:-$out_dir/build}
    scripts/bench_build.sh "$build_dir" || fail "no bench build in $build_dir"
    binary=$build_dir/obj/bench
else
    echo "bench_fills: building the bench of $bench_tree in $out_dir"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL $defines --x-initial unique --x-assign unique --top-module kottayam_str_tb -Mdir "$out_dir/obj" -o bench \
        $models $rtl $bench > "$out_dir/build.log" 2>&1 \
        || fail "build failed, see $out_dir/build.log"
    binary=$out_dir/obj/bench
fi
[ -x "$binary" ] || fail "no bench binary $binary"
echo "bench_fills: ${#runs[@]} runs from fills $seeds, $jobs at a time, logs in $out_dir/logs"

# Run one bench run from one fill and judge it: SEED PLUSARGS
# A failed assertion stops the run without BENCH FAIL, so the exit status counts as well.
# The fill "zero" starts every register at 0, as a control for the random fills.
run_one() {
    local seed=$1 plusargs=$2
    local name log fill status verdict start end line
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$out_dir/logs/fill$seed.$name.log
    fill="+verilator+seed+$seed +verilator+rand+reset+2"
    [ "$seed" != zero ] || fill=+verilator+rand+reset+0
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$binary" $fill \
        $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    verdict=FAIL
    if [ $status -eq 0 ] && [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
        verdict=PASS
    fi
    line=$(printf 'bench_fills: fill %s %-16s %s %5.1f s  %s' "$seed" "$name" "$verdict" \
        "$(awk "BEGIN { print $end - $start }")" \
        "$(grep -m1 -E '%Error|^ERROR|BENCH FAIL' "$log" | cut -c1-130)")
    echo "$line"
    echo "$line" >> "$out_dir/summary.txt"
}

# Run every bench run from every fill
for seed in $seeds; do
    for plusargs in "${runs[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$seed" "$plusargs" &
    done
done
wait
touch "$out_dir/summary.txt"
sort -k3,3n -k4,4 "$out_dir/summary.txt" -o "$out_dir/summary.txt"

# Count the verdicts
expected=$(( ${#runs[@]} * $(echo $seeds | wc -w) ))
passed=$(grep -c ' PASS ' "$out_dir/summary.txt")
total=$(wc -l < "$out_dir/summary.txt")
[ "$total" -eq "$expected" ] || fail "$total verdicts for $expected runs"
echo "bench_fills: $passed of $total runs pass"
[ "$passed" -eq "$total" ] || fail "$((total - passed)) runs failed"
echo "bench_fills: PASS"
