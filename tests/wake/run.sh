#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: wake runs of the block clock gate
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

runs=(
  "+test=pixel"
  "+test=counters"
  "+test=enable_fall"
  "+test=enable_rise"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=both_resets"
  "+test=late_response"
  "+test=disable"
  "+test=scan_shift"
)

# The forced-open comparison runs the same list
if [ "${1:-}" = "--list" ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=${WAKE_BUILD:-build/wake}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build/logs"

fail() {
  echo "wake: $1"
  echo "WAKE FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "missing tool: verilator"

# Build
design_files=$(echo "$rtl_dir/fbc_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/fbc_pkg.sv$') sim/*.sv)
verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module fbc_wake_tb -Mdir "$build/obj" -o Vfbc_wake_tb \
  $design_files tests/wake/fbc_wake_tb.sv > "$build/logs/build.log" 2>&1 || {
  tail -20 "$build/logs/build.log"
  fail "build failed, see $build/logs/build.log"
}

# Runs
status=0
printf "%-20s %-6s %8s %8s\n" "run" "result" "closed" "cycles"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  "$build/obj/Vfbc_wake_tb" $run > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  result=FAIL
  if [ "$last" = "WAKE PASS" ] && ! grep -q -E '%Error|^ERROR' "$log"; then
    result=PASS
  else
    status=1
  fi
  read -r cycles closed < <(awk '/^INFO run .* core cycles/ { print $4, $7 }' "$log" | tr -d ':,')
  printf "%-20s %-6s %8s %8s\n" "$name" "$result" "${closed:-?}" "${cycles:-?}"
  [ "$result" = PASS ] || grep -E '%Error|^ERROR' "$log" | head -5 | sed 's/^/    /'
done

[ $status -eq 0 ] && echo "WAKE PASS" || echo "WAKE FAIL"
exit $status
