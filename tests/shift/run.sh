#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: scan shift simulation of a netlist
# ----------------------------------------------------------------------------

# tests/shift/run.sh NETLIST|DATABASE OUTDIR, from the repository root.

set -uo pipefail

design=${1:?netlist or database}
out=${2:?output folder}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

fail() {
    echo "shift: $*"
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

# ============================================================================
# Chains from the netlist
# ============================================================================

python3 tests/shift/chains.py "$netlist" > "$out/chains.txt"
traced=$?
cat "$out/chains.txt"
grep -q "^scan flops" "$out/chains.txt" || fail "chain trace did not finish"

# A chain whose path is broken gets no length, and the bench fails it.
: > "$out/chains.svh"
while read -r _ chain _ length _ parity _ end; do
    [ "$end" = "$chain" ] || length=0
    echo "length[$chain] = $length; parity[$chain] = $parity;" >> "$out/chains.svh"
done < <(grep "^chain " "$out/chains.txt")
[ "$(wc -l < "$out/chains.svh")" -eq 16 ] || fail "chain trace gave $(wc -l < "$out/chains.svh") of 16 chains"

# The bench waits for every copy of the block clock gate to close before the shift
python3 tests/shift/block_gate.py "$netlist" > "$out/block_gate.svh" || fail "block clock gate not found"

# ============================================================================
# Simulation
# ============================================================================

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

iverilog -g2012 -s shift_tb -I "$out" -o "$out/shift.vvp" \
    tests/shift/shift_tb.sv "$netlist" "$out"/models/*.v sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv \
    > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile"; }
vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1
grep -E "^(chain|SHIFT|IDLE)" "$out/shift.log"

longest=$(awk '$1 == "chain" { if ($4 > most) most = $4 } END { print most + 0 }' "$out/chains.txt")
echo "FIGURE scan_flops $(awk '/^scan flops/ { print $3 }' "$out/chains.txt")"
echo "FIGURE scan_longest_chain $longest"

grep -q "^SHIFT PASS" "$out/shift.log" || fail "shift simulation"
[ $traced -eq 0 ] || fail "chain trace"
echo "PASS"
