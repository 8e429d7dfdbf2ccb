#!/bin/bash
# Stall proofs of consolidation, with the schedule and enable assumptions proved on ism_window and ism_format
# Usage: scripts/stall_proofs.sh SOURCE_DIR OUT_DIR   (from the project's root; SOURCE_DIR holds rtl/)
set -u
here=tests/cases/stall_proof
src=$1
work=$2
rm -rf $work
mkdir -p $work/consolidate $work/consolidate_weak $work/format $work/format_weak $work/window $work/window_weak
cp $src/rtl/ism_pkg.sv $here/*.sv $here/*.svh $here/*.sby $work/

# copy each module with its properties included, and without its own simulation assertions
awk '/^  cost_in_time: assert property/ {skip = 1} /^endmodule/ {skip = 0; print "  `include \"consolidate_props.svh\""} !skip {print}' \
  $src/rtl/ism_consolidate.sv > $work/consolidate/ism_consolidate.sv
awk '/^endmodule/ {print "  `include \"format_props.svh\""} {print}' $src/rtl/ism_format.sv > $work/format/ism_format.sv
awk '/^  bank_apart: assert property/ {skip = 1} /^endmodule/ {skip = 0; print "  `include \"window_props.svh\""} !skip {print}' \
  $src/rtl/ism_window.sv > $work/window/ism_window.sv

# plant one fault in each weak copy: a picture end that waits for no pair in flight, a stop that ignores the
# record being written, and round ends one stage early
sed "s/^        pic_wait <= pairs_in_flight + 2'(push) - 2'(pop);$/        pic_wait <= 2'd0;/" \
  $work/consolidate/ism_consolidate.sv > $work/consolidate_weak/ism_consolidate.sv
sed "s/ + 9'(rec_valid))/)/" $work/format/ism_format.sv > $work/format_weak/ism_format.sv
sed 's/^  assign bc_round_end = stage\[4\].valid && stage\[4\].last;$/  assign bc_round_end = stage[3].valid \&\& stage[3].last;/' \
  $work/window/ism_window.sv > $work/window_weak/ism_window.sv
status=0
for weak in consolidate format window; do
  file=$(ls $work/$weak/*.sv)
  if cmp -s $file $work/${weak}_weak/$(basename $file); then
    echo "FAIL: the planted fault did not change $weak"
    status=1
  fi
done

# run each task; sby exits 0 only when the result is the expected one (pass, or fail for a planted fault)
cd $work
for job in "schedule_format_window.sby format" "schedule_format_window.sby format_weak" \
           "schedule_format_window.sby window" "schedule_format_window.sby window_weak" \
           "consolidate.sby prove" "consolidate.sby no_schedule" "consolidate.sby no_enable" \
           "consolidate.sby weak_picture_end" "consolidate.sby cost_no_schedule"; do
  set -- $job
  start=$(date +%s)
  echo "proof: $2 running"
  timeout 1500 sby -f $1 $2 > $2.log 2>&1
  rc=$?
  result=$(grep -o "DONE ([A-Z]*" $2.log | tail -1 | cut -d'(' -f2)
  expected=$(grep "^$2: expect" $1 | awk '{print $3}')
  if [ $rc -eq 0 ]; then verdict=ok; else verdict=FAIL; status=1; fi
  echo "proof: $2 ${result:-no result}, expected $expected, $verdict in $(( $(date +%s) - start )) s $(grep -o 'failed assertion.*' $2.log | head -1)"
done
[ $status -eq 0 ] && echo "STALL PROOFS PASS" || echo "STALL PROOFS FAIL"
exit $status
