#!/usr/bin/env bash
# Testbench at another number of taps per phase
set -uo pipefail
cd "$(dirname "$0")/.."

taps=${1:?taps per phase}
out_dir=${2:?output folder}
root=$PWD

fail() {
    echo "taps_bench: $*"
    echo "taps_bench: TAPS=$taps FAIL"
    exit 1
}

# Check the inputs
[[ "$taps" =~ ^[4-8]$ ]] || fail "TAPS must be 4 to 8, not $taps"
[ -n "${BENCH_SIMULATOR:-}" ] || fail "BENCH_SIMULATOR is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
good_models="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
faulty_models="tb/faulty/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/faulty/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
for model in $good_models $faulty_models; do
    [ -s "$model" ] || fail "SRAM model $model is missing"
done
design=${DESIGN_JSON:-design.json}
[ -s "$design" ] || fail "design description $design is missing"
rtl=$(python3 scripts/design_files.py "$design") || fail "no RTL files in $design"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "no bench files in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $design"

# A description whose bench defines its size has that size built in, and its
# defines replace the bench's override of TAPS.
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; print(" ".join(f"+define+{k}={v}" for k, v in d.items()))' "$design") \
    || fail "cannot read the bench's defines in $design"
size_top="--top bench_taps"
size_file=scripts/bench_taps.sv
if [ -n "$defines" ]; then
    built=$(python3 scripts/design_files.py "$design" --taps) || fail "no size in $design"
    [ "$built" = "$taps" ] || fail "$design is built for TAPS=$built"
    size_top=""
    size_file=""
else
    defines="+define+STR_TAPS=$taps"
fi
rm -rf "$out_dir"
mkdir -p "$out_dir/logs" || fail "cannot make $out_dir"
echo "taps_bench: TAPS=$taps, ${#runs[@]} runs and 2 fault runs in $out_dir"

# Generate the cases at this size, where the bench reads them
# The generator also reports whether the loop locks on each test signal. A miss there is a
# property of the smaller interpolator, not of the bench, so it is printed and the runs go on.
cases_log=$out_dir/make_cases.log
python3 model/make_cases.py --taps "$taps" --out "$out_dir/tests/cases" > "$cases_log" 2>&1
status=$?
grep -q '^make_cases: model check trace of .* written$' "$cases_log" || fail "case generation failed ($cases_log)"
if [ $status -ne 0 ]; then
    grep -q 'NOT LOCKED' "$cases_log" || fail "case generation ended with status $status ($cases_log)"
    grep 'NOT LOCKED' "$cases_log" | sed 's/^make_cases:/taps_bench: note: test signal/'
fi

# List the sources, with the bench's design set to this size
for set in good faulty; do
    models=${set}_models
    {
        printf '%s\n' ${!models} tb/cells/sg13g2_slgcp_1.v $rtl $bench $size_file | sed "s|^\([^/]\)|$root/\1|"
    } > "$out_dir/$set.f"
done

# run the bench once: NAME FILE_LIST PLUSARGS...
passed=0
failed=0
run_bench() {
    local name=$1 list=$2
    shift 2
    local log=$out_dir/logs/$name.log
    local start end status verdict
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$out_dir" && $BENCH_SIMULATOR $defines -f "$list" --top kottayam_str_tb $size_top \
        "$@" "+period_ns=$period") > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    verdict=FAIL
    if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf 'taps_bench: %-22s %s %6.1f s  %s\n' "$name" "$verdict" "$(awk "BEGIN { print $end - $start }")" \
        "$(grep -E '^[a-z]+: [0-9]+ results checked|^FIGURE burst_cycles|^bist: fault flagged' "$log" | head -1)" \
        | tee -a "$out_dir/summary.txt"
}

# Run every bench run of the design
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    # shellcheck disable=SC2086
    run_bench "$name" good.f $plusargs
done

# Flag a stuck cell in the last context macro and the last coefficient macro, whose fail bits
# move with the context macro count
contexts=$(( taps == 8 ? 6 : 5 ))
context_bit=$(( 8 + contexts - 1 ))
coefficient_bit=$(( 8 + contexts + 1 ))
run_bench "fault,context$((contexts - 1))" faulty.f +test=bist "+bist_expect=$(printf '%x' $((1 << context_bit)))" \
    "+stuck_macro=u_context_store.g_macro[$((contexts - 1))]." +stuck_value=1
run_bench "fault,coefficient1" faulty.f +test=bist "+bist_expect=$(printf '%x' $((1 << coefficient_bit)))" \
    "+stuck_macro=u_coefficient_store.g_macro[1]." +stuck_value=0

echo "taps_bench: TAPS=$taps, $passed passed, $failed failed"
[ $failed -eq 0 ] || fail "$failed runs failed, logs in $out_dir/logs"
echo "taps_bench: TAPS=$taps PASS"
