#!/usr/bin/env bash
# One testbench run on the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
shift
[ $# -gt 0 ] || set -- +test=workload

fail() {
    echo "bench_run: $*"
    echo "bench_run: FAIL"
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
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "no bench files in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Build the trace top, which holds the main bench, when a source is newer than the last build
binary=$out_dir/obj/bench
# shellcheck disable=SC2086
if [ ! -x "$binary" ] || [ -n "$(find $rtl $bench tb/kottayam_str_trace_tb.sv "$design" -newer "$binary" 2> /dev/null)" ]; then
    echo "bench_run: building the bench in $out_dir"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL $defines \
        --top-module kottayam_str_trace_tb -Mdir "$out_dir/obj" -o bench \
        $models $rtl $bench tb/kottayam_str_trace_tb.sv > "$out_dir/build.log" 2>&1 \
        || fail "build failed, see $out_dir/build.log"
fi

# Run and judge it as sign-off does
name=$(echo "$*" | sed 's/^+//; s/ +/,/g; s|/|_|g')
log=$out_dir/$name.log
echo "bench_run: $*, log in $log"
timeout 300 "$binary" "$@" "+period_ns=$period" > "$log" 2>&1
status=$?
grep -E '^ERROR|^[a-z0-9]+: [0-9]+ (results checked|bursts follow|sample beats)|^trace:' "$log" | cut -c1-200
if [ $status -eq 0 ] && [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    echo "bench_run: PASS"
    exit 0
fi
fail "$(grep -m1 -E '%Error|^ERROR|BENCH FAIL' "$log" | cut -c1-160)"
