#!/usr/bin/env bash
# Coefficient rows and context words across a core reset
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
mode=${2:-}

fail() {
    echo "reset_rows: $*"
    echo "reset_rows: FAIL"
    exit 1
}

# Check the inputs
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -z "$mode" ] || [ "$mode" = broken ] || fail "unknown mode $mode, expected broken or nothing"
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
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
rm -rf "$out_dir"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# In the broken mode, put back the core reset synchronizer that asserts at once
if [ "$mode" = broken ]; then
    mkdir -p "$out_dir/rtl"
    cp rtl/*.sv "$out_dir/rtl/" || fail "cannot copy the RTL"
    python3 - "$out_dir/rtl/kottayam_str.sv" <<'PATCH' || fail "cannot put the old synchronizer into the copy"
import sys
path = sys.argv[1]
text = open(path).read()
new = """  reset_sync_edge u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .hold_n   (~(bist_busy & ~test_mode)),
"""
old = """  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n & ~(bist_busy & ~test_mode)),
"""
if text.count(new) != 1:
    sys.exit(f"{path}: the synchronizer instance was not found once")
open(path, "w").write(text.replace(new, old))
PATCH
    rtl=$(echo "$rtl" | sed "s|rtl/|$out_dir/rtl/|g")
    echo "reset_rows: core reset synchronizer of the copy in $out_dir/rtl asserts at once"
fi

# Build the macro top
echo "reset_rows: building the macro top in $out_dir"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DSTR_RESET_ROWS $defines \
    --top-module kottayam_str_macro_tb -Mdir "$out_dir/obj" -o bench \
    $models $rtl $bench tb/kottayam_str_macro_tb.sv > "$out_dir/build.log" 2>&1 \
    || fail "build failed, see $out_dir/build.log"
[ -x "$out_dir/obj/bench" ] || fail "no bench binary in $out_dir/obj"

# Run the test and judge it as sign-off judges a bench run. On the broken copy the coefficient
# store's own assertion on its waiting row stops the run first, so assertions are off there and the
# contents decide.
log=$out_dir/resetwrite.log
options=
[ "$mode" != broken ] || options=+verilator+noassert
echo "reset_rows: +test=resetwrite $options, log in $log"
# shellcheck disable=SC2086
timeout 300 "$out_dir/obj/bench" +test=resetwrite "+period_ns=$period" $options > "$log" 2>&1
status=$?
grep -E '^resetwrite:|^macro check|^ERROR' "$log" | cut -c1-200
passed=0
if [ $status -eq 0 ] && [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    passed=1
fi

# The broken copy must fail on a macro's content, not on anything else alone
if [ "$mode" = broken ]; then
    [ $passed -eq 0 ] || fail "the macros kept their content with the old synchronizer"
    grep -q -E '^ERROR at cycle [0-9]+: macro check: coefficient row ' "$log" \
        || fail "the run failed, but no coefficient row changed"
    echo "reset_rows: $(grep -c -E '^ERROR at cycle [0-9]+: macro check: coefficient row ' "$log") coefficient row and $(grep -c -E '^ERROR at cycle [0-9]+: macro check: context macro ' "$log") context word checks failed with the old synchronizer"
    echo "reset_rows: the old synchronizer changed a row, as it must"
    echo "reset_rows: PASS"
    exit 0
fi
[ $passed -eq 1 ] || fail "$(grep -m1 -E '%Error|^ERROR|BENCH FAIL' "$log" | cut -c1-160)"
echo "reset_rows: PASS"
