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
verilator --binary --timing -j 4 -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module engine_tb -Mdir "$build" -o engine_tb "${sources[@]}" > "$build/build.log"

# seed first, then any plusargs given on the command line
seed=${SEED:-1}
"$build/engine_tb" +verilator+seed+"$seed" "$@"
