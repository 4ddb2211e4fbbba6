#!/usr/bin/env bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
group_dir=$(mktemp -d)
cores=$(nproc)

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

# Run the checks of the other levels beside the 6-tap block's flow, with a share of the cores,
# and keep their output for the end
other_levels() {
    passed=0
    failed=0
    local jobs=$(( cores > 12 ? 4 : 2 ))
    local grade_cpus=$(( cores > 12 ? 8 : 0 ))-$(( cores > 12 ? 11 : cores - 1 ))
    run_step "derivative at 8 taps: synthesis" make synth LEVEL=kottayam_str_t8 THREADS=4
    run_step "derivative at 8 taps: lock, design and testbench" make ci-bench LEVEL=kottayam_str_t8 SIGNOFF_JOBS=$jobs
    run_step "derivative at 8 taps: constraints on the synthesized netlist" make signoff-early-synth LEVEL=kottayam_str_t8
    run_step "grade at 125 MHz: synthesis" make synth LEVEL=kottayam_str_125 THREADS=4
    run_step "grade at 125 MHz: lock, design and testbench" make ci-bench LEVEL=kottayam_str_125 SIGNOFF_JOBS=$jobs
    run_step "grade at 125 MHz: constraints on the synthesized netlist" make signoff-early-synth LEVEL=kottayam_str_125
    run_step "grade at 125 MHz: layout through global placement" make place LEVEL=kottayam_str_125 THREADS=4 LAYOUT_CPUS=$grade_cpus
    run_step "grade at 125 MHz: outline, pins and pin order of release 1.4" make check-release-pins LEVEL=kottayam_str_125 THREADS=4 LAYOUT_CPUS=$grade_cpus
    run_step "grade at 125 MHz: constraints on the placed design" make signoff-early LEVEL=kottayam_str_125
    echo "$passed $failed" > "$group_dir/other_levels.count"
}

# Run the reset test of the rows and context words and its broken copy beside the rest
reset_rows() {
    passed=0
    failed=0
    run_step "rows and context words across a core reset" make reset-rows
    run_step "rows across a core reset with the old synchronizer (must see damage)" make reset-rows-broken
    echo "$passed $failed" > "$group_dir/reset_rows.count"
}

run_step "sign-off of design, testbench, coverage and mutants" make ci-function

# Start the other levels, then run the 6-tap block's own checks
echo "ci: other levels start beside the 6-tap block's checks, output in $group_dir/other_levels.log"
other_levels > "$group_dir/other_levels.log" 2>&1 &
others=$!
reset_rows > "$group_dir/reset_rows.log" 2>&1 &
resets=$!
run_step "testbench from random register fills" make bench-fills FILL_JOBS=$(( cores > 12 ? 6 : 2 ))
run_step "traffic contract on the scheduler model" make contract
run_step "slow-wave cases on release 1.4's pick order (must drop)" make contract-waves-broken
run_step "scheduler model against the RTL, cycle by cycle" make trace-check
run_step "synthesis" make synth
run_step "layout through global placement" make place
run_step "floorplan and scan targets" make check-floorplan
run_step "outline, pins and pin order of release 1.4" make check-release-pins
run_step "equivalence of the placed netlist" make equivalence-layout
run_step "constraints on the placed design" make signoff-early

# Collect the groups that ran beside
for group in other_levels:$others reset_rows:$resets; do
    wait "${group#*:}"
    name=${group%%:*}
    cat "$group_dir/$name.log"
    if read -r group_passed group_failed < "$group_dir/$name.count"; then
        passed=$((passed + group_passed))
        failed=$((failed + group_failed))
    else
        echo "ci: $name FAILED to report"
        failed=$((failed + 1))
    fi
done

run_step "run records named by the documents" make check-docs

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
