#!/bin/bash
# Full rebuild and sign-off
set -u
cd "$(dirname "$0")/.."

DESIGN_DIR=build/korat_shr
LOG_DIR=build/make_signoff
SUMMARY=$LOG_DIR/steps.log
THREADS=${NUM_CORES:-8}
PYTHON=${PYTHON_EXE:-python3}
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.log "$LOG_DIR"/*.time
printf "%-12s %-6s %12s %12s\n" step result "wall time" "peak MB" > "$SUMMARY"

misses=()
build_ok=1

# Run one step under /usr/bin/time and log its run time and peak memory
run_step() {
    local name=$1
    shift
    echo "make_signoff: $name: $*"
    /usr/bin/time -v -o "$LOG_DIR/$name.time" "$@" > "$LOG_DIR/$name.log" 2>&1
    local status=$?
    local wall peak result
    wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$LOG_DIR/$name.time")
    peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$LOG_DIR/$name.time")
    result=$([ "$status" -eq 0 ] && echo PASS || echo FAIL)
    printf "%-12s %-6s %12s %12s\n" "$name" "$result" "${wall:-?}" "$(( ${peak:-0} / 1024 ))" >> "$SUMMARY"
    echo "make_signoff: $name: $result in ${wall:-?}, peak $(( ${peak:-0} / 1024 )) MB, log $LOG_DIR/$name.log"
    return "$status"
}

# Rebuild in order, stopping at the first stage that fails
if ! run_step platform make platform; then
    build_ok=0
    misses+=("platform	build stage platform failed (see $LOG_DIR/platform.log)")
fi

# Build register map revision 1 in full, from its patched copy, beside the main configuration's
# build, and sign it off as soon as its build ends. Its steps run in order in the background
# with REV1_CORES threads and each logs its own result.
REV1_STATUS=$LOG_DIR/rev1_build.status
REV1_SIGNOFF_DIR=build/signoff/korat_shr_rev1
rev1_report=$REV1_SIGNOFF_DIR/report.json
rm -f "$REV1_STATUS"
rev1_pid=""
if [ -e build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef ]; then
    (
        for step in \
            "rev1_src make rev1_src" \
            "rev1_synth make rev1_synth" \
            "rev1_place make rev1_place" \
            "rev1_cts make rev1_cts" \
            "rev1_route make rev1_route" \
            "rev1_final make rev1_final" \
            "rev1_eco make rev1_eco" \
            "rev1_views make rev1_views"; do
            read -r name command <<< "$step"
            if ! run_step "$name" $command; then
                echo "$name" > "$REV1_STATUS"
                tail -n 5 "$LOG_DIR/$name.log" | sed 's/^/    /'
                exit 1
            fi
        done
        echo ok > "$REV1_STATUS"
        rm -f "$rev1_report"
        run_step rev1_signoff signoff run signoff/korat_shr_rev1.toml
        tail -n 1 "$LOG_DIR/rev1_signoff.log"
    ) &
    rev1_pid=$!
fi

for step in \
    "synth make synth" \
    "place make place" \
    "cts make cts" \
    "route make route" \
    "final make final" \
    "eco make eco" \
    "views make views"; do
    read -r name command <<< "$step"
    if [ "$build_ok" -eq 0 ]; then
        echo "make_signoff: $name: not run, because an earlier stage failed"
        printf "%-12s %-6s\n" "$name" "SKIP" >> "$SUMMARY"
        continue
    fi
    if ! run_step "$name" $command; then
        build_ok=0
        misses+=("$name	build stage $name failed (see $LOG_DIR/$name.log)")
        tail -n 5 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
done

# Judge a sign-off report, adding each failed item to the misses
judge_report() {
    local report=$1 log=$2
    if [ ! -f "$report" ]; then
        misses+=("signoff	signoff wrote no $report (see $log)")
    elif ! python3 - "$report" > "$log.misses" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
verdict = report.get("verdict", "none")
name = report.get("name", "korat_shr")
found = 0
for check_name, check in report.get("checks", {}).items():
    if check.get("status") in ("pass", "na", "n/a"):
        continue
    items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "na", "n/a")]
    for item in items:
        print("%s:%s:%s\tsignoff %s %s: %s" % (name, check_name, item.get("name"), check_name, item.get("name"),
                                                item.get("text", "")))
    if not items:
        print("%s:%s\tsignoff %s %s" % (name, check_name, check_name, check.get("status")))
    found += 1
if verdict != "PASS" and not found:
    print("%s\tsignoff verdict %s" % (name, verdict))
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
    then
        while read -r line; do
            misses+=("$line")
        done < "$log.misses"
        if [ ! -s "$log.misses" ]; then
            misses+=("signoff	$report could not be read")
        fi
    fi
}

# Run the sign-off command on the rebuilt design
report=build/signoff/korat_shr/report.json
if [ "$build_ok" -eq 1 ]; then
    rm -f "$report"
    run_step signoff signoff run signoff/korat_shr.toml
    tail -n 1 "$LOG_DIR/signoff.log"
    judge_report "$report" "$LOG_DIR/signoff.log"
else
    misses+=("signoff	signoff run not started, because the build failed")
fi

# Run the project's own checks, each under the keys that signoff/pending uses
run_check() {
    local key=$1
    shift
    if run_step "$key" "$@"; then
        return
    fi
    local line keyed=0
    while read -r line; do
        if [[ "$line" =~ ^check_targets:\ FAIL\ ([a-z0-9_]+):\  ]]; then
            misses+=("${BASH_REMATCH[1]}	$line")
            keyed=1
        fi
    done < <(grep -E ": FAIL " "$LOG_DIR/$key.log")
    if [ "$keyed" -eq 0 ]; then
        line=$(grep -E ": FAIL" "$LOG_DIR/$key.log" | tail -n 1)
        misses+=("$key	${line:-$key failed without a FAIL line, see $LOG_DIR/$key.log}")
    fi
}
run_check x_reset sh tests/x_reset.sh
run_check sof_latency bash tests/sof_latency.sh
run_check clock_ratio bash tests/clock_ratio.sh
run_check log2_widths python3 tests/log2_widths.py
run_check formal tests/formal/run.sh
run_check gds_layers "$PYTHON" scripts/check_gds_layers.py "$DESIGN_DIR/7_eco.gds"
run_check targets openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_targets.tcl
run_check scan_shift scripts/scan_shift.sh "$DESIGN_DIR/7_eco.v"
run_check shift_models python3 scripts/check_shift_models.py "$DESIGN_DIR/views"
run_check floorplan make check_floorplan
run_check handoff make handoff
SIGNOFF_DIR=build/signoff/korat_shr
run_check clock_power env PLATFORM_DIR="$PWD/build/platform/asap7_m7" PROJECT_DIR="$PWD" \
    POWER_DB="$SIGNOFF_DIR/layout/final.odb" POWER_SPEF="$SIGNOFF_DIR/parasitics/TT.spef" \
    POWER_ACTIVITY="$SIGNOFF_DIR/activity/activity.tcl" POWER_REPORT="$LOG_DIR/clock_power.txt" \
    openroad -no_init -no_splash -exit -threads "$THREADS" scripts/clock_power.tcl
run_check spares openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_spares.tcl
run_check release_targets python3 scripts/check_release.py "$report" "$LOG_DIR/spares.log"

# Register map revision 1: wait for its build and sign-off, judge the report, and run the own
# checks that apply to it, on the patched sources and its layout
REV1_DIR=build/rev1/korat_shr
REV1_SRC=build/rev1/src
if [ -n "$rev1_pid" ]; then
    wait "$rev1_pid"
fi
rev1_result=$(cat "$REV1_STATUS" 2>/dev/null || echo "not run")
if [ "$rev1_result" = ok ]; then
    judge_report "$rev1_report" "$LOG_DIR/rev1_signoff.log"
    run_check rev1_x_reset env X_RESET_DIR=build/x_reset sh $REV1_SRC/tests/x_reset.sh
    run_check rev1_sof_latency env SOF_LATENCY_DIR="$PWD/build/rev1/sof_latency" bash $REV1_SRC/tests/sof_latency.sh
    run_check rev1_clock_ratio env CLOCK_RATIO_DIR=build/clock_ratio bash $REV1_SRC/tests/clock_ratio.sh
    run_check rev1_log2_widths python3 $REV1_SRC/tests/log2_widths.py
    run_check rev1_formal env FORMAL_DIR=build/formal $REV1_SRC/tests/formal/run.sh
    run_check rev1_gds_layers "$PYTHON" scripts/check_gds_layers.py "$REV1_DIR/7_eco.gds"
    run_check rev1_targets env CHECK_DB="$PWD/$REV1_DIR/7_eco.odb" \
        openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_targets.tcl
    run_check rev1_scan_shift env SCAN_SHIFT_DIR=build/rev1/scan_shift scripts/scan_shift.sh "$REV1_DIR/7_eco.v"
    run_check rev1_shift_models python3 scripts/check_shift_models.py "$REV1_DIR/views"
    run_check rev1_floorplan make rev1_check_floorplan
    run_check rev1_handoff make rev1_handoff
    run_check rev1_clock_power env PLATFORM_DIR="$PWD/build/platform/asap7_m7" PROJECT_DIR="$PWD" \
        POWER_DB="$REV1_SIGNOFF_DIR/layout/final.odb" POWER_SPEF="$REV1_SIGNOFF_DIR/parasitics/TT.spef" \
        POWER_ACTIVITY="$REV1_SIGNOFF_DIR/activity/activity.tcl" POWER_REPORT="$LOG_DIR/rev1_clock_power.txt" \
        openroad -no_init -no_splash -exit -threads "$THREADS" scripts/clock_power.tcl
    run_check rev1_spares env CHECK_DB="$PWD/$REV1_DIR/7_eco.odb" \
        openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_spares.tcl
    run_check rev1_release_targets python3 scripts/check_release.py "$rev1_report" "$LOG_DIR/rev1_spares.log"
else
    misses+=("rev1	register map revision 1 was not built: step $rev1_result failed (see $LOG_DIR)")
fi

# List every miss, marking those that stand in signoff/pending
echo
echo "make_signoff: run time and peak memory of each step (also in $SUMMARY)"
cat "$SUMMARY"
echo
if [ "${#misses[@]}" -eq 0 ]; then
    echo "make_signoff: PASS signed off, and every own check passed"
    exit 0
fi
pending_keys=$(grep -v '^\s*#' signoff/pending 2>/dev/null | awk 'NF {print $1}')
echo "make_signoff: ${#misses[@]} miss(es), each with its key:"
for miss in "${misses[@]}"; do
    key=${miss%%	*}
    listed=""
    set -f
    for pending in $pending_keys; do
        case "$key" in
            $pending) listed=" (in signoff/pending)" ;;
        esac
    done
    set +f
    echo "  $key: ${miss#*	}$listed"
done
echo "make_signoff: FAIL"
exit 1
