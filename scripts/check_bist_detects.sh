#!/bin/bash
# BIST fault detection check
#
# Runs the bist test of the testbench with SRAM models that hold one stuck-at
# cell in a chosen macro, and passes only when STATUS flags exactly that macro.
# With --good-model the kit's fault-free models are used, and the check must fail.

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bist_detects
models=faulty
if [ "${1:-}" = "--good-model" ]; then
  models=good
  build=build/bist_detects_good
fi

command -v verilator > /dev/null || { echo "check_bist_detects: verilator not found"; exit 1; }
test -n "${PDK_ROOT:-}" || { echo "check_bist_detects: PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# collect the sources
rtl=$(python3 scripts/design_files.py design.json)
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "$models" = faulty ]; then
  srams="tb/faulty/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/faulty/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
else
  srams="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  srams="$srams $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi

# build the testbench
echo "check_bist_detects: building with the $models SRAM models in $build"
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module kottayam_str_tb -Mdir "$build/obj" -o bench \
  $srams tb/cells/sg13g2_slgcp_1.v $rtl $bench > "$build/build.log" 2>&1 \
  || { echo "check_bist_detects: build failed, see $build/build.log"; exit 1; }

# Run one fault in each kind of macro, stuck at both values. A cell stuck at 0
# is found only by a read that expects the all-ones word.
status=0
while read -r path mask value; do
  log="$build/$(echo "$path" | tr -c 'a-z0-9\n' '_')$value.log"
  echo "check_bist_detects: cell stuck at $value in $path, expecting bist_fail $mask"
  timeout 300 "$build/obj/bench" +test=bist +bist_expect="$mask" +stuck_macro="$path" +stuck_value="$value" \
    > "$log" 2>&1 || true
  grep -E "^(faulty SRAM|ERROR|bist:)" "$log" | sed 's/^/  /'
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "check_bist_detects: $path flagged"
  else
    echo "check_bist_detects: $path NOT flagged as expected, see $log"
    status=1
  fi
done << 'CASES'
g_bank[3].u_fifo_bank 0008 1
g_bank[6].u_fifo_bank 0040 0
u_context_store.g_macro[2]. 0400 0
u_context_store.g_macro[4]. 1000 1
u_coefficient_store.g_macro[1]. 4000 0
CASES

if [ $status -eq 0 ]; then
  echo "check_bist_detects: PASS"
else
  echo "check_bist_detects: FAIL"
fi
exit $status
