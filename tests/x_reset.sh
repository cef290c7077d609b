#!/bin/sh
# Four-state reset check in Icarus; pass RTL files to replace rtl/*.sv
set -eu
cd "$(dirname "$0")/.."

KIT="$FLOW_HOME/platforms/asap7/verilog"
OUT=${X_RESET_DIR:-build/x_reset}
mkdir -p "$OUT"

# Strip the timing blocks that Icarus cannot parse from the kit's SRAM models
echo "x_reset: preparing the kit's SRAM models"
for size in 2048x39 256x34 256x32; do
    sed '/^ *specify/,/endspecify/d' "$KIT/fakeram7_$size.v" > "$OUT/fakeram7_$size.v"
done

# Build the design with the kit's clock gate cell
if [ "$#" -gt 0 ]; then
    rtl="$*"
else
    rtl=$(ls rtl/*.sv)
fi
echo "x_reset: compiling"
rm -f "$OUT/x_reset.vvp"
iverilog -g2012 -s x_reset -o "$OUT/x_reset.vvp" tests/x_reset.sv $rtl sim/fakeram7_128x64.sv \
    "$OUT"/fakeram7_*.v "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2>&1 | grep -v "ifnone with an edge" || true
if [ ! -f "$OUT/x_reset.vvp" ]; then
    echo "X_RESET FAIL: compile"
    exit 1
fi

# Run and judge the last line
echo "x_reset: simulating"
vvp -n "$OUT/x_reset.vvp" | tee "$OUT/x_reset.log"
tail -n 1 "$OUT/x_reset.log" | grep -qx "X_RESET PASS"
