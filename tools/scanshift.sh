#!/bin/bash
# Scan shift simulation in Poppy
#
# Usage: tools/scanshift.sh NETLIST OUT_DIR [CHAINS]
# Shifts a pattern through every chain of NETLIST with the kit's cell models (tb/ism_scan_tb.sv) and holds each
# chain to its length in CHAINS (default tests/cases/scan/chains.txt). Exit status: 0 every chain passed, 1 a
# chain failed, 2 no run.

set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/scanshift.sh NETLIST OUT_DIR [CHAINS]" >&2
  exit 2
fi
root=$(pwd)
chains=$root/${3:-tests/cases/scan/chains.txt}
threads=4
budget=900
start=$SECONDS

fail() {
  echo "scanshift: FAIL, $1"
  exit "${2:-2}"
}

# Check the inputs
[ -f tb/ism_scan_tb.sv ] || fail "run the script from the repository root"
[ -f "$1" ] || fail "no netlist $1"
[ -f "$chains" ] || fail "no chain list $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v poppy > /dev/null || fail "poppy is not on PATH"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls "$models"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1 || fail "no cell models in $models"
netlist=$(realpath "$1")
rm -rf "$2"
mkdir -p "$2" || fail "cannot make $2"
out=$(cd "$2" && pwd)
echo "scanshift: netlist $netlist"

# Count the scan flops against the listed chains
# Every scan flop of the netlist must be on a chain, which the lengths alone don't show.
flops=$(grep -cE '^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
listed=$(awk '/^scan_stitch: chain/ { total += $4 } END { print total + 0 }' "$chains")
echo "scanshift: $flops scan flops in the netlist, $listed on the listed chains"
counted=1
[ "$flops" -eq "$listed" ] || counted=0

# Give every threshold flavour the kit's cell models, which exist for RVT only
# The clock tree runs without delays here, and a simulator may then let a flop deep in the tree take its
# neighbour's new output on the same edge. A clock-to-output delay of 10 ps on every flop keeps the shift to one
# stage a cycle.
for flavour in R L SL; do
  cat "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e '/^module \(DFF\|SDF\)/,/^endmodule/s/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
    > "$out/cells_$flavour.v"
done

# List the sources
{
  echo "$netlist"
  ls "$out"/cells_*.v
  ls "$root"/sim/*.v
  echo "$root/tb/ism_scan_tb.sv"
} > "$out/files.f"

# Run the four-state simulation
echo "scanshift: simulating scan shift in four states on $threads threads"
status=0
(cd "$out" && timeout "$budget" poppy sim -f files.f --top ism_scan_tb --seed 1 -nospecify --threads "$threads" \
  --build-threads "$threads" +chains="$chains") > "$out/sim.log" 2>&1 || status=$?
grep "^SCAN" "$out/sim.log"
grep -iE "error|fatal" "$out/sim.log" | grep -v "^SCAN" | head -20
seconds=$((SECONDS - start))
if [ $status -eq 124 ]; then
  fail "the simulation did not end within $budget s"
fi
if grep -q "^SCAN FAIL" "$out/sim.log"; then
  fail "a chain failed, see $out/sim.log ($seconds s)" 1
fi
if [ $status -ne 0 ] || ! tail -n 5 "$out/sim.log" | grep -q "^SCAN PASS"; then
  fail "the simulation ended without a result (exit $status), see $out/sim.log"
fi
[ $counted -eq 1 ] || fail "$flops scan flops in the netlist, but $listed on the listed chains" 1
echo "scanshift: PASS in $seconds s"
