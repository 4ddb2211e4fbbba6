#!/usr/bin/env bash
# Hand-off views of the released layout, made by the release's own scripts
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
base_dir=${2:?folder of the rebuilt release}
threads=${3:?threads}
cpus=${4:?cores}

fail() {
    echo "base_handoff: $*"
    echo "base_handoff: FAIL"
    exit 1
}

tree=$base_dir/tree
[ -d "$tree" ] || fail "no rebuilt release in $tree"
if [ "$level" = kottayam_str ]; then
    level_arg=
    build=build
else
    level_arg=LEVEL=$level
    build=build/$level
fi
[ -s "$tree/$build/flow/final.odb" ] || fail "the release's final layout is missing"

# Run the release's hand-off target in an environment of the kit's paths alone
log=$base_dir/base_handoff.log
echo "base_handoff: views of the release in $tree/$build/handoff, log in $log"
(cd "$tree" && env -i HOME="$HOME" PATH="$PATH" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" \
    PYTHON_EXE="${PYTHON_EXE:-}" TMPDIR=/tmp LANG=C.UTF-8 \
    make handoff $level_arg THREADS="$threads" LAYOUT_CPUS="$cpus") > "$log" 2>&1 || fail "the release's hand-off stopped"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    [ -s "$tree/$build/handoff/${level}_$corner.lib" ] || fail "no $corner timing model"
done
[ -s "$tree/$build/handoff/$level.lef" ] || fail "no abstract"
echo "base_handoff: PASS"
