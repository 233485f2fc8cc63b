#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: gated design against its forced-open copy, every run
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

build=${GATE_COMPARE_BUILD:-build/gate-compare}
rtl_dir=${RTL_DIR:-rtl}
jobs=${GATE_COMPARE_JOBS:-4}

fail() {
  echo "gate compare: $1"
  echo "GATE COMPARE FAIL"
  exit 1
}

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

rm -rf "$build/src" "$build/logs"
mkdir -p "$build/src" "$build/logs"
start=$(date +%s)

# ============================================================================
# Design copy and comparison wrapper
# ============================================================================

design_files=$(echo "$rtl_dir/fbc_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/fbc_pkg.sv$') sim/*.sv)
[ -f "$rtl_dir/fbc.sv" ] || fail "no $rtl_dir/fbc.sv"

cp $design_files "$build/src/"
sed -i -E 's/^module fbc( |$)/module fbc_design\1/' "$build/src/fbc.sv"
grep -q '^module fbc_design' "$build/src/fbc.sv" || fail "top module fbc not found in $rtl_dir/fbc.sv"
grep -q 'u_block_gate' "$build/src/fbc.sv" || fail "no block gate u_block_gate in $rtl_dir/fbc.sv"

# Flops of the elaborated design, flattened as the two copies are referenced
yosys -q -l "$build/logs/yosys.log" \
  -p "read_slang --ignore-assertions --top fbc $design_files" \
  -p "hierarchy -check -top fbc" \
  -p "proc" \
  -p "opt_clean" \
  -p "write_json $build/fbc.json" > /dev/null 2>&1 || fail "yosys elaboration failed, see $build/logs/yosys.log"

python3 tests/gate_compare/compare_list.py "$build/fbc.json" --out "$build/src/fbc_compare.sv" \
  --list "$build/compare_list.txt" || fail "compare list"
rm -f "$build/fbc.json"

copy_files=$(echo "$build/src/fbc_pkg.sv" $(ls "$build"/src/*.sv | grep -v -e '/fbc_pkg.sv$' -e '/fbc_compare.sv$') \
  "$build/src/fbc_compare.sv")

# ============================================================================
# Builds
# ============================================================================

# The bench's root class alone takes about seven minutes to compile at -O1,
# against under a minute at -O0, and every run is short, so nothing is optimized.
verilate() {
  local top=$1 folder=$2
  shift 2
  verilator --binary --timing --assert -Wno-fatal -j 2 --timescale 1ns/1ps \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module "$top" -Mdir "$build/$folder" -o "V$top" \
    $copy_files "$@" > "$build/logs/build_$folder.log" 2>&1
}

verilate fbc_tb bench tb/fbc_tb_axi_slave.sv tb/fbc_tb.sv &
bench_build=$!
verilate fbc_wake_tb wake +define+WAKE_CORE=dut.gated tests/wake/fbc_wake_tb.sv &
wake_build=$!
wait $bench_build || fail "bench build failed, see $build/logs/build_bench.log"
wait $wake_build || fail "wake build failed, see $build/logs/build_wake.log"
echo "built in $(( $(date +%s) - start )) s, $(grep -c '^register' "$build/compare_list.txt") registers" \
  "and $(grep -c '^array' "$build/compare_list.txt") arrays compared"

# ============================================================================
# Runs
# ============================================================================

# The bench's runs with the sign-off configuration's plusargs and period
mapfile -t bench_runs < <(python3 -c '
import json
design = json.load(open("design.json"))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
print("+period_ns=%g" % design["clocks"][0]["period_ns"])')
period=${bench_runs[-1]}
unset 'bench_runs[-1]'
mapfile -t wake_runs < <(bash tests/wake/run.sh --list)
[ ${#bench_runs[@]} -gt 0 ] && [ ${#wake_runs[@]} -gt 0 ] || fail "no runs listed"

# Verdict line: run, result, seconds, closed edges, edges
run_one() {
  local kind=$1 plusargs=$2 name log verdict seconds summary closed edges
  name=$kind-$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$name.log
  seconds=$(date +%s.%N)
  if [ "$kind" = bench ]; then
    "$build/bench/Vfbc_tb" $plusargs $period > "$log" 2>&1
    verdict="BENCH PASS"
  else
    "$build/wake/Vfbc_wake_tb" $plusargs > "$log" 2>&1
    verdict="WAKE PASS"
  fi
  seconds=$(echo "$(date +%s.%N) - $seconds" | bc)

  summary=$(grep -m1 '^GATE COMPARE \(PASS\|FAIL\):' "$log")
  closed=$(echo "$summary" | sed -n 's/.*closed \([0-9]*\) of \([0-9]*\) .*/\1/p')
  edges=$(echo "$summary" | sed -n 's/.*closed \([0-9]*\) of \([0-9]*\) .*/\2/p')
  last=$(grep -v -e '^- ' -e '^GATE COMPARE' -e '^$' "$log" | tail -1)

  result=PASS
  if grep -q '^GATE COMPARE FAIL' "$log"; then
    result=DIFFER
  elif [ "$last" != "$verdict" ] || grep -q -E '%Error|^(ERROR|BENCH FAIL|WAKE FAIL)' "$log"; then
    result=FAIL
  elif [ -z "$summary" ]; then
    result=NOSUMMARY
  elif [ "${closed:-0}" -eq 0 ]; then
    result=NEVERCLOSED
  fi
  printf "%-28s %-11s %8.1f %9s %9s\n" "$name" "$result" "$seconds" "${closed:-?}" "${edges:-?}" > "$log.result"
}

pids=()
for run in "${bench_runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_one bench "$run" &
done
for run in "${wake_runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_one wake "$run" &
done
wait

# ============================================================================
# Report
# ============================================================================

status=0
printf "%-28s %-11s %8s %9s %9s\n" "run" "result" "seconds" "closed" "edges"
for result in "$build"/logs/bench-*.log.result "$build"/logs/wake-*.log.result; do
  [ -f "$result" ] || { status=1; continue; }
  cat "$result"
  log=${result%.result}
  case "$(awk '{ print $2 }' "$result")" in
    PASS) ;;
    DIFFER)
      status=1
      grep -m1 '^GATE COMPARE FAIL' "$log" | sed 's/^/    /' ;;
    *)
      status=1
      grep -m3 -E '%Error|^(ERROR|BENCH FAIL|WAKE FAIL)' "$log" | sed 's/^/    /' ;;
  esac
done
expected=$(( ${#bench_runs[@]} + ${#wake_runs[@]} ))
found=$(ls "$build"/logs/*.log.result 2> /dev/null | wc -l)
[ "$found" -eq "$expected" ] || { echo "gate compare: $found of $expected runs reported"; status=1; }
echo "total $(( $(date +%s) - start )) s"

if [ $status -ne 0 ]; then
  echo "GATE COMPARE FAIL"
  exit 1
fi
echo "GATE COMPARE PASS"
