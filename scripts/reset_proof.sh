#!/bin/bash
# Unreset register proof
#
# Usage: scripts/reset_proof.sh OUT_DIR [SCHEDULER]
# SCHEDULER replaces rtl/scheduler.sv, for the run that must fail.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_proof: $*"
  echo "reset_proof: FAIL"
  exit 1
}

out=${1:?give the output folder}
scheduler=${2:-rtl/scheduler.sv}
design=${DESIGN_JSON:-design.json}
covers=4

command -v sby > /dev/null || fail "sby not found"
command -v yosys > /dev/null || fail "yosys not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
[ -s "$macro" ] || fail "macro model $macro is missing"
[ -s "$scheduler" ] || fail "scheduler $scheduler is missing"

# collect the sources, with the scheduler given
taps=$(python3 scripts/design_files.py "$design" --taps) || fail "no size in $design"
rtl=""
for file in $(python3 scripts/design_files.py "$design"); do
  [ "$file" = rtl/scheduler.sv ] && file=$scheduler
  rtl="$rtl $(readlink -f "$file")"
done

rm -rf "$out"
mkdir -p "$out"
cat > "$out/read.ys" <<EOF
read_verilog -lib -DFUNCTIONAL $macro
read_verilog $(readlink -f tb/cells/sg13g2_slgcp_1.v)
read_verilog -formal $(readlink -f scripts/reset_proof_top.v)
read_slang --ignore-assertions --top reset_proof -G TAPS=$taps $rtl $(readlink -f scripts/reset_proof.sv)
EOF

# The NCO's strobe and midpoint and the coefficient store's hold are cut
# free, so the proof holds for any loop arithmetic and any coefficient writes.
cat > "$out/reset_proof.sby" <<EOF
[tasks]
mid_q prove
token_restore prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth ${COVER_DEPTH:-110}
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
script read.ys
hierarchy -top reset_proof_top
proc
cutpoint reset_proof/w:dut.strobe reset_proof/w:dut.midpoint reset_proof/w:dut.coef_hold
flatten
cutpoint -blackbox
mid_q: chformal -assert -remove c:token_restore_*
token_restore: chformal -assert -remove c:mid_q_*
opt_clean

[files]
$(readlink -f "$out")/read.ys
EOF

# prove each register's assertions without a bound
proof_failed=0
for register in mid_q token_restore; do
  expected=$(grep -c "^ *${register}_[a-z_]* : assert" scripts/reset_proof_top.v || true)
  [ "$expected" -gt 0 ] || fail "no assertions of $register in scripts/reset_proof_top.v"
  echo "reset_proof: proving the $expected assertions of $register at $taps taps with $scheduler"
  start=$SECONDS
  status=0
  (cd "$out" && timeout "${PROOF_SECONDS:-1200}" sby -f reset_proof.sby "$register" > "$register.log" 2>&1) || status=$?
  grep -E 'summary: +failed assertion' "$out/$register.log" | sed 's/^.*failed assertion /reset_proof: failed: /' || true
  proved=$(grep -c 'engine_0: Proved output' "$out/$register.log" || true)
  if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$out/$register.log" || [ "$proved" -ne "$expected" ]; then
    echo "reset_proof: $register not proved (sby exit $status, $proved of $expected proved, $out/$register.log)"
    proof_failed=1
  else
    echo "reset_proof: $register: $proved of $expected assertions proved in $((SECONDS - start)) s"
  fi
done
[ $proof_failed -eq 0 ] || fail "a proof did not pass"

# check each mark against two copies of its unit, one of them the mutant
sed -e 's/^module gardner_detector (/module gardner_detector_unreset (/' -e "/^      mid_q <= '0;\$/d" \
  rtl/gardner_detector.sv > "$out/gardner_detector_unreset.sv"
removed=$(diff rtl/gardner_detector.sv "$out/gardner_detector_unreset.sv" | grep -c '^< ' || true)
[ "$removed" -eq 2 ] || fail "the unreset copy of the detector changed $removed lines, expected 2"
cat > "$out/reset_marks.sby" <<EOF
[tasks]
unreset
detector
filter

[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal $(readlink -f scripts/reset_marks_top.v)
read_slang --ignore-assertions --top reset_marks $(readlink -f rtl/gardner_detector.sv) $(readlink -f rtl/loop_filter.sv) $(readlink -f "$out")/gardner_detector_unreset.sv $(readlink -f scripts/reset_marks.sv)
hierarchy -top reset_marks_top
proc
flatten
unreset: chformal -remove c:detector_* c:filter_*
detector: chformal -remove c:unreset_* c:filter_*
filter: chformal -remove c:unreset_* c:detector_*
opt_clean
EOF
for unit in unreset detector filter; do
  status=0
  (cd "$out" && timeout "${PROOF_SECONDS:-1200}" sby -f reset_marks.sby "$unit" > "marks_$unit.log" 2>&1) || status=$?
  [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/marks_$unit.log" \
    || fail "the marks of $unit do not hold (sby exit $status, $out/marks_$unit.log)"
  echo "reset_proof: marks of $unit hold against the unit"
done

# reach every event that an assertion guards
start=$SECONDS
status=0
(cd "$out" && timeout "${PROOF_SECONDS:-1200}" sby -f reset_proof.sby cover > cover.log 2>&1) || status=$?
grep -E 'Reached cover statement' "$out/cover.log" | sed 's/^.*Reached cover statement in step \([0-9]*\) at reset_proof_top: \(.*\)$/reset_proof: \2 in step \1/' || true
[ $status -eq 0 ] || fail "not every cover was reached (sby exit $status, $out/cover.log)"
reached=$(grep -c 'Reached cover statement' "$out/cover.log" || true)
[ "$reached" -eq $covers ] || fail "$reached of $covers covers reached"
echo "reset_proof: $reached of $covers covers reached in $((SECONDS - start)) s"
echo "reset_proof: PASS"
