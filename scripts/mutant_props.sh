#!/bin/bash
# Property proofs behind the mutants held equivalent
#
# Usage: scripts/mutant_props.sh OUT_DIR TASK [FAULT UNIT]
# TASK is a task of tests/cases/mutants/props.sby (own, ended, left). FAULT, if given, is a sed script applied to a
# copy of UNIT.sv, under which the property must fail. The sources come from RTL_DIR (default rtl). Exit status: 0
# proven (with a fault, none found up to FAULT_DEPTH steps), 1 a counterexample (with a fault, one that the simulator
# of the proof tools replays to the failing assertion), 2 no answer or no run.

set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: scripts/mutant_props.sh OUT_DIR TASK [FAULT UNIT]" >&2
  exit 2
fi
task=$2
fault=${3:-}
unit=${4:-}
limit=${PROOF_LIMIT:-900}
depth=${FAULT_DEPTH:-200}
rtl=${RTL_DIR:-rtl}
start=$SECONDS

fail() {
  echo "mutant_props: FAIL, $1"
  exit "${2:-2}"
}

# Check the inputs
[ -f tests/cases/mutants/props.sby ] || fail "run the script from the repository root"
grep -qE "^$task\$" <(sed -n '/^\[tasks\]/,/^\[/p' tests/cases/mutants/props.sby) || fail "no task $task in props.sby"
[ -z "$fault" ] || [ -f "$fault" ] || fail "no fault script $fault"
[ -z "$fault" ] || [ -f "$rtl/$unit.sv" ] || fail "no unit $rtl/$unit.sv"
command -v sby > /dev/null || fail "sby is not installed"
lanes_top=$(sed -nE 's/^ *parameter int LANES = ([0-9]+).*/\1/p' "$rtl/mesarthim_ism.sv")
lanes_props=$(sed -nE 's/^ *localparam int LANES = ([0-9]+);.*/\1/p' tests/cases/mutants/formal_top.sv)
[ -n "$lanes_top" ] && [ "$lanes_top" = "$lanes_props" ] || \
  fail "formal_top.sv takes LANES = ${lanes_props:-none}, the top ${lanes_top:-none}"

# Copy the RTL and the proof files, keeping their relative paths
mkdir -p "$1" || fail "cannot make $1"
out=$(cd "$1" && pwd -P)
rm -rf "$out/rtl" "$out/tests"
mkdir -p "$out/rtl" "$out/tests/cases/mutants"
[ -f "$rtl/mesarthim_ism.sv" ] || fail "no RTL in $rtl"
cp "$rtl"/*.sv "$out/rtl/"
cp tests/cases/mutants/props.sby tests/cases/mutants/props.sv tests/cases/mutants/formal_top.sv \
  tests/cases/mutants/boxes.sv "$out/tests/cases/mutants/"
echo "mutant_props: task $task on $rtl, working in $out"

# Plant the fault, and look for its counterexample by bounded search
# The bounded search finds the planted fault in the queue at step 80, which the unbounded engine had not found after
# 900 s. ABC's bmc3 searches on the bit-level model: it found column_moving.sed at step 149 in under a minute, where
# the SMT search had reached step 115 without an answer in 49 minutes. Its trace is replayed by the simulator of the
# proof tools rather than by the SMT solver, whose replay could not map the bit-level model's register names. The
# ended task keeps the SMT search, since the proof tools' converter of bit-level traces stops with an internal
# assertion on that task's trace.
if [ -n "$fault" ]; then
  sed -i -f "$fault" "$out/rtl/$unit.sv" || fail "the fault script failed"
  changes=$(diff "$rtl/$unit.sv" "$out/rtl/$unit.sv" | grep -c '^>')
  [ "$changes" -gt 0 ] || fail "the fault script changed nothing in $rtl/$unit.sv"
  echo "mutant_props: $(basename "$fault") changed $changes lines of $rtl/$unit.sv"
  # Search with the property alone, since a lemma that fails first says nothing about the property
  sed -i -e "s/^mode prove$/mode bmc\ndepth $depth\nvcd_sim on/" -e '/^[~a-z]*: depth [0-9]*$/d' \
    -e 's/^~ended: smtbmc yices$/~ended: abc bmc3/' -e 's/^ended: abc pdr$/ended: smtbmc yices/' -e 's/ -DLEMMAS//' \
    "$out/tests/cases/mutants/props.sby"
  grep -q "^depth $depth$" "$out/tests/cases/mutants/props.sby" || fail "props.sby has no 'mode prove' line to change"
  grep -q "^~ended: abc bmc3$" "$out/tests/cases/mutants/props.sby" && grep -q "^ended: smtbmc yices$" \
    "$out/tests/cases/mutants/props.sby" || fail "props.sby has not the two engine lines to change"
  echo "mutant_props: bounded search to step $depth"
fi

# Prove
echo "mutant_props: proving $task, at most $limit s"
(cd "$out/tests/cases/mutants" && timeout "$limit" sby -f props.sby "$task") > "$out/sby_$task.log" 2>&1
status=$?
grep -E "summary: engine_0|Assert failed|DONE" "$out/sby_$task.log" | sed 's/^SBY [0-9:]* //'

elapsed=$((SECONDS - start))
if [ -n "$fault" ] && [ $status -eq 0 ]; then
  echo "mutant_props: no counterexample up to step $depth, $elapsed s"
  exit 0
fi
# Replay a planted fault's counterexample on the prepared model, and take it only if an assertion of the property
# fails there
if [ -n "$fault" ] && [ $status -eq 2 ]; then
  work="$out/tests/cases/mutants/props_$task"
  [ -f "$work/engine_0/trace.yw" ] && [ -f "$work/model/design_prep.il" ] || fail "the counterexample has no trace to replay"
  (cd "$work" && timeout "$limit" yosys -p 'read_rtlil model/design_prep.il; sim -r engine_0/trace.yw -assert') \
    > "$out/replay_$task.log" 2>&1
  failed=$(grep -oE "Failed assertion u_prop_[a-z_]+\.[a-z_]+" "$out/replay_$task.log" | head -1)
  steps=$(grep -cE "^Simulating cycle [0-9]+\.$" "$out/replay_$task.log")
  [ -n "$failed" ] || fail "the counterexample did not replay to a failing assertion, see $out/replay_$task.log"
  echo "mutant_props: counterexample of $steps steps replayed: ${failed#Failed assertion }"
fi
case $status in
  0) echo "mutant_props: PASS, $task proven, $elapsed s"; exit 0 ;;
  2) fail "$task has a counterexample after $elapsed s, see $out/tests/cases/mutants/props_$task" 1 ;;
  124) fail "no answer within $limit s" ;;
  *) fail "the proof could not run or gave no answer (exit $status) after $elapsed s, see $out/sby_$task.log" ;;
esac
