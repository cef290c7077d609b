# Deliberate test fault: the spare group nearest the core's south-west corner removed from a copy

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "spare_group: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the group nearest the corner
set nearest ""
set best 1e18
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set distance [expr {$x - [$core xMin] + $y - [$core yMin]}]
        if {$distance < $best} {
            set best $distance
            set nearest $group
        }
    }
}
if {$nearest eq ""} {
    puts "spare_group: no spare group found"
    exit 1
}

# Remove its cells and tie nets
foreach net [$block getNets] {
    if {[string match ${nearest}_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match ${nearest}_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "spare_group: removed $nearest with $removed cells"
write_db $::env(FAULT_OUT)
