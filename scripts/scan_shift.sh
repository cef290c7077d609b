#!/bin/bash
# Scan shift simulation of the final netlist
set -u
cd "$(dirname "$0")/.."

NETLIST=${1:-build/korat_shr/6_final.v}
OUT=${SCAN_SHIFT_DIR:-build/scan_shift}
KIT="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
mkdir -p "$OUT"

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

[ -f "$NETLIST" ] || fail "no netlist at $NETLIST"

# Make each Vt flavour of the kit's RVT cell models
# A 10 ps delay on every flop output keeps the zero-delay clock tree from racing the chain.
echo "scan_shift: preparing cell models"
rm -f "$OUT"/cells_*.v
for model in "$KIT"/stdcell/asap7sc7p5t_*.v "$KIT"/stdcell/empty.v; do
    [ -f "$model" ] || fail "missing cell model $model"
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
            "$model" > "$OUT/cells_${flavour}_$(basename "$model")"
    done
done
grep -q "buf #0.01 (QN, " "$OUT"/cells_R_asap7sc7p5t_SEQ_*.v || fail "no flop output found in the sequential models"

# Strip the timing blocks that Icarus cannot parse from the kit's SRAM models
for size in 2048x39 256x34 256x32; do
    [ -f "$KIT/fakeram7_$size.v" ] || fail "missing SRAM model fakeram7_$size.v"
    sed '/^ *specify/,/endspecify/d' "$KIT/fakeram7_$size.v" > "$OUT/fakeram7_$size.v"
done

# Trace the chains in the netlist
echo "scan_shift: tracing the chains of $NETLIST"
python3 scripts/scan_chains.py "$NETLIST" "$OUT/chains.txt" || fail "chain trace"

# Compile and shift
echo "scan_shift: compiling"
rm -f "$OUT/scan_shift.vvp"
iverilog -g2012 -s scan_shift_tb -o "$OUT/scan_shift.vvp" tests/scan_shift_tb.sv "$NETLIST" \
    sim/fakeram7_128x64.sv "$OUT"/fakeram7_*.v "$OUT"/cells_*.v > "$OUT/compile.log" 2>&1
grep -v "ifnone with an edge\|timescale" "$OUT/compile.log" | head -n 20
[ -f "$OUT/scan_shift.vvp" ] || fail "compile, see $OUT/compile.log"

echo "scan_shift: simulating"
vvp -n "$OUT/scan_shift.vvp" +chains="$OUT/chains.txt" > "$OUT/scan_shift.log" 2>&1
# Show the testbench's own lines, as the SRAM models warn on every unknown address in shift
grep -E "^(scan_shift|SCAN SHIFT)" "$OUT/scan_shift.log"
echo "scan_shift: $(grep -c "^warning: ce_in" "$OUT/scan_shift.log") SRAM model warnings in $OUT/scan_shift.log"
if ! grep -qx "SCAN SHIFT PASS" "$OUT/scan_shift.log" || grep -q "SCAN SHIFT FAIL" "$OUT/scan_shift.log"; then
    fail "simulation, see $OUT/scan_shift.log"
fi
echo "scan_shift: PASS all chains of $NETLIST shift"
