# Deliberate test fault: no VSS strap left on M7

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "strap_missing: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Remove every M7 shape of VSS
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "strap_missing: $removed VSS shapes removed from M7"
write_db $::env(FAULT_OUT)
