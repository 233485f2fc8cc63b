#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: gate-level activity runs for the power check
# ----------------------------------------------------------------------------

# tests/power/run.sh NETLIST|DATABASE OUTDIR, from the repository root.
# Writes OUTDIR/full.vcd, quarter.vcd and idle.vcd.

set -euo pipefail

design=${1:?netlist or database}
out=${2:?output folder}
warmup=${WARMUP:-1000}
window=${WINDOW:-1000}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
    echo "power run: $*"
    echo "FAIL"
    exit 1
}

[ -f "$design" ] || fail "missing input $design"
for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out/models" "$out/record"

# Netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$out/$(basename "$design" .odb).v
    printf 'source flow/settings.tcl\nread_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit -threads 2 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "openroad could not write a netlist from $design"
fi

# ============================================================================
# Full load: the testbench's workload run
# ============================================================================

# The testbench needs Verilator, and the netlist's activity needs a
# simulator that dumps it by instance, so the workload run on the RTL records
# the block's ports, and the netlist replays them under Icarus with every
# output compared.
# RTL_DIR and TB_DIR name a patched copy of the RTL and testbench
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
rtl_files="$rtl_dir/fbc_pkg.sv $(ls $rtl_dir/*.sv | grep -v '/fbc_pkg.sv$') sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv sim/ICGx1_ASAP7_75t_L.sv"
bench_files="$tb_dir/fbc_tb_axi_slave.sv $tb_dir/fbc_tb.sv tests/power/workload_record.sv"
record=$out/record/Vrecord
if [ ! -x "$record" ] || [ -n "$(find $rtl_files $bench_files -newer "$record")" ]; then
    verilator --binary --timing -Wno-fatal -j 3 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
        --top-module fbc_tb -Mdir "$out/record/obj" -o ../Vrecord $rtl_files $bench_files \
        > "$out/record/build.log" 2>&1 || { tail -20 "$out/record/build.log"; fail "workload recording build"; }
fi
"$record" +test=workload +period_ns=1.0 +trace="$out/workload.trace" > "$out/record/workload.log" 2>&1 || true
last=$(grep -v '^- ' "$out/record/workload.log" | grep -v '^$' | tail -1)
[ "$last" = "BENCH PASS" ] || { tail -5 "$out/record/workload.log"; fail "testbench workload run"; }
grep "^FIGURE" "$out/record/workload.log" | sed "s/^/workload: /"

# ============================================================================
# Quarter load and idle: the short runs of power_tb
# ============================================================================

# Kit models under each threshold suffix
# The kit ships its models under the RVT suffix only, so each flavour placed
# gets a renamed copy. The functions are the same at every threshold. The
# gates that only condition timing checks are left out of the copies, which
# halves the simulation time.
for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    name=$(basename "$model" .v)
    for suffix in L SL; do
        awk '/\/\/ Additional timing gates/ { skip = 1; next } /^[ \t]*specify/ { skip = 0 } !skip' "$model" \
            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" > "$out/models/${name}_$suffix.v"
    done
done

gate_files="$netlist $out/models/*.v sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv"
iverilog -g2012 -s workload_replay -o "$out/replay.vvp" tests/power/workload_replay.sv $gate_files \
    > "$out/compile_replay.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile_replay.log" | tail -20; fail "compile"; }
iverilog -g2012 -s power_tb -o "$out/power.vvp" tests/power/power_tb.sv $gate_files \
    > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile"; }

# ============================================================================
# Runs, two at a time
# ============================================================================

vvp -n "$out/replay.vvp" +trace="$out/workload.trace" +vcd="$out/full.vcd" > "$out/full.log" 2>&1 &
full=$!
for load in quarter idle; do
    vvp -n "$out/power.vvp" +load=$load +vcd="$out/$load.vcd" +warmup="$warmup" +window="$window" \
        > "$out/$load.log" 2>&1 || true
done
wait $full || true

status=0
for load in full quarter idle; do
    if grep -q "^[A-Z_]* PASS" "$out/$load.log" && ! grep -q "^[A-Z_]* FAIL" "$out/$load.log"; then
        grep -E "^(POWER_TB|WORKLOAD_REPLAY)" "$out/$load.log" | sed "s/^/$load: /"
    else
        tail -12 "$out/$load.log"
        echo "power run: $load did not finish"
        status=1
    fi
done
[ $status -eq 0 ] || fail "activity runs"
echo "PASS"
