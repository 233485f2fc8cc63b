#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: builds the top-level testbench and runs each run
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# Sources
design_files=${DESIGN_FILES:-"rtl/fbc_pkg.sv $(ls rtl/*.sv | grep -v '/fbc_pkg.sv$') sim/*.sv"}
bench_files=${BENCH_FILES:-"tb/fbc_tb_axi_slave.sv tb/fbc_tb.sv"}

# Build
verilator --binary --timing --assert -Wno-fatal -j 3 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
  --top-module fbc_tb -Mdir "$build/obj" -o Vfbc_tb \
  $design_files $bench_files > "$build/logs/build.log" 2>&1 || {
  tail -40 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
}

# Runs, the same plusargs as the sign-off configuration
runs=(
  "+test=workload"
  "+test=six_pass"
  "+test=alternate"
  "+test=axi_stress"
  "+test=pix_stall"
  "+test=registers"
  "+test=directed"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=both_resets"
  "+test=reenable"
  "+test=random +seed=11"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

status=0
total_start=$(date +%s.%N)
printf "%-28s %-6s %8s\n" "run" "result" "seconds"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  "$build/obj/Vfbc_tb" $run +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own summary lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  printf "%-28s %-6s %8.2f\n" "$name" "$result" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/    /'
done
printf "%-28s %-6s %8.2f\n" "total" "" "$(echo "$(date +%s.%N) - $total_start" | bc)"

exit $status
