# Macro placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set zone [zones]
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]

# Find the macros of one master, sorted by instance name
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one macro with x on the M5 track pitch and y near the 1.08 um row grid.
# place_macro then moves it onto the M4 tracks, so that its pins are on track.
proc put {inst x y orientation} {
    set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
    set y [expr {round($y / 1.08) * 1.08}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    puts [format "macros: %-32s %-18s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Level-1 banks against the long edges, pins facing the builder and fetch logic between them
lassign [dict get $zone grid] grid_y0 grid_y1
set level1 [macros_of fakeram7_2048x39]
if {[llength $level1] != 2} {
    error "macros: expected two fakeram7_2048x39, found [llength $level1]"
}
lassign [size_of [lindex $level1 0]] level1_width level1_height
set level1_y [expr {$grid_y0 + ($grid_y1 - $grid_y0 - $level1_height) / 2.0}]
put [lindex $level1 0] $core_x0 $level1_y MY
put [lindex $level1 1] [expr {$core_x1 - $level1_width}] $level1_y R0

# Stack the level-2 banks and the row accumulator in the channel between the level-1 banks.
# Each level-2 bank faces the level-1 bank of the same index, and the accumulator faces the
# input stage at the west edge.
set level2 [macros_of fakeram7_256x34]
set accumulator [macros_of fakeram7_128x64]
if {[llength $level2] != 2 || [llength $accumulator] != 1} {
    error "macros: expected two fakeram7_256x34 and one fakeram7_128x64"
}
set stack [list [lindex $level2 0] R0 [lindex $accumulator 0] R0 [lindex $level2 1] MY]
set stack_height 0.0
foreach {inst orientation} $stack {
    set stack_height [expr {$stack_height + [lindex [size_of $inst] 1]}]
}
set gap [expr {($grid_y1 - $grid_y0 - $stack_height) / 4.0}]
set channel_centre [expr {($core_x0 + $level1_width + $core_x1 - $level1_width) / 2.0}]
set y [expr {$grid_y1 - $gap}]
foreach {inst orientation} $stack {
    lassign [size_of $inst] width height
    set y [expr {$y - $height}]
    put $inst [expr {$channel_centre - $width / 2.0}] $y $orientation
    set y [expr {$y - $gap}]
}

# Curve tables at each lane's centre, pins facing the gain logic between them
set table_channel 20.0
foreach lane {0 1} {
    set tables [macros_of fakeram7_256x32 *u_gain$lane.*]
    if {[llength $tables] != 2} {
        error "macros: expected two fakeram7_256x32 in u_gain$lane, found [llength $tables]"
    }
    lassign [dict get $zone lane$lane] lane_y0 lane_y1
    lassign [size_of [lindex $tables 0]] table_width table_height
    set table_y [expr {($lane_y0 + $lane_y1 - $table_height) / 2.0}]
    put [lindex $tables 0] [expr {$core_centre - $table_channel / 2.0 - $table_width}] $table_y MY
    put [lindex $tables 1] [expr {$core_centre + $table_channel / 2.0}] $table_y R0
}

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

write_db $design_dir/2_macros.odb
