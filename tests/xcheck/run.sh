#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: four-state reset check of the elaborated fbc netlist
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/system/xcheck}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

# Elaborate with yosys, because Icarus cannot read every construct of the RTL
design_files=$(echo "$rtl_dir/fbc_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/fbc_pkg.sv$') sim/*.sv)
yosys -q -l "$build/yosys.log" \
  -p "read_slang --ignore-assertions --top fbc $design_files" \
  -p "hierarchy -check -top fbc" \
  -p "proc" \
  -p "bwmuxmap" \
  -p "opt_clean" \
  -p "write_verilog -noattr $build/fbc_netlist.v" > /dev/null 2>&1 ||
  fail "yosys elaboration failed, see $build/yosys.log"

iverilog -g2012 -o "$build/xcheck.vvp" "$build/fbc_netlist.v" tests/xcheck/xcheck_tb.sv \
  > "$build/iverilog.log" 2>&1 || fail "iverilog failed, see $build/iverilog.log"

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q '^XCHECK PASS$' "$build/run.log" || fail "no pass line in $build/run.log"
