# Deliberate test fault: one macro moved off its grid

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "macro_shift: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the row accumulator 0.05 um north
set inst [$block findInst u_grid.u_row_acc.u_ram]
if {$inst eq "NULL"} {
    puts "macro_shift: no u_grid.u_row_acc.u_ram in the database"
    exit 1
}
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + int(0.05 * $dbu)}]
$inst setPlacementStatus FIRM
puts "macro_shift: [$inst getName] moved from $location to [$inst getLocation]"
write_db $::env(FAULT_OUT)
