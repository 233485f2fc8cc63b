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
mkdir -p "$out/models"

# Netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$out/$(basename "$design" .odb).v
    printf 'source flow/settings.tcl\nread_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -no_splash -exit -threads 2 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "openroad could not write a netlist from $design"
fi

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

iverilog -g2012 -s power_tb -o "$out/power.vvp" \
    tests/power/power_tb.sv "$netlist" "$out"/models/*.v \
    sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv \
    > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile"; }

# Two runs at a time
run_load() {
    vvp -n "$out/power.vvp" +load="$1" +vcd="$out/$1.vcd" +warmup="$warmup" +window="$window" \
        > "$out/$1.log" 2>&1
}
run_load full &
full=$!
run_load quarter || true
run_load idle || true
wait $full || true

status=0
for load in full quarter idle; do
    if grep -q "^POWER_TB PASS" "$out/$load.log" && ! grep -q "POWER_TB FAIL" "$out/$load.log"; then
        grep "^POWER_TB" "$out/$load.log" | sed "s/^/$load: /"
    else
        tail -5 "$out/$load.log"
        echo "power run: $load did not finish"
        status=1
    fi
done
[ $status -eq 0 ] || fail "activity runs"
echo "PASS"
