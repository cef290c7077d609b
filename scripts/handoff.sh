#!/bin/bash
# Hand-off set for chip integration
set -euo pipefail
cd "$(dirname "$0")/.."

DESIGN_DIR=${DESIGN_DIR:-build/korat_shr}
STAGE=${HANDOFF_STAGE:-7_eco}
VIEWS_DIR=$DESIGN_DIR/views
HANDOFF_DIR=$DESIGN_DIR/handoff
THREADS=${NUM_CORES:-8}

fail() {
    echo "handoff: FAIL $*"
    exit 1
}

# Gather the views of the signed-off database
rm -rf "$HANDOFF_DIR"
mkdir -p "$HANDOFF_DIR"
sources=(
    "flow/make_platform.py make_platform.py"
    "$VIEWS_DIR/korat_shr.v korat_shr.v"
    "$VIEWS_DIR/korat_shr_func.sdc korat_shr_func.sdc"
    "$VIEWS_DIR/korat_shr_shift.sdc korat_shr_shift.sdc"
    "$VIEWS_DIR/korat_shr.lef korat_shr.lef"
    "$VIEWS_DIR/korat_shr_slow.lib korat_shr_slow.lib"
    "$VIEWS_DIR/korat_shr_fast.lib korat_shr_fast.lib"
    "$VIEWS_DIR/korat_shr_shift_slow.lib korat_shr_shift_slow.lib"
    "$VIEWS_DIR/korat_shr_shift_fast.lib korat_shr_shift_fast.lib"
    "$VIEWS_DIR/korat_shr_slow.spef korat_shr_slow.spef"
    "$VIEWS_DIR/korat_shr_fast.spef korat_shr_fast.spef"
    "$DESIGN_DIR/$STAGE.gds korat_shr.gds"
)
for entry in "${sources[@]}"; do
    read -r source name <<< "$entry"
    [ -s "$source" ] || fail "missing or empty $source"
    cp "$source" "$HANDOFF_DIR/$name"
    echo "handoff: $name from $source"
done

# Check that the netlist is the signed-off one
cmp -s "$DESIGN_DIR/$STAGE.v" "$HANDOFF_DIR/korat_shr.v" || fail "$VIEWS_DIR/korat_shr.v differs from $DESIGN_DIR/$STAGE.v"

# Measure the power-grid track share on the final layout
echo "handoff: measuring the strap track share on $DESIGN_DIR/$STAGE.odb"
STRAP_DB=$DESIGN_DIR/$STAGE.odb STRAP_REPORT=$HANDOFF_DIR/strap_tracks.txt \
    openroad -no_init -no_splash -exit -threads "$THREADS" scripts/strap_tracks.tcl > "$HANDOFF_DIR/strap_tracks.log" 2>&1 \
    || { tail -n 3 "$HANDOFF_DIR/strap_tracks.log"; fail "strap_tracks failed"; }
grep "_strap_share" "$HANDOFF_DIR/strap_tracks.log"
rm "$HANDOFF_DIR/strap_tracks.log"

# List the pins of the abstract
python3 scripts/pin_table.py "$HANDOFF_DIR/korat_shr.lef" --source korat_shr.lef --csv "$HANDOFF_DIR/pins.csv" > "$HANDOFF_DIR/pins.rst" \
    || fail "pin_table failed"

# Write the manifest
# A build of a patched copy names the commit of the checkout it was copied from.
if [ -n "${HANDOFF_COMMIT:-}" ]; then
    commit=$HANDOFF_COMMIT
else
    commit=$(git rev-parse --short=12 HEAD)
    if ! git diff --quiet HEAD -- flow rtl signoff scripts Makefile; then
        commit="$commit, with uncommitted changes to flow, rtl, signoff, scripts or Makefile"
    fi
fi
manifest=$HANDOFF_DIR/MANIFEST
{
    echo "Korat-SHR hand-off set"
    echo "commit: $commit"
    # Name the database from the build folder on, since revision 1's build lies outside its copy
    echo "database: $(realpath -s "$DESIGN_DIR/$STAGE.odb" | sed 's|^.*/build/|build/|'), sha256 $(sha256sum "$DESIGN_DIR/$STAGE.odb" | cut -d ' ' -f 1)"
    echo
    printf "%-22s %12s  %s\n" file bytes sha256
    for path in "$HANDOFF_DIR"/*; do
        name=$(basename "$path")
        [ "$name" = MANIFEST ] && continue
        printf "%-22s %12d  %s\n" "$name" "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d ' ' -f 1)"
    done
} > "$manifest"
cat "$manifest"
echo "handoff: PASS $(($(ls "$HANDOFF_DIR" | wc -l) - 1)) files in $HANDOFF_DIR"
