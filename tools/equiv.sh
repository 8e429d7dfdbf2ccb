#!/bin/bash
# Equivalence of a netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST OUT_DIR [SED_SCRIPT]
# NETLIST is a Verilog netlist or a layout database (.odb). SED_SCRIPT, if given, is applied to the copy of the
# netlist that is checked. Exit status: 0 equivalent, 1 a difference was proven, 2 no answer or no run.

set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/equiv.sh NETLIST OUT_DIR [SED_SCRIPT]" >&2
  exit 2
fi
netlist_in=$1
edit=${3:-}
root=$(pwd -P)
start=$SECONDS

fail() {
  echo "equiv: FAIL, $1"
  exit "${2:-2}"
}

# Settings, as the Makefile gives them to synthesis
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
top=${TOP:-mesarthim_ism}
lanes=${LANES:-}
views_dir=${VIEWS_DIR:-build/views/SS_aged}
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
rtl_files=${RTL_FILES:-rtl/ism_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ism_pkg.sv$' | sort)}
synth_libs=${SYNTH_LIBS:-$(ls "$views_dir"/*_LVT_SS_aged.lib | sort) $(ls "$views_dir"/*_SLVT_SS_aged.lib | sort)}
macro_libs=${MACRO_LIBS:-$kit_lib/fakeram_256x64.lib $kit_lib/fakeram7_256x32.lib $kit_lib/fakeram7_64x256.lib}
threads=${THREADS:-8}
budget=900
removed_outputs="scan_out"

# Check the inputs
[ -f tools/equiv.yaml ] || fail "run the script from the repository root"
[ -f "$netlist_in" ] || fail "no netlist $netlist_in"
[ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"
[ -n "$synth_libs" ] || fail "no cell libraries in $views_dir"
[ -f tools/equiv_names.pl ] || fail "no tools/equiv_names.pl"
for file in $rtl_files $synth_libs $macro_libs; do
  [ -f "$file" ] || fail "missing input $file"
done
netlist_in=$(realpath "$netlist_in")
[ -z "$edit" ] || edit=$(realpath "$edit")

# Work in the real folder, with the inputs one folder below
# The checker refuses paths through the build link and inputs in its own working folder.
mkdir -p "$2" || fail "cannot make $2"
out=$(cd "$2" && pwd -P)
rm -rf "$out/inputs" "$out/logs"
rm -f "$out/job.yaml" "$out/report.json" "$out/eqcheck.log" "$out/difference.vcd"
mkdir -p "$out/inputs" "$out/logs"
echo "equiv: working in $out"

# Write the netlist of a layout database
netlist=$netlist_in
if [[ $netlist_in == *.odb ]]; then
  echo "equiv: writing the netlist of $netlist_in"
  netlist=$out/inputs/layout.v
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist_in" "$netlist" > "$out/logs/write_netlist.tcl"
  laypnr -exit "$out/logs/write_netlist.tcl" > "$out/logs/write_netlist.log" 2>&1 \
    || fail "the netlist could not be written, see $out/logs/write_netlist.log"
fi

# Write the reference without the scan outputs
# The RTL ties the scan outputs low and the layout hangs them on the chains, so neither side keeps them.
echo "equiv: writing the reference"
ref_options=(--top "$top" --threads "$threads" --findings "$out/inputs/findings.txt" -o "$out/inputs/rtl.v")
[ -z "$lanes" ] || ref_options+=(-G "LANES=$lanes")
for lib in $synth_libs $macro_libs; do
  ref_options+=(--lib "$lib")
done
for port in $removed_outputs; do
  ref_options+=(--remove-port "$port")
done
(cd "$root" && gatesyn ref "${ref_options[@]}" $rtl_files) > "$out/logs/ref.log" 2>&1 \
  || fail "the reference could not be written, see $out/logs/ref.log"

# Report the reference's x, which the proof treats as free
# An x that reaches a compared point fails the proof, so read the findings when it gives no answer.
unknowns=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$out/inputs/findings.txt" | sed 's/^/  /')
[ -z "$unknowns" ] || printf 'equiv: x in the reference, each free in the proof:\n%s\n' "$unknowns"

# Copy the netlist without the scan outputs and without cells that connect nothing (taps, fillers)
echo "equiv: copying the netlist without $removed_outputs"
PORTS=$removed_outputs perl -0777 -pe '
  my %removed = map { $_ => 1 } split(" ", $ENV{PORTS});
  s{^(module\s+\S+\s*\()(.*?)\);}{$1 . join(",\n    ", grep { !$removed{$_} } map { s/^\s+|\s+$//gr } split(/,/, $2)) . ");"}mse;
  for my $port (keys %removed) {
    s{^(\s*)output(\s+\[[0-9:]+\])?\s+\Q$port\E;}{$1wire$2 $port;}m;
  }
' "$netlist" | sed -E '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\( *\);$/d' > "$out/inputs/copy.v" \
  || fail "the netlist could not be copied"
for port in $removed_outputs; do
  if grep -qE "^ *output\b.*\b$port;" "$out/inputs/copy.v"; then
    fail "the netlist copy still has the output $port"
  fi
done

# Change the copy as the edit script says
if [ -n "$edit" ]; then
  echo "equiv: applying $edit to the netlist copy"
  cp "$out/inputs/copy.v" "$out/inputs/unchanged.v"
  sed -i -f "$edit" "$out/inputs/copy.v" || fail "the edit script failed"
  changes=$(diff "$out/inputs/unchanged.v" "$out/inputs/copy.v" | grep -c '^>')
  rm -f "$out/inputs/unchanged.v"
  [ "$changes" -gt 0 ] || fail "the edit script changed nothing"
  echo "equiv: the edit script changed $changes of the netlist's lines"
fi

# Pair the registers by name
# Synthesis keeps the RTL's register names, so each flop has one partner and a changed gate is a difference at the
# registers it feeds, with no run through the design needed to show it.
echo "equiv: naming the registers of both sides alike"
perl tools/equiv_names.pl "$out/inputs/rtl.v" "$out/inputs/ref.v" "$out/inputs/copy.v" "$out/inputs/netlist.v" \
  > "$out/logs/names.log" 2>&1 || { cat "$out/logs/names.log"; fail "the registers could not be paired by name"; }
sed 's/^/equiv: /' "$out/logs/names.log"
cp "$out/inputs/rtl.v.boxes" "$out/inputs/ref.v.boxes"
rm -f "$out/inputs/copy.v"

# Write the job
liberty=""
for lib in $(ls "$views_dir"/*.lib | sort) $macro_libs; do
  liberty="$liberty, '$(realpath "$lib")'"
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty#, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  "$root/tools/equiv.yaml" > "$out/job.yaml"

# Prove the netlist equal to the RTL
echo "equiv: checking $(basename "$netlist_in") against the RTL, at most $budget s on $threads threads"
(cd "$out" && timeout $((budget + 300)) eqcheck --config job.yaml) 2>&1 | tee "$out/logs/eqcheck.out" \
  | grep --line-buffered -E "search is at work|Found difference for|Verdict:" | sed -u 's/^.*\] //'
status=${PIPESTATUS[0]}

elapsed=$((SECONDS - start))
case $status in
  0) echo "equiv: PASS, $(basename "$netlist_in") equals the RTL, $elapsed s"; exit 0 ;;
  1) fail "a difference was proven after $elapsed s, see $out/eqcheck.log" 1 ;;
  2) fail "no answer after $elapsed s, see $out/eqcheck.log" ;;
  124) fail "the check ran past its time limit after $elapsed s" ;;
  *) fail "the check could not run (exit $status), see $out/logs/eqcheck.out" ;;
esac
