#!/bin/bash
# Start-of-frame latency and frame gate wait; pass RTL files to replace rtl/*.sv
set -u
cd "$(dirname "$0")/.."

OUT=${SOF_LATENCY_DIR:-build/sof_latency}
TIMEOUT=${SOF_LATENCY_TIMEOUT:-600}
KIT="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
mkdir -p "$OUT"
rm -f "$OUT/sof_latency.log"

fail() {
    echo "sof_latency: $*"
    echo "SOF_LATENCY FAIL"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

# Prepare the kit's SRAM models
# The kit's models OR a write into the old word, so the write is made plain.
echo "sof_latency: preparing the SRAM models"
for size in 2048x39 256x34 256x32; do
    [ -f "$KIT/fakeram7_$size.v" ] || fail "missing SRAM model fakeram7_$size.v"
    sed -e '/^ *specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$KIT/fakeram7_$size.v" > "$OUT/fakeram7_$size.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$OUT/fakeram7_$size.v" || fail "write of fakeram7_$size.v not found"
done

# Build the bench
if [ "$#" -gt 0 ]; then
    rtl="$*"
else
    rtl=$(ls rtl/*.sv)
fi
for file in $rtl; do
    [ -f "$file" ] || fail "missing $file"
done
set -- $rtl
echo "sof_latency: building $# RTL files from $(dirname "$1") into $OUT/obj"
rm -f "$OUT/obj/bench"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$OUT/obj" --top-module sof_latency -o bench -j 2 \
    sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv "$OUT"/fakeram7_*.v $rtl tests/sof_latency.sv \
    > "$OUT/build.log" 2>&1
[ -x "$OUT/obj/bench" ] || fail "build failed, see $OUT/build.log"
echo "sof_latency: built in $(( $(date +%s) - start )) s"

# Run the scenarios and judge the last line
plusargs=()
[ -n "${SOF_LATENCY_SCENARIO:-}" ] && plusargs+=("+scenario=$SOF_LATENCY_SCENARIO")
echo "sof_latency: simulating, time-out $TIMEOUT s"
start=$(date +%s)
timeout "$TIMEOUT" "$OUT/obj/bench" "${plusargs[@]}" 2>&1 | tee "$OUT/sof_latency.log" | grep --line-buffered -v "^- "
status=${PIPESTATUS[0]}
echo "sof_latency: simulated in $(( $(date +%s) - start )) s, exit status $status"
[ "$status" -eq 124 ] && fail "time-out after $TIMEOUT s"
last=$(grep -v "^- " "$OUT/sof_latency.log" | tail -n 1)
[ "$last" = "SOF_LATENCY PASS" ] || fail "last line of the bench: $last"
echo "SOF_LATENCY PASS"
