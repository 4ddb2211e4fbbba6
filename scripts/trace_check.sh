#!/usr/bin/env bash
# Scheduler model against RTL traces
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
runs=${2:?bench runs}
claim_position=${3:-26}

fail() {
    echo "trace_check: $*"
    echo "trace_check: FAIL"
    exit 1
}

# Check the inputs
build_dir=${BENCH_BUILD:-$out_dir/build}
design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Build the bench with its trace top, or take the current build
scripts/bench_build.sh "$build_dir" || fail "no bench build in $build_dir"
binary=$build_dir/obj/bench

# Run each bench run with its trace, then replay the trace on the model
status=0
for run in $runs; do
    echo "trace_check: bench run $run"
    timeout 900 "$binary" "+test=$run" "+period_ns=$period" "+trace=$out_dir/$run.trace" \
        > "$out_dir/$run.log" 2>&1
    grep -q '^BENCH PASS' "$out_dir/$run.log" || { echo "trace_check: bench run $run failed, see $out_dir/$run.log"; status=1; }
    python3 model/trace_check.py "$out_dir/$run.trace" --claim-position "$claim_position" || status=1
done
[ $status -eq 0 ] && echo "trace_check: PASS" || echo "trace_check: FAIL"
exit $status
