#!/usr/bin/env bash
# Released layout, rebuilt from its release commit
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
commit=${2:?release commit}
base_dir=${3:?output folder}
threads=${4:?threads}
cpus=${5:?cores}

fail() {
    echo "base_layout: $*"
    echo "base_layout: FAIL"
    exit 1
}

# The release's own build paths and configuration
if [ "$level" = kottayam_str ]; then
    level_arg=
    build=build
else
    level_arg=LEVEL=$level
    build=build/$level
fi
config=signoff/$level.toml
spef_dir=$build/signoff/eco-parasitics/parasitics

# Unpack the release's files alone
hash=$(git rev-parse --verify --quiet "$commit^{commit}") || fail "$commit names no commit"
tree=$base_dir/tree
rm -rf "$tree"
mkdir -p "$tree" || fail "cannot make $tree"
git archive "$hash" | tar -x -C "$tree" || fail "cannot unpack $hash"
echo "base_layout: $level from $hash in $tree"

# Run the release's steps up to its final layout, in an environment of the kit's paths alone, so
# that no setting of this checkout reaches the older scripts
run() {
    (cd "$tree" && env -i HOME="$HOME" PATH="$PATH" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" \
        PYTHON_EXE="${PYTHON_EXE:-}" TMPDIR=/tmp LANG=C.UTF-8 "$@")
}
log=$base_dir/base_layout.log
: > "$log"
echo "base_layout: layout to GDS, log in $log"
run make gds $level_arg THREADS="$threads" LAYOUT_CPUS="$cpus" >> "$log" 2>&1 || fail "the release's layout stopped"
echo "base_layout: sign-off parasitics"
run signoff run "$config" --only parasitics --out "$build/signoff/eco-parasitics" >> "$log" 2>&1 \
    || fail "the parasitics run stopped"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
    [ -s "$tree/$spef_dir/$corner.spef" ] || fail "no parasitics for $corner"
done
echo "base_layout: the release's repair on sign-off parasitics"
run make eco $level_arg THREADS="$threads" LAYOUT_CPUS="$cpus" \
    ECO_SPEF="slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef" >> "$log" 2>&1 \
    || fail "the release's repair stopped"

# Hold the result
for file in final.odb final.def final.gds place.odb cts.odb reports/scan_chains.rpt; do
    [ -s "$tree/$build/flow/$file" ] || fail "the release's $file is missing"
done
grep -E '^eco: setup' "$tree/$build/flow/logs/eco.log" | tail -1
sha256sum "$tree/$build/synth/$level.v" "$tree/$build/flow/final.def" | sed "s|$tree/||" | tee "$base_dir/base_layout.sha256"
echo "base_layout: PASS"
