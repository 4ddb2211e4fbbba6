#!/usr/bin/env bash
# Scheduler model against RTL traces
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
runs=${2:?bench runs}
claim_position=${3:-26}

fail() {
    echo "trace_check: $*"
    echo "trace_check: FAIL"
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
packages=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "no bench files in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Build the bench with its trace top, once for its inputs
stamp=$( (cat $models $rtl $packages tb/kottayam_str_trace_tb.sv; echo "$defines") | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out_dir/bench.sha" 2>/dev/null)" != "$stamp" ] || [ ! -x "$out_dir/obj/bench" ]; then
    echo "trace_check: building the bench with its trace in $out_dir"
    rm -rf "$out_dir/obj"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL $defines \
        --top-module kottayam_str_trace_tb -Mdir "$out_dir/obj" -o bench \
        $models $rtl $packages tb/kottayam_str_trace_tb.sv > "$out_dir/build.log" 2>&1 \
        || fail "build failed, see $out_dir/build.log"
    echo "$stamp" > "$out_dir/bench.sha"
fi

# Run each bench run with its trace, then replay the trace on the model
status=0
for run in $runs; do
    echo "trace_check: bench run $run"
    timeout 900 "$out_dir/obj/bench" "+test=$run" "+period_ns=$period" "+trace=$out_dir/$run.trace" \
        > "$out_dir/$run.log" 2>&1
    grep -q '^BENCH PASS' "$out_dir/$run.log" || { echo "trace_check: bench run $run failed, see $out_dir/$run.log"; status=1; }
    python3 model/trace_check.py "$out_dir/$run.trace" --claim-position "$claim_position" || status=1
done
[ $status -eq 0 ] && echo "trace_check: PASS" || echo "trace_check: FAIL"
exit $status
