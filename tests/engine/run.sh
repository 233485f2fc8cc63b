#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: build and run the encode engine unit testbench
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/engine
mkdir -p "$build"

sources=(
  rtl/fbc_clock_gate.sv
  rtl/fbc_nibble_shift.sv
  rtl/fbc_quantize.sv
  rtl/fbc_transform.sv
  rtl/fbc_predict.sv
  rtl/fbc_group_pack.sv
  rtl/fbc_row_pack.sv
  rtl/fbc_slot_align.sv
  rtl/fbc_word_queue.sv
  rtl/fbc_pass_seq.sv
  rtl/fbc_engine.sv
  sim/ICGx1_ASAP7_75t_L.sv
  tests/engine/engine_tb.sv
)

cd "$root"
verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module engine_tb -Mdir "$build" -o engine_tb "${sources[@]}" > "$build/build.log"

seed=${SEED:-1}

# Any plusargs on the command line run the bench once with them
if [ $# -gt 0 ]; then
  "$build/engine_tb" +verilator+seed+"$seed" "$@"
  exit
fi

# ============================================================================
# Test list: name, expected result, plusargs
# ============================================================================

# Directed cases: 0 ends its pass with a row that completes two words, 3
# completes a word in each of rows 2 to 4, 4 ends with a row that completes
# three words, and 1 takes four passes, so its context is ready when the
# other's pass ends. The burst mode grants freely, then starves the queue.
directed="+dummy_rate=0 +write_rate=60"
fill="+order=0,3,4,3 +min_hold=1 +min_full=1"
last="+order=4,1 +lead_case=4 +min_triple=1 +min_back_to_back=1 +min_hold=1"
tests=(
  "regression           pass"
  "regression_starved   pass +grant_rate=12"
  "queue_fill_random    pass $directed +tiles=96 $fill +grant_rate=10"
  "queue_fill_period5   pass $directed +tiles=96 $fill +grant_mode=1 +grant_period=5"
  "queue_fill_starved   pass $directed +tiles=96 $fill +grant_mode=2 +grant_wait=24"
  "queue_fill_bursts    pass $directed +tiles=400 +order=0,3 +lead_case=0 +follow_case=3 +min_two_word_follow=1 +min_hold=1 +min_full=1 +grant_mode=3 +grant_period=10 +grant_wait=40"
  "last_row_random      pass $directed +tiles=96 $last +grant_rate=10"
  "last_row_period7     pass $directed +tiles=96 $last +grant_mode=1 +grant_period=7"
  "last_row_starved     pass $directed +tiles=96 $last +grant_mode=2 +grant_wait=24"
  "last_row_bursts      pass $directed +tiles=96 $last +grant_mode=3 +grant_period=12 +grant_wait=30"
  "overflow_check       fail $directed +tiles=96 $fill +grant_mode=2 +grant_wait=24 +break_stall"
)

failures=0
for entry in "${tests[@]}"; do
  read -r name expect args <<< "$entry"
  log=$build/$name.log
  # shellcheck disable=SC2086
  "$build/engine_tb" +verilator+seed+"$seed" $args > "$log" 2>&1 || true
  if grep -q "ENGINE BENCH PASS" "$log"; then
    result=pass
  else
    result=fail
  fi

  # The fault injection run must be caught by both overflow checks
  if [ "$expect" = fail ] && ! { grep -q "word queue overflow" "$log" &&
                                 grep -q "push into an occupied entry" "$log"; }; then
    result=pass
  fi

  if [ "$result" = "$expect" ]; then
    status=PASS
  else
    status=FAIL
    failures=$((failures + 1))
  fi
  printf '%-22s %-5s (expected %s)  %s\n' "$name" "$status" "$expect" \
    "$(grep -m1 '^held rows' "$log" || grep -m1 'ERROR\|Error' "$log" || echo 'no summary line')"
done

if [ "$failures" -eq 0 ]; then
  echo "ENGINE TESTS PASS"
else
  echo "ENGINE TESTS FAIL ($failures of ${#tests[@]})"
  exit 1
fi
