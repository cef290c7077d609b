#!/bin/bash
# Proofs of the integration rules
set -u
cd "$(dirname "$0")/../.."

OUT=${FORMAL_DIR:-build/formal}
RTL_DIR=${FORMAL_RTL:-rtl}
ALL_TASKS="grid_spacing_pdr10 grid_spacing_pdr11 grid_spacing_pdr12 grid_spacing_pdr13 grid_spacing_broken regs_mutant_pdr regs_mutant_broken"
TASKS=${FORMAL_TASKS:-$ALL_TASKS}
mkdir -p "$OUT"
failed=0
ran=""

# Hand the folders to the .sby files as absolute paths, because sby runs in tests/formal
if [ ! -f "$RTL_DIR/shr_regs.sv" ]; then
    echo "formal: FAIL no shr_regs.sv in $RTL_DIR"
    exit 1
fi
FORMAL_RTL=$(cd "$RTL_DIR" && pwd)
FORMAL_DIR=$(cd "$OUT" && pwd)
export FORMAL_RTL FORMAL_DIR

# Write the register file with table_read raised by every table access
echo "formal: writing the table-read mutant of $RTL_DIR/shr_regs.sv"
sed -e "s/^module shr_regs #(/module shr_regs_mutant #(/" \
    -e "s/table_read <= tbl_access \&\& (tbl_we == 2'b00);/table_read <= tbl_access \&\& 1'b1;/" \
    "$RTL_DIR/shr_regs.sv" > "$OUT/shr_regs_mutant.sv"
if [ "$(diff "$RTL_DIR/shr_regs.sv" "$OUT/shr_regs_mutant.sv" | grep -c '^>')" -ne 2 ]; then
    echo "formal: FAIL regs_mutant: the module line or the table_read line of $RTL_DIR/shr_regs.sv was not found"
    exit 1
fi

# Run one task and check its verdict
# A proof passes only with PASS. Every other verdict fails, a time-out and an unknown result too.
# The broken tasks drop the rule and must fail, which shows that the assumptions leave the
# property open to a counterexample.
run_task() {
    local file=$1 task=$2 expected=$3
    local dir="$OUT/${file}_$task"
    local start status
    if [[ " $TASKS " != *" ${file}_$task "* ]]; then
        echo "formal: $file $task not run, because FORMAL_TASKS leaves it out"
        return
    fi
    ran="$ran ${file}_$task"
    start=$(date +%s)
    echo "formal: running $file $task, expecting $expected"
    (cd tests/formal && timeout 1800 sby -f -d "$FORMAL_DIR/${file}_$task" "$file.sby" "$task") > "$OUT/${file}_$task.log" 2>&1
    status=$(cat "$dir/status" 2>/dev/null | awk '{print $1}')
    if [ "${status:-NONE}" = "$expected" ]; then
        echo "formal: $file $task gave $status in $(( $(date +%s) - start )) s"
    else
        echo "formal: FAIL $file $task gave ${status:-no verdict} in $(( $(date +%s) - start )) s, not $expected (see $OUT/${file}_$task.log)"
        failed=1
    fi
}

run_task grid_spacing pdr10 PASS
run_task grid_spacing pdr11 PASS
run_task grid_spacing pdr12 PASS
run_task grid_spacing pdr13 PASS
run_task grid_spacing broken FAIL
run_task regs_mutant pdr PASS
run_task regs_mutant broken FAIL

# Fail on a selected task that does not exist
for name in $TASKS; do
    if [[ " $ran " != *" $name "* ]]; then
        echo "formal: FAIL no task $name"
        failed=1
    fi
done

if [ "$TASKS" != "$ALL_TASKS" ]; then
    echo "formal: only$ran run, as FORMAL_TASKS selects"
fi
if [ "$failed" -ne 0 ]; then
    echo "FORMAL FAIL"
    exit 1
fi
echo "FORMAL PASS"
