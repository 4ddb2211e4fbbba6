#!/usr/bin/env bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

# run one step and count it
run_step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED"
        failed=$((failed + 1))
    fi
}

run_step "sign-off of design, testbench, coverage and mutants" make ci-function
run_step "testbench from random register fills" make bench-fills
run_step "traffic contract on the scheduler model" make contract
run_step "scheduler model against the RTL, cycle by cycle" make trace-check
run_step "synthesis" make synth
run_step "layout through global placement" make place
run_step "floorplan and scan targets" make check-floorplan
run_step "equivalence of the placed netlist" make equivalence-layout
run_step "constraints on the placed design" make signoff-early
run_step "derivative at 8 taps: synthesis" make synth LEVEL=kottayam_str_t8
run_step "derivative at 8 taps: lock, design and testbench" make ci-bench LEVEL=kottayam_str_t8
run_step "run records named by the documents" make check-docs

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
