# Spare group and macro outlines

set database [expr {[info exists ::env(BOX_DB)] ? $::env(BOX_DB) : "build/korat_shr/7_eco.odb"}]
set output [expr {[info exists ::env(BOX_FILE)] ? $::env(BOX_FILE) : "build/korat_shr/reports/spare_boxes.txt"}]
if {![file exists $database]} {
    puts "spare_boxes: FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Spares that a metal-only change uses, from its patch list
set used {}
if {[info exists ::env(SPARES_USED)]} {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] "\n"] {
        if {[lindex [split $line "\t"] 0] eq "spare"} {
            lappend used [lindex [split $line "\t"] 1]
        }
    }
    close $handle
}
set used_groups {}

# Write the core, each macro and each group's outline in database units
set groups [dict create]
set file [open $output w]
set core [$block getCoreArea]
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $file "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
        if {[$inst getName] in $used} {
            puts $file "used [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            lappend used_groups $group
        }
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {group box} $groups {
    puts $file "[expr {$group in $used_groups ? "partial" : "spare"}] $box"
}
close $file
puts "spare_boxes: [dict size $groups] groups written to $output"
