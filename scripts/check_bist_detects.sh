#!/bin/bash
# BIST fault detection check
#
# Runs the bist test of the testbench once for every macro, with SRAM models
# that hold one stuck-at cell in that macro, and passes only when STATUS flags
# exactly that macro each time. With --good-model the kit's fault-free models
# are used, and the check must fail.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_bist_detects: $*"
  echo "check_bist_detects: FAIL"
  exit 1
}

design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
level=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "no top in $design"
[ "$design" = design.json ] && build=build/bist_detects || build=build/$level/bist_detects
build=${BIST_DETECTS_DIR:-$build}
models=faulty
if [ "${1:-}" = "--good-model" ]; then
  models=good
  build=${build}_good
fi

command -v verilator > /dev/null || fail "verilator not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# collect the sources and the bench's defines
rtl=$(python3 scripts/design_files.py "$design") || fail "no RTL files in $design"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "no bench files in $design"
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"-D{k}={v}" for k, v in d.items()))' "$design") \
  || fail "cannot read the bench's defines in $design"
taps=$(python3 scripts/design_files.py "$design" --taps) || fail "no size in $design"
if [ "$models" = faulty ]; then
  srams="tb/faulty/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/faulty/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
else
  srams="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  srams="$srams $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi
for file in $srams tb/cells/sg13g2_slgcp_1.v; do
  [ -s "$file" ] || fail "model $file is missing"
done

# Fail bits: FIFO banks 0 to 7, the context macros, then the two coefficient
# macros. A sixth context macro comes with 8 taps.
contexts=$(( taps == 8 ? 6 : 5 ))
macros=$(( 8 + contexts + 2 ))
status_bits=$(( macros + 67 ))
echo "check_bist_detects: $level at $taps taps, $macros macros, STATUS of $status_bits bits"

# build the testbench
echo "check_bist_detects: building with the $models SRAM models in $build"
rm -rf "$build"
mkdir -p "$build"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
  --top-module kottayam_str_tb -Mdir "$build/obj" -o bench \
  $srams tb/cells/sg13g2_slgcp_1.v $rtl $bench > "$build/build.log" 2>&1 \
  || fail "build failed, see $build/build.log"
[ -x "$build/obj/bench" ] || fail "no bench binary in $build/obj"

# list a cell stuck in each macro, at 0 and 1 in turn
cases=()
for bit in $(seq 0 $(( macros - 1 ))); do
  if [ "$bit" -lt 8 ]; then
    path="g_bank[$bit].u_fifo_bank"
  elif [ "$bit" -lt $(( 8 + contexts )) ]; then
    path="u_context_store.g_macro[$(( bit - 8 ))]."
  else
    path="u_coefficient_store.g_macro[$(( bit - 8 - contexts ))]."
  fi
  cases+=("$bit $path $(( bit % 2 ))")
done

# Run each case. A cell stuck at 0 is found only by a read that expects the
# all-ones word.
status=0
flagged=0
for entry in "${cases[@]}"; do
  read -r bit path value <<< "$entry"
  mask=$(printf '%x' $(( 1 << bit )))
  log="$build/bit$bit.log"
  echo "check_bist_detects: cell stuck at $value in $path, expecting bist_fail bit $bit alone"
  timeout 300 "$build/obj/bench" +test=bist +bist_expect="$mask" +stuck_macro="$path" +stuck_value="$value" \
    > "$log" 2>&1 || true
  grep -E "^(faulty SRAM|ERROR|bist: (done|fault))" "$log" | cut -c1-200 | sed 's/^/  /' || true
  sizes=$(grep -c "^bist: $macros macros, STATUS of $status_bits bits$" "$log" || true)
  faulty=$(grep -c '^faulty SRAM: ' "$log" || true)
  if [ "$sizes" != 1 ]; then
    echo "check_bist_detects: the bench does not report $macros macros and $status_bits STATUS bits, see $log"
    status=1
  elif [ "$models" = faulty ] && [ "$faulty" != 1 ]; then
    echo "check_bist_detects: $path names $faulty faulty macros instead of one, see $log"
    status=1
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "check_bist_detects: $path flagged"
    flagged=$(( flagged + 1 ))
  else
    echo "check_bist_detects: $path NOT flagged as expected, see $log"
    status=1
  fi
done

echo "check_bist_detects: $flagged of $macros macros flagged alone"
[ "$flagged" -eq "$macros" ] || status=1
if [ $status -eq 0 ]; then
  echo "check_bist_detects: PASS"
else
  echo "check_bist_detects: FAIL"
fi
exit $status
