# Deliberate test fault: extra supply straps on M6 and M7

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "strap_share: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vdd [$block findNet VDD]

# Add 1 um straps every 3 um over the core, a third of each layer's tracks
set swire [odb::dbSWire_create $vdd ROUTED]
set width [expr {1 * $dbu}]
set pitch [expr {3 * $dbu}]
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set added 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set y [$core yMin]} {$y + $width <= [$core yMax]} {incr y $pitch} {
            odb::dbSBox_create $swire $layer [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
            incr added
        }
    } else {
        for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $pitch} {
            odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
            incr added
        }
    }
    puts "strap_share: $added straps added on $layer_name"
}
write_db $::env(FAULT_OUT)
