#!/usr/bin/env bash
# Testbench build with its trace top
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
rtl_tree=${2:-}

fail() {
    echo "bench_build: $*"
    echo "bench_build: FAIL"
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

# Take the RTL from the checkout, or from another tree that holds it and the level's description at
# their paths, such as a release's. The bench is always the checkout's.
if [ -z "$rtl_tree" ]; then
    rtl=$(python3 scripts/design_files.py "$design") || fail "no RTL files in $design"
else
    [ -s "$rtl_tree/$design" ] || fail "design description $rtl_tree/$design is missing"
    rtl=$(cd "$rtl_tree" && python3 "$OLDPWD/scripts/design_files.py" "$design" | sed "s|^|$rtl_tree/|") \
        || fail "no RTL files in $rtl_tree/$design"
fi
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "no bench files in $design"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Build the trace top, which holds the main bench, once for its inputs.
# Unknown bits are drawn as in the sign-off's gate-level runs, so the random-fill runs and the
# trace runs share this one binary. Without +verilator+rand+reset+2 they start at 0.
options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL $defines
    --x-initial unique --x-assign unique --top-module kottayam_str_trace_tb"
# shellcheck disable=SC2086
stamp=$( (cat $models $rtl $bench tb/kottayam_str_trace_tb.sv; echo "$options") | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out_dir/bench.sha" 2>/dev/null)" = "$stamp" ] && [ -x "$out_dir/obj/bench" ]; then
    echo "bench_build: $out_dir/obj/bench is current"
    exit 0
fi
echo "bench_build: building the bench with its trace top in $out_dir"
rm -rf "$out_dir/obj" "$out_dir/bench.sha"
# shellcheck disable=SC2086
verilator $options -Mdir "$out_dir/obj" -o bench $models $rtl $bench tb/kottayam_str_trace_tb.sv \
    > "$out_dir/build.log" 2>&1 || fail "build failed, see $out_dir/build.log"
[ -x "$out_dir/obj/bench" ] || fail "no bench binary in $out_dir/obj"
echo "$stamp" > "$out_dir/bench.sha"
echo "bench_build: built $out_dir/obj/bench"
