#!/bin/bash
# Proofs of the integration rules
set -u
cd "$(dirname "$0")/../.."

OUT=build/formal
mkdir -p "$OUT"
failed=0

# Write the register file with table_read raised by every table access
echo "formal: writing the table-read mutant of rtl/shr_regs.sv"
sed -e "s/^module shr_regs #(/module shr_regs_mutant #(/" \
    -e "s/table_read <= tbl_access \&\& (tbl_we == 2'b00);/table_read <= tbl_access \&\& 1'b1;/" \
    rtl/shr_regs.sv > "$OUT/shr_regs_mutant.sv"
if [ "$(diff rtl/shr_regs.sv "$OUT/shr_regs_mutant.sv" | grep -c '^>')" -ne 2 ]; then
    echo "formal: FAIL regs_mutant: the module line or the table_read line of rtl/shr_regs.sv was not found"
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
    start=$(date +%s)
    echo "formal: running $file $task, expecting $expected"
    (cd tests/formal && timeout 1800 sby -f -d "../../$dir" "$file.sby" "$task") > "$OUT/${file}_$task.log" 2>&1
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

if [ "$failed" -ne 0 ]; then
    echo "FORMAL FAIL"
    exit 1
fi
echo "FORMAL PASS"
