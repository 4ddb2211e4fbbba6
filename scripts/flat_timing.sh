#!/usr/bin/env bash
# Flat timing of the top in every mode at both corners
set -uo pipefail

netlist=${1:?netlist}
slow_spef=${2:-}
fast_spef=${3:-}
out_dir=${4:?output folder}
modes=(func shift mbist)

fail() {
    echo "flat_timing: $*"
    echo "flat_timing: FAIL"
    exit 1
}

# Check the inputs
[ -n "${CHECK_TIMER:-}" ] || fail "CHECK_TIMER is not set"
[ -n "${SDC_FILE:-}" ] || fail "SDC_FILE is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$slow_spef" ] || fail "slow corner parasitics '$slow_spef' are missing"
[ -s "$fast_spef" ] || fail "fast corner parasitics '$fast_spef' are missing"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Time each mode at each corner in a session of its own
failed=0
for mode in "${modes[@]}"; do
    for corner in slow fast; do
        spef=$slow_spef
        [ $corner = fast ] && spef=$fast_spef
        log=$out_dir/$mode.$corner.log
        command=${CHECK_TIMER//\{log\}/$log}
        command=${command//\{script\}/scripts/flat_timing.tcl}
        SIGNOFF_MODE=$mode TIMING_CORNER=$corner NETLIST=$netlist SPEF_FILE=$spef \
            REPORT_DIR=$out_dir/$mode.$corner $command > /dev/null 2>&1
        status=$?
        grep '^timing: ' "$log" 2> /dev/null || echo "flat_timing: $mode $corner wrote no log"
        if [ $status -ne 0 ] || ! grep -q "^timing: $mode $corner PASS$" "$log"; then
            failed=$((failed + 1))
        fi
    done
done
[ $failed -eq 0 ] || fail "$failed of $((2 * ${#modes[@]})) runs failed"
echo "flat_timing: PASS"
