# Deliberate test fault: SLVT share forced over its limit in a copy of a database

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "slvt_share: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap RVT and LVT logic cells to their SLVT twins until 30% of the logic is SLVT
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *_75t_SL $name]} {
        incr slvt
    } else {
        lappend logic $inst
    }
}
set total [expr {$slvt + [llength $logic]}]
set target [expr {int(0.30 * $total)}]
foreach inst $logic {
    if {$slvt >= $target} {
        break
    }
    regsub {_75t_(R|L)$} [[$inst getMaster] getName] {_75t_SL} twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
puts "slvt_share: $slvt SLVT cells of $total after the swap"
write_db $::env(FAULT_OUT)
