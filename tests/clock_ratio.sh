#!/bin/bash
# Register ring at the edges of the clock-ratio window
set -u
cd "$(dirname "$0")/.."

OUT=${CLOCK_RATIO_DIR:-build/clock_ratio}
RTL_DIR=${CLOCK_RATIO_RTL:-rtl}
JOBS=${CLOCK_RATIO_JOBS:-4}
TIMEOUT=${CLOCK_RATIO_TIMEOUT:-120}
KIT="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.result

fail() {
    echo "clock_ratio: FAIL $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

# Prepare the kit's SRAM models
# The kit's models OR a write into the old word, so the write is made plain, as the sign-off
# bench does.
echo "clock_ratio: preparing the SRAM models"
for size in 2048x39 256x34 256x32; do
    [ -f "$KIT/fakeram7_$size.v" ] || fail "missing SRAM model fakeram7_$size.v"
    sed -e '/^ *specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$KIT/fakeram7_$size.v" > "$OUT/fakeram7_$size.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$OUT/fakeram7_$size.v" || fail "write of fakeram7_$size.v not found"
done

# Build the bench from the file list of design.json
rtl=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    [ -f "$RTL_DIR/$(basename "$file")" ] || fail "missing $RTL_DIR/$(basename "$file")"
    rtl="$rtl $RTL_DIR/$(basename "$file")"
done
echo "clock_ratio: building the bench from $RTL_DIR into $OUT/obj"
rm -f "$OUT/obj/bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$OUT/obj" --top-module korat_shr_tb -o bench -j "$JOBS" \
    sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv "$OUT"/fakeram7_*.v $rtl tb/korat_shr_tb.sv \
    > "$OUT/build.log" 2>&1
[ -x "$OUT/obj/bench" ] || fail "build, see $OUT/build.log"

# List the runs as name, expected verdict and plusargs
# The window ends are 5 and 16 clk periods with a drift of 26 ps inward. Outside the window the
# sweep cuts table reads only. With rst_n at ratio 40 it is expected to fail on that reset
# alone. With rng_rst_n at ratio 3.5 the cut request lasts three cycles, so the register file's
# assertion of the clock ratio rule is expected to stop it.
runs=()
for window in "5 +rng_ratio=5 +rng_drift_ps=26" "7.37 +rng_ratio=7.37" "12.61 +rng_ratio=12.61" \
              "16 +rng_ratio=16 +rng_drift_ps=-26"; do
    read -r ratio clock <<< "$window"
    for test in "ring +seed=7" "table_pause +seed=3" "reset_core +seed=4" "reset_ring +seed=5" \
                "reset_both +seed=6" "commit +seed=1"; do
        runs+=("${test%% *}_$ratio pass +test=$test $clock")
    done
done
runs+=("reset_sweep_5 pass +test=reset_sweep +seed=8 +rng_ratio=5 +rng_drift_ps=26")
runs+=("reset_sweep_16 pass +test=reset_sweep +seed=8 +rng_ratio=16 +rng_drift_ps=-26")
runs+=("rst_n_length_40 fail=core +test=reset_sweep +seed=4 +rng_ratio=40 +sweep_mode=0 +sweep_kind=1")
runs+=("request_length_3.5 assert=shr_regs.sv +test=reset_sweep +seed=4 +rng_ratio=3.5 +rng_drift_ps=26 +sweep_mode=1 +sweep_kind=1")

# Run one bench run and judge it by its last line
run_one() {
    local name=$1 expected=$2
    shift 2
    local log="$OUT/$name.log" start verdict status
    start=$(date +%s)
    timeout "$TIMEOUT" "$OUT/obj/bench" "$@" +period_ns=1 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        verdict=timeout
    elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        verdict=fail
    elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict=crash
    fi
    # Take an expected failure only from a sweep that ran to its end and failed on its own cuts
    local result=FAIL symptom
    if [ "$expected" = pass ]; then
        [ "$verdict" = pass ] && result=PASS
    elif [ "${expected%%=*}" = assert ]; then
        # Take an expected assertion only from the named file, with no other failure
        if [ "$verdict" = fail ] && grep -q "%Error: ${expected#assert=}:[0-9]*: Assertion failed" "$log" &&
           ! grep -q "BENCH FAIL" "$log"; then
            result=PASS
        fi
    else
        symptom="BENCH FAIL reset_sweep: ${expected#fail=} reset [0-9]* cycles into a table read"
        if [ "$verdict" = fail ] && grep -q "reading back 256 entries" "$log" &&
           ! grep "BENCH FAIL" "$log" | grep -v ": [0-9]* failures$" | grep -vq "$symptom"; then
            result=PASS
        fi
    fi
    local period phases
    period=$(grep -o "ring clock period [0-9]* ps" "$log" | head -n 1)
    phases=$(grep -o "ring edges .*" "$log" | head -n 1)
    echo "clock_ratio: $result $name: $verdict, expected $expected, $(( $(date +%s) - start )) s, ${period:-no period}, ${phases:-no phase range}"
    if [ "$verdict" = fail ]; then
        grep -m 1 "BENCH FAIL\|Assertion failed" "$log" | sed 's/^/    /'
    fi
    echo "$result" > "$OUT/$name.result"
}
export -f run_one
export OUT TIMEOUT

echo "clock_ratio: ${#runs[@]} runs, $JOBS at a time, time-out $TIMEOUT s each"
printf '%s\n' "${runs[@]}" | xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' run_one

# Count the verdicts, with a missing result as a failure
passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    if [ "$(cat "$OUT/$name.result" 2>/dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        [ -f "$OUT/$name.result" ] || echo "clock_ratio: FAIL $name: no result"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "clock_ratio: FAIL $failed of ${#runs[@]} runs not as expected, $passed as expected"
    exit 1
fi
echo "clock_ratio: PASS all ${#runs[@]} runs as expected"
