#!/usr/bin/env bash
# One testbench run on the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
shift
[ $# -gt 0 ] || set -- +test=workload

fail() {
    echo "bench_run: $*"
    echo "bench_run: FAIL"
    exit 1
}

# Check the inputs
build_dir=${BENCH_BUILD:-$out_dir/build}
design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Build the trace top, which holds the main bench, or take the current build
scripts/bench_build.sh "$build_dir" || fail "no bench build in $build_dir"
binary=$build_dir/obj/bench

# Run and judge it as sign-off does
name=$(echo "$*" | sed 's/^+//; s/ +/,/g; s|/|_|g')
log=$out_dir/$name.log
echo "bench_run: $*, log in $log"
timeout 300 "$binary" "$@" "+period_ns=$period" > "$log" 2>&1
status=$?
grep -E '^ERROR|^[a-z0-9]+: [0-9]+ (results checked|bursts follow|sample beats)|^trace:' "$log" | cut -c1-200
if [ $status -eq 0 ] && [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
    echo "bench_run: PASS"
    exit 0
fi
fail "$(grep -m1 -E '%Error|^ERROR|BENCH FAIL' "$log" | cut -c1-160)"
