#!/usr/bin/env bash
# Scan shift through every chain
set -uo pipefail

netlist=${1:?netlist}
chain_report=${2:?chain report}
out_dir=${3:?output folder}
chains=8

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL"
    exit 1
}

# Check the inputs
[ -n "${CHECK_SIMULATOR:-}" ] || fail "CHECK_SIMULATOR is not set"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$chain_report" ] || fail "chain report $chain_report is missing"
for model in $CELL_MODELS; do
    [ -s "$model" ] || fail "cell model $model is missing"
done
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Take each chain's length from the layout's report
lengths=()
for ((chain = 0; chain < chains; chain++)); do
    length=$(sed -n "s/^chain $chain length \([0-9][0-9]*\) .*/\1/p" "$chain_report")
    [ -n "$length" ] || fail "$chain_report gives no length for chain $chain"
    lengths+=("+length$chain=$length")
done
listed=$(grep -c '^chain ' "$chain_report")
[ "$listed" -eq "$chains" ] || fail "$chain_report lists $listed chains, not $chains"
echo "scan_shift: netlist $netlist, chain lengths ${lengths[*]//+length/}"

# Shift the pattern through the netlist
printf '%s\n' $CELL_MODELS "$netlist" scripts/scan_shift_tb.sv > "$out_dir/files.f"
log=$out_dir/scan_shift.log
$CHECK_SIMULATOR ${BENCH_DEFINES:-} -f "$out_dir/files.f" --top scan_shift_tb "${lengths[@]}" > "$log" 2>&1
status=$?
grep '^scan_shift: ' "$log"
[ $status -eq 0 ] || fail "the simulation ended with status $status ($log)"
grep -q "^scan_shift: all $chains chains shift intact$" "$log" || fail "the simulation did not confirm every chain ($log)"
echo "scan_shift: PASS"
