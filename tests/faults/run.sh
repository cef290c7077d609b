#!/bin/bash
# Own checks against deliberately broken copies
set -u
cd "$(dirname "$0")/../.."

GDS=${FAULT_GDS:-build/korat_shr/7_eco.gds}
DATABASE=${FAULT_DB:-build/korat_shr/7_eco.odb}
NETLIST=${FAULT_NETLIST:-build/korat_shr/7_eco.v}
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

# Expect a further line in the log of a check that failed
expect_line() {
    local name=$1
    local says=$2
    if grep -q -- "$says" "$OUT/$name.log"; then
        echo "faults: $name also caught: $(grep -m 1 -- "$says" "$OUT/$name.log")"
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

# Raise the synthesized area, and add supply straps on M6 and M7
FAULT_IN=$DATABASE FAULT_OUT=$OUT/start_utilization.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/start_utilization.tcl
expect_fail start_utilization "FAIL start_utilization" env CHECK_DB="$OUT/start_utilization.odb" REPORT_DIR="$OUT/reports" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_targets.tcl
FAULT_IN=$DATABASE FAULT_OUT=$OUT/strap_share.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/strap_share.tcl
expect_fail strap_share "FAIL m6_strap_share" env CHECK_DB="$OUT/strap_share.odb" REPORT_DIR="$OUT/reports" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_targets.tcl
expect_line strap_share "FAIL m7_strap_share"
expect_fail strap_tracks "FAIL m6_strap_share" env STRAP_DB="$OUT/strap_share.odb" STRAP_REPORT="$OUT/reports/strap_tracks.txt" \
    openroad -no_init -no_splash -exit -threads 3 scripts/strap_tracks.tcl
expect_line strap_tracks "FAIL m7_strap_share"

# Remove the VSS straps from M7
FAULT_IN=$DATABASE FAULT_OUT=$OUT/strap_missing.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/strap_missing.tcl
expect_fail strap_missing "VSS has no strap on M7" env STRAP_DB="$OUT/strap_missing.odb" STRAP_REPORT="$OUT/reports/strap_missing.txt" \
    openroad -no_init -no_splash -exit -threads 3 scripts/strap_tracks.tcl

# Leave the typical views out of a copy of the platform, so that the clock-pin slew at TT cannot be read
PLATFORM=build/platform/asap7_m7
rm -rf "$OUT/no_typical"
mkdir -p "$OUT/no_typical/lib/NLDM"
for entry in "$PLATFORM"/*; do
    [ "$(basename "$entry")" = lib ] || ln -s "$PWD/$entry" "$OUT/no_typical/"
done
for lib in "$PLATFORM"/lib/NLDM/*; do
    case "$lib" in
        *_TT_*) ;;
        *) ln -s "$PWD/$lib" "$OUT/no_typical/lib/NLDM/" ;;
    esac
done
expect_fail no_typical "the typical corner is missing" env CHECK_DB="$DATABASE" PLATFORM_DIR="$OUT/no_typical" \
    REPORT_DIR="$OUT/reports" openroad -no_init -no_splash -exit -threads 3 scripts/check_targets.tcl

# Weaken one tap of the clock tree
FAULT_IN=$DATABASE FAULT_OUT=$OUT/tree_buffer.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/tree_buffer.tcl
expect_fail tree_buffer "FAIL clock_network_slew" env CHECK_DB="$OUT/tree_buffer.odb" REPORT_DIR="$OUT/reports" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_targets.tcl

# Raise the clock network power in a copy of the sign-off report
REPORT=${FAULT_REPORT:-build/signoff/korat_shr/report.json}
if python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['clock_power_mw'] = 8.5; json.dump(report, open(sys.argv[2], 'w'))" \
        "$REPORT" "$OUT/release_report.json"; then
    expect_fail release_targets "check_release: FAIL clock_power_mw" python3 scripts/check_release.py "$OUT/release_report.json"
else
    echo "faults: release_targets not run, because $REPORT could not be read"
    missed=$((missed + 1))
fi

# Move one macro of the stitched database off its track
mkdir -p "$OUT/floorplan"
FAULT_IN=$(dirname "$DATABASE")/3_stitch.odb FAULT_OUT=$OUT/floorplan/3_stitch.odb \
    openroad -no_init -no_splash -exit -threads 3 tests/faults/macro_shift.tcl
expect_fail macro_shift "FAIL u_grid.u_row_acc.u_ram fixed" env CHECK_DB="$OUT/floorplan/3_stitch.odb" \
    PROJECT_DIR=$PWD PLATFORM_DIR=$PWD/build/platform/asap7_m7 DESIGN_DIR=$OUT/floorplan \
    openroad -no_init -no_splash -exit -threads 3 flow/check_floorplan.tcl

# Drop the reset of the output valid
rm -rf "$OUT/x_reset_rtl"
mkdir -p "$OUT/x_reset_rtl"
cp rtl/*.sv "$OUT/x_reset_rtl/"
sed -i '/^ *m_axis_tvalid <= 1.b0;/d' "$OUT/x_reset_rtl/shr_output.sv"
expect_fail x_reset "X_RESET FAIL" env X_RESET_DIR="$OUT/x_reset" sh tests/x_reset.sh "$OUT"/x_reset_rtl/*.sv

# Raise the first log2 correction entry, so that the log is wrong and drops at every width
rm -rf "$OUT/log2_rtl"
mkdir -p "$OUT/log2_rtl"
cp rtl/*.sv "$OUT/log2_rtl/"
sed -i "s/9'd102, 9'd0$/9'd102, 9'd470/" "$OUT/log2_rtl/shr_input.sv"
if cmp -s rtl/shr_input.sv "$OUT/log2_rtl/shr_input.sv"; then
    echo "faults: log2_widths not run, because the correction entry was not found in rtl/shr_input.sv"
    missed=$((missed + 1))
else
    expect_fail log2_widths "LOG_BITS 10: FAIL lane 0 at y = " env LOG2_WIDTHS_DIR="$OUT/log2_widths" \
        python3 tests/log2_widths.py "$OUT"/log2_rtl/*.sv
    expect_line log2_widths "LOG_BITS 10: FAIL lane 0 drops at y = "
fi

# Reload the ring node's request fields from any request for the node, also while its access is
# outstanding, so that they change under the core while it executes
rm -rf "$OUT/ring_fields_rtl"
mkdir -p "$OUT/ring_fields_rtl"
cp rtl/*.sv "$OUT/ring_fields_rtl/"
sed -i 's/if (!rng_rst \&\& launch) begin/if (!rng_rst \&\& hit) begin/' "$OUT/ring_fields_rtl/shr_ring.sv"
if cmp -s rtl/shr_ring.sv "$OUT/ring_fields_rtl/shr_ring.sv"; then
    echo "faults: ring_fields not run, because the load of the request fields was not found in rtl/shr_ring.sv"
    missed=$((missed + 1))
else
    expect_fail ring_fields "clock_ratio: FAIL ring_5: fail, expected pass" env CLOCK_RATIO_RTL="$OUT/ring_fields_rtl" \
        CLOCK_RATIO_DIR="$OUT/ring_fields" CLOCK_RATIO_JOBS=4 tests/clock_ratio.sh
    expect_line ring_fields "clock_ratio: FAIL reset_sweep_16: fail, expected pass"
fi

# Decode the last pair of a cell span from five bits, so that a span closes every 32 pairs and a
# line write can meet the finalizer
rm -rf "$OUT/line_spacing_rtl"
mkdir -p "$OUT/line_spacing_rtl"
cp rtl/*.sv "$OUT/line_spacing_rtl/"
sed -i "s/(s3_x\[6:1\] == 6'd63)/(s3_x[5:1] == 5'd31)/" "$OUT/line_spacing_rtl/shr_grid.sv"
if cmp -s rtl/shr_grid.sv "$OUT/line_spacing_rtl/shr_grid.sv"; then
    echo "faults: line_spacing not run, because the last-pair decode was not found in rtl/shr_grid.sv"
    missed=$((missed + 1))
else
    expect_fail line_spacing "formal: FAIL grid_spacing pdr10 gave FAIL" env FORMAL_RTL="$OUT/line_spacing_rtl" \
        FORMAL_DIR="$OUT/line_spacing" FORMAL_TASKS=grid_spacing_pdr10 tests/formal/run.sh
fi

# Tie one spare input to a rail, and take out the spare group in the south-west corner
FAULT_IN=$DATABASE FAULT_OUT=$OUT/spare_tie.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/spare_tie.tcl
expect_fail spare_tie "FAIL spare_ties" env CHECK_DB="$OUT/spare_tie.odb" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_spares.tcl
FAULT_IN=$DATABASE FAULT_OUT=$OUT/spare_group.odb openroad -no_init -no_splash -exit -threads 3 tests/faults/spare_group.tcl
expect_fail spare_group "FAIL spare_reach" env CHECK_DB="$OUT/spare_group.odb" \
    openroad -no_init -no_splash -exit -threads 3 scripts/check_spares.tcl

# Cut one chain link, and stop one chain flop's clock
python3 tests/faults/scan_break.py cut "$NETLIST" "$OUT/scan_cut.v"
expect_fail scan_cut "reaches no scan flop" env SCAN_SHIFT_DIR="$OUT/scan_cut" scripts/scan_shift.sh "$OUT/scan_cut.v"
python3 tests/faults/scan_break.py clock "$NETLIST" "$OUT/scan_clock.v"
expect_fail scan_clock "SCAN SHIFT FAIL" env SCAN_SHIFT_DIR="$OUT/scan_clock" scripts/scan_shift.sh "$OUT/scan_clock.v"

# Stream a DEF that places a cell with no layout through each GDS rule of the Makefile, in a build
# folder of its own, with the stage databases taken as made (make -o). The rule must fail and
# leave no GDS behind.
GDS_BUILD=$PWD/$OUT/gds_stream
rm -rf "$GDS_BUILD"
mkdir -p "$GDS_BUILD/korat_shr/logs"
cat > "$GDS_BUILD/no_layout.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN korat_shr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- u_fault NO_LAYOUT_CELL + PLACED ( 1000 1000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
DEF
for stage in 6_final 7_eco; do
    cp "$GDS_BUILD/no_layout.def" "$GDS_BUILD/korat_shr/$stage.def"
    touch "$GDS_BUILD/korat_shr/$stage.odb"
    expect_fail "gds_stream_$stage" "Error 1" make --no-print-directory BUILD_DIR="$GDS_BUILD" \
        PLATFORM_DIR="$PWD/build/platform/asap7_m7" -o "$GDS_BUILD/korat_shr/$stage.odb" "$GDS_BUILD/korat_shr/$stage.gds"
    expect_line "gds_stream_$stage" "stream: ERROR NO_LAYOUT_CELL has no layout"
    if [ -e "$GDS_BUILD/korat_shr/$stage.gds" ]; then
        echo "faults: gds_stream_$stage left $stage.gds behind"
        missed=$((missed + 1))
    fi
done

echo "faults: $caught caught, $missed missed"
if [ "$missed" -ne 0 ]; then
    echo "faults: FAIL"
    exit 1
fi
echo "faults: PASS"
