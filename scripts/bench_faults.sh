#!/bin/bash
# Planted faults and doctored cases against the testbench
#
# Usage: scripts/bench_faults.sh SOURCE_DIR FAULT_LIST OUT_DIR
# Each line of FAULT_LIST gives a kind (rtl or model), the name of a sed script beside the list, the bench run and
# the text that the failing run must print. An rtl script is applied to a copy of the RTL, and the bench is built on
# it; a model script is applied to a copy of the reference model and case generator, whose cases then run on the bench
# built from the unchanged RTL. Each script must change something, and its run must fail with its text.

set -uo pipefail
src=$(realpath "$1")
release=$(basename "$src")
list=$(realpath "$2")
out=$3
cases=$(dirname "$list")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
root=$(pwd)
status=0
count=0

# Build the bench from a folder of RTL
build_bench() {
  local rtl=$1 obj=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ism_tb --timescale 1ns/1ps -Mdir "$obj" -j 4 \
    "$rtl/ism_pkg.sv" $(ls "$rtl"/*.sv | grep -v ism_pkg.sv) "$root"/sim/*.v "$root"/sim/cells/*.v "$src/tb/ism_tb.sv" \
    > "$obj.log" 2>&1
}

# Judge one run: it must fail, and print the text
judge() {
  local name=$1 test=$2 pattern=$3 log=$4 code=$5
  if [ "$code" -eq 124 ]; then
    echo "bench_faults: FAIL $name: run $test timed out"; return 1
  elif tail -3 "$log" | grep -q "^BENCH PASS"; then
    echo "bench_faults: FAIL $name: run $test passed"; return 1
  elif ! grep -q -- "$pattern" "$log"; then
    echo "bench_faults: FAIL $name: run $test failed, but without \"$pattern\""; grep -m2 "BENCH FAIL\|%Error" "$log"; return 1
  fi
  echo "bench_faults: $name: run $test failed as it must: $(grep -m1 -- "$pattern" "$log" | cut -c1-160)"
}

while read -r kind name test pattern; do
  case "$kind" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  work=$out/$name.$test
  mkdir -p "$work"
  if [ ! -f "$cases/$name.sed" ]; then
    echo "bench_faults: FAIL $name: $cases/$name.sed is missing"; status=1; continue
  fi

  if [ "$kind" = rtl ]; then
    # plant the fault in a copy of the RTL
    cp -r "$src/rtl" "$work/rtl"
    sed -i -f "$cases/$name.sed" "$work"/rtl/*.sv
    if diff -r -q "$src/rtl" "$work/rtl" > /dev/null; then
      echo "bench_faults: FAIL $name: the script changed nothing in the RTL"; status=1; continue
    fi
    echo "bench_faults: $name: building the bench on the changed RTL"
    build_bench "$work/rtl" "$work/obj" || { echo "bench_faults: FAIL $name: the bench did not build"; status=1; continue; }
    timeout 300 "$work/obj/Vism_tb" +test="$test" +period_ns=0.952 > "$work/$test.log" 2>&1
    judge "$name" "$test" "$pattern" "$work/$test.log" $? || status=1

  elif [ "$kind" = model ]; then
    # doctor a copy of the model and generator, write its cases and run them on the unchanged design
    if [ ! -x "$out/good/Vism_tb" ]; then
      echo "bench_faults: building the bench on the unchanged RTL"
      build_bench "$src/rtl" "$out/good" || { echo "bench_faults: FAIL the bench did not build"; exit 1; }
    fi
    mkdir -p "$work/rtl" "$work/build/$release"
    cp -r "$src/model" "$work/model"
    rm -rf "$work/model/__pycache__"
    cp "$src/rtl/mesarthim_ism.sv" "$work/rtl/"
    sed -i -f "$cases/$name.sed" "$work"/model/*.py
    if diff -r -q "$src/model" "$work/model" -x __pycache__ > /dev/null; then
      echo "bench_faults: FAIL $name: the script changed nothing in the model"; status=1; continue
    fi
    (cd "$work" && python3 model/gen_cases.py "$test" > cases.log 2>&1) \
      || { echo "bench_faults: FAIL $name: the doctored generator failed"; tail -3 "$work/cases.log"; status=1; continue; }
    ln -sfn ../../tests "$work/build/$release/tests"
    (cd "$work" && timeout 300 "$out/good/Vism_tb" +test="$test" +period_ns=0.952 > "$test.log" 2>&1)
    judge "$name" "$test" "$pattern" "$work/$test.log" $? || status=1
  else
    echo "bench_faults: FAIL unknown kind $kind in $list"; status=1
  fi
done < "$list"

if [ $count -eq 0 ]; then echo "bench_faults: FAIL $list names no fault"; exit 1; fi
if [ $status -eq 0 ]; then echo "bench_faults: PASS the bench failed on each of the $count planted faults and doctored cases"; fi
exit $status
