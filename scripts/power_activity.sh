#!/usr/bin/env bash
# Activity of the power loads on a netlist
set -uo pipefail

netlist=${1:?netlist}
out_dir=${2:?output folder}
shift 2
loads=("$@")
[ ${#loads[@]} -gt 0 ] || loads=(workload quarter idle)
scope=kottayam_str_tb.dut

fail() {
    echo "power_activity: $*"
    echo "power_activity: FAIL"
    exit 1
}

# Check the inputs
[ -n "${CHECK_SIMULATOR:-}" ] || fail "CHECK_SIMULATOR is not set"
[ -n "${CHECK_ACTIVITY:-}" ] || fail "CHECK_ACTIVITY is not set"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
for model in $CELL_MODELS; do
    [ -s "$model" ] || fail "cell model $model is missing"
done
design=${DESIGN_JSON:-design.json}
bench_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
    || fail "no bench files in $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clk period in $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# List the sources
files=$out_dir/files.f
{
    printf '%s\n' $CELL_MODELS
    echo "$netlist"
    echo "$bench_files"
} > "$files"
for source in $bench_files; do
    [ -s "$source" ] || fail "bench file $source is missing"
done

# Count the macro ports, two on each two-port macro
two_port=$(grep -cE '^\s*RM_IHPSG13_2P_' "$netlist")
one_port=$(grep -cE '^\s*RM_IHPSG13_1P_' "$netlist")
ports=$((2 * two_port + one_port))
[ "$ports" -gt 0 ] || fail "no macros in $netlist"
echo "power_activity: netlist $netlist with $two_port two-port and $one_port single-port macros"

for load in "${loads[@]}"; do
    # Run the whole test to find its window and see it pass on this netlist
    log=$out_dir/$load.full.log
    echo "power_activity: $load, whole run"
    $CHECK_SIMULATOR ${BENCH_DEFINES:-} -f "$files" --top kottayam_str_tb "+test=$load" "+period_ns=$period" > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "$load run ended with status $status ($log)"
    [ "$(tail -n 1 "$log")" = "BENCH PASS" ] || fail "$load run did not end with BENCH PASS ($log)"
    from_ns=$(sed -n 's/^FIGURE power_start_ns \([0-9]*\)$/\1/p' "$log")
    to_ns=$(sed -n 's/^FIGURE power_end_ns \([0-9]*\)$/\1/p' "$log")
    [ -n "$from_ns" ] && [ -n "$to_ns" ] && [ "$to_ns" -gt "$from_ns" ] \
        || fail "$load run gave no power window ($log)"
    seed=$(sed -n "s/^$load: seed \([0-9]*\),.*/\1/p" "$log")
    [ -n "$seed" ] || fail "$load run printed no seed ($log)"
    echo "power_activity: $load window $from_ns to $to_ns ns at a clk period of $period ns"

    # Run it again up to the window's end, recording activity from the window's start
    log=$out_dir/$load.window.log
    saif=$out_dir/$load.saif
    rm -f "$saif"
    activity=${CHECK_ACTIVITY//\{file\}/$saif}
    activity=${activity//\{scope\}/$scope}
    activity=${activity//\{from_ps\}/${from_ns}000}
    $CHECK_SIMULATOR ${BENCH_DEFINES:-} -f "$files" scripts/power_window.sv --top kottayam_str_tb --top power_window \
        "+test=$load" "+period_ns=$period" "+window_from_ns=$from_ns" "+window_to_ns=$to_ns" $activity > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "$load window run ended with status $status ($log)"
    grep -q "^FIGURE power_start_ns $from_ns$" "$log" || fail "$load window run started its window elsewhere ($log)"
    grep -q "^POWER_WINDOW end at $to_ns ns$" "$log" || fail "$load window run did not reach $to_ns ns ($log)"
    ! grep -qiE '^(ERROR|FATAL)|BENCH FAIL' "$log" || fail "$load window run reported errors ($log)"
    [ -s "$saif" ] || fail "$load window run wrote no activity"
    accesses=$(grep -c '^MACRO_ACCESS ' "$log")
    [ "$accesses" -eq "$ports" ] || fail "$load window run counted $accesses macro ports, not $ports"
    grep '^MACRO_ACCESS ' "$log" > "$out_dir/$load.accesses"
    ! grep -q 'unknown [1-9]' "$out_dir/$load.accesses" || fail "$load has unknown macro enables in the window"

    # Record where the activity came from
    {
        echo "load $load"
        echo "netlist $netlist"
        echo "run +test=$load of the testbench at $period ns, seed $seed"
        echo "window $from_ns to $to_ns ns"
        echo "activity $saif"
    } > "$out_dir/$load.origin"
    echo "power_activity: $load activity in $saif"
done
echo "power_activity: PASS"
