#!/bin/bash
# Metal-only patch: rewire, route with the other wires held, splice, check, and route again
# around any violation on a touched net, up to three times
set -euo pipefail
: "${ECO_DIR:?}" "${NUM_CORES:?}"
OPENROAD="openroad -no_init -no_splash -exit -threads $NUM_CORES"
export KEEPOUT_FILE=$ECO_DIR/8_keepouts.txt
rm -f "$KEEPOUT_FILE"

echo "eco: rewiring the spares"
$OPENROAD -log "$ECO_DIR/logs/8_patch.log" flow/8_patch.tcl

for attempt in 1 2 3; do
    echo "eco: routing, attempt $attempt"
    /usr/bin/time -v -o "$ECO_DIR/logs/8_route_$attempt.time" \
        openroad -python -no_init -no_splash -exit -threads "$NUM_CORES" -log "$ECO_DIR/logs/8_route_$attempt.log" flow/8_route.py
    python3 flow/splice_def.py "$ECO_DIR/8_patch.def" "$ECO_DIR/8_route_scratch.def" \
        "$ECO_DIR/8_route_nets.txt" "$ECO_DIR/8_spliced.def"
    $OPENROAD -log "$ECO_DIR/logs/8_db_$attempt.log" flow/8_db.tcl
    status=0
    $OPENROAD -log "$ECO_DIR/logs/8_check_$attempt.log" flow/8_check.tcl || status=$?
    if [ "$status" -eq 0 ]; then
        echo "eco: no violation on a touched net after attempt $attempt"
        exit 0
    elif [ "$status" -ne 2 ]; then
        echo "eco: FAIL the check of attempt $attempt stopped, see $ECO_DIR/logs/8_check_$attempt.log"
        exit 1
    fi
done
echo "eco: FAIL violations on touched nets after three routings, see $ECO_DIR/reports/8_check_drc.rpt"
rm -f "$ECO_DIR/8_metal.odb"
exit 1
