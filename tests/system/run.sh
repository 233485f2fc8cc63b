#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: builds and runs the top-level smoke test
# ----------------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../.."

build=build/system
mkdir -p "$build"

design_files="rtl/fbc_pkg.sv $(ls rtl/*.sv | grep -v '/fbc_pkg.sv$') sim/*.sv"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2 \
  --top-module smoke_tb -Mdir "$build/obj" -o Vsmoke_tb \
  $design_files tests/system/smoke_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "SMOKE FAIL (build)"
  exit 1
}

"$build/obj/Vsmoke_tb" "$@" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"
