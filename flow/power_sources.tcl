# Bump feed points

source [file join [file dirname [info script]] load.tcl]
read_db $design_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Place feed points at most this far apart in x and in y, as the chip's bump map
set bump_pitch 40.0

# Collect the centre lines of each net's M7 straps
proc strap_centres {net_name} {
    global block dbu
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

# Spread n points evenly over a span, each covering an equal share of it
proc spread {low high pitch} {
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    set step [expr {($high - $low) / $count}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {$low + ($i + 0.5) * $step}]
    }
    return $points
}

# Pick, for each column of the bump grid, the strap nearest its centre, and a point on it in each row
set rows [spread $core_y0 $core_y1 $bump_pitch]
set columns [spread $core_x0 $core_x1 $bump_pitch]
foreach net {VDD VSS} {
    set straps [strap_centres $net]
    if {![llength $straps]} {
        error "power_sources: $net has no M7 strap"
    }
    set points {}
    foreach column $columns {
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $column) < abs($nearest - $column)} {
                set nearest $strap
            }
        }
        foreach row $rows {
            lappend points [format {    ["M7", %.3f, %.3f],} $nearest $row]
        }
    }
    puts "power_sources: $net has [llength $straps] M7 straps, [llength $points] feed points"
    puts "sources.$net = \[\n[join $points \n]\n\]"
}
