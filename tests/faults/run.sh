#!/bin/bash
# Own checks against deliberately broken copies
set -u
cd "$(dirname "$0")/../.."

GDS=${FAULT_GDS:-build/korat_shr/6_final.gds}
DATABASE=${FAULT_DB:-build/korat_shr/6_final.odb}
NETLIST=${FAULT_NETLIST:-build/korat_shr/6_final.v}
OUT=build/faults
PYTHON=${PYTHON_EXE:-python3}
mkdir -p "$OUT"
caught=0
missed=0

# Expect a check to fail and to print a given line
expect_fail() {
    local name=$1
    local says=$2
    shift 2
    echo "faults: $name"
    if "$@" > "$OUT/$name.log" 2>&1; then
        echo "faults: $name passed the check, so the fault was missed"
        missed=$((missed + 1))
    elif grep -q -- "$says" "$OUT/$name.log"; then
        echo "faults: $name caught: $(grep -m 1 -- "$says" "$OUT/$name.log")"
        caught=$((caught + 1))
    else
        echo "faults: $name failed without '$says', see $OUT/$name.log"
        missed=$((missed + 1))
    fi
}

# Add one M8 shape to the GDS
"$PYTHON" tests/faults/gds_m8_shape.py "$GDS" "$OUT/m8_shape.gds"
expect_fail m8_shape "shapes above M7 on M8" "$PYTHON" scripts/check_gds_layers.py "$OUT/m8_shape.gds"

# Force the SLVT share to 30%
FAULT_IN=$DATABASE FAULT_OUT=$OUT/slvt_share.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/slvt_share.tcl
expect_fail slvt_share "FAIL slvt_share" env CHECK_DB="$OUT/slvt_share.odb" REPORT_DIR="$OUT/reports" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_targets.tcl

# Cut one chain link, and stop one chain flop's clock
python3 tests/faults/scan_break.py cut "$NETLIST" "$OUT/scan_cut.v"
expect_fail scan_cut "reaches no scan flop" env SCAN_SHIFT_DIR="$OUT/scan_cut" scripts/scan_shift.sh "$OUT/scan_cut.v"
python3 tests/faults/scan_break.py clock "$NETLIST" "$OUT/scan_clock.v"
expect_fail scan_clock "SCAN SHIFT FAIL" env SCAN_SHIFT_DIR="$OUT/scan_clock" scripts/scan_shift.sh "$OUT/scan_clock.v"

echo "faults: $caught caught, $missed missed"
if [ "$missed" -ne 0 ]; then
    echo "faults: FAIL"
    exit 1
fi
echo "faults: PASS"
