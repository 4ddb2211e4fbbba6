#!/usr/bin/env bash
# Port traces of a release's RTL against the checkout's
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${1:?output folder}
reference=${2:?release commit or RTL tree}
jobs=${TRACE_JOBS:-2}

fail() {
    echo "trace_release: $*"
    echo "trace_release: FAIL"
    exit 1
}

# Check the inputs
design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ ${#runs[@]} -gt 0 ] && [ -n "${runs[0]}" ] || fail "no bench runs in $design"
rm -rf "$out_dir/reference" "$out_dir/runs" "$out_dir/summary.txt"
mkdir -p "$out_dir/runs" || fail "cannot make $out_dir"

# Take the reference RTL and its description from a commit, or from a tree that holds them
if [ -d "$reference" ]; then
    tree=$reference
    echo "trace_release: reference RTL from $tree"
else
    git rev-parse --verify -q "$reference^{commit}" > /dev/null || fail "$reference is neither a folder nor a commit"
    tree=$out_dir/reference/tree
    mkdir -p "$tree"
    git archive "$reference" rtl "$design" | tar -x -C "$tree" || fail "cannot take rtl and $design from $reference"
    echo "trace_release: reference RTL from commit $(git rev-parse --short "$reference")"
fi

# Build the bench on both RTLs, the checkout's in the shared build
checked_build=${BENCH_BUILD:-$out_dir/checked/build}
scripts/bench_build.sh "$checked_build" || fail "no bench build on the checkout's RTL"
scripts/bench_build.sh "$out_dir/reference/build" "$tree" || fail "no bench build on the reference RTL"
declare -A binaries=([checked]=$checked_build/obj/bench [reference]=$out_dir/reference/build/obj/bench)

# Run one bench run on one RTL with its port trace: SIDE PLUSARGS
# The verdict is the bench's, and a run that stops without one fails.
run_one() {
    local side=$1 plusargs=$2
    local name log status verdict
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/test=//')
    log=$out_dir/runs/$name.$side.log
    # shellcheck disable=SC2086
    timeout 300 "${binaries[$side]}" $plusargs "+period_ns=$period" "+ports=$out_dir/runs/$name.$side.ports" \
        > "$log" 2>&1
    status=$?
    verdict=FAIL
    if [ $status -eq 0 ] && [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log"; then
        verdict=PASS
    fi
    echo "$name $side $verdict $status" >> "$out_dir/summary.txt"
    echo "trace_release: $name on the $side RTL: bench $verdict, $(grep -m1 -o 'coefficient rows.*' "$out_dir/runs/$name.$side.ports")"
}

# Run every bench run on both RTLs
echo "trace_release: ${#runs[@]} bench runs on each RTL, $jobs at a time, traces in $out_dir/runs"
for plusargs in "${runs[@]}"; do
    for side in reference checked; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$side" "$plusargs" &
    done
done
wait
touch "$out_dir/summary.txt"

# Compare the traces of each run
status=0
compared=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/test=//')
    for side in reference checked; do
        grep -q "^$name $side PASS " "$out_dir/summary.txt" || { echo "trace_release: $name failed on the $side RTL, see $out_dir/runs/$name.$side.log"; status=1; }
    done
    python3 scripts/compare_ports.py --name "$name" "$out_dir/runs/$name.reference.ports" "$out_dir/runs/$name.checked.ports" \
        && compared=$((compared + 1)) || status=1
done
echo "trace_release: $compared of ${#runs[@]} runs have identical port traces"
[ $status -eq 0 ] || fail "the checkout's RTL differs from the reference, or a run failed"
echo "trace_release: PASS"
