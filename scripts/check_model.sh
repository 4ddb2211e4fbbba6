#!/bin/bash
# Reference model check: generated cases, and the SV model against the Python model
#
# Regenerates the test inputs and compares them with tests/cases, then runs the
# SV model on the Python model's port trace. The check also runs once with one
# result corrupted and passes only if that result is caught.

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/model_check
command -v verilator > /dev/null || { echo "check_model: verilator not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build/cases"

# regenerate the cases and compare
echo "check_model: generating the cases"
python3 model/make_cases.py --out "$build/cases"
for file in coefficients.hex profiles.hex signals.hex model_check.hex; do
  if ! cmp -s "$build/cases/$file" "tests/cases/$file"; then
    echo "check_model: tests/cases/$file differs from the generator's output"
    exit 1
  fi
done
echo "check_model: tests/cases matches the generator"

# run the SV model on the trace
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module str_model_check -Mdir "$build/obj" -o model_check \
  model/str_model_pkg.sv tb/str_model_check.sv > "$build/build.log" 2>&1 \
  || { echo "check_model: build failed, see $build/build.log"; exit 1; }
"$build/obj/model_check" | tee "$build/run.log" | grep -E "^(model check|MODEL CHECK)"
grep -qx "MODEL CHECK PASS" "$build/run.log" || { echo "check_model: FAIL"; exit 1; }

# a corrupted result must be caught
"$build/obj/model_check" +corrupt=1234 | tee "$build/corrupt.log" | grep -E "^MODEL CHECK"
grep -q "^MODEL CHECK PASS (corrupted result" "$build/corrupt.log" || { echo "check_model: FAIL"; exit 1; }
echo "check_model: PASS"
