#!/usr/bin/env bash
# Known control outputs after reset
set -uo pipefail

netlist=${1:?netlist}
out_dir=${2:?output folder}
cycles=${3:-500}

fail() {
    echo "x_after_reset: $*"
    echo "x_after_reset: FAIL"
    exit 1
}

# Check the inputs
[ -n "${CHECK_SIMULATOR:-}" ] || fail "CHECK_SIMULATOR is not set"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
for model in $CELL_MODELS; do
    [ -s "$model" ] || fail "cell model $model is missing"
done
mkdir -p "$out_dir" || fail "cannot make $out_dir"
echo "x_after_reset: netlist $netlist, $cycles cycles after the release"

# Simulate from unknown state in four values
printf '%s\n' $CELL_MODELS "$netlist" scripts/x_after_reset_tb.sv > "$out_dir/files.f"
log=$out_dir/x_after_reset.log
$CHECK_SIMULATOR ${BENCH_DEFINES:-} -f "$out_dir/files.f" --top x_after_reset_tb "+cycles=$cycles" > "$log" 2>&1
status=$?
grep '^x_after_reset: ' "$log"
[ $status -eq 0 ] || fail "the simulation ended with status $status ($log)"
grep -q '^x_after_reset: out_valid and tdo known in every cycle$' "$log" || fail "the simulation did not confirm the control outputs ($log)"
echo "x_after_reset: PASS"
