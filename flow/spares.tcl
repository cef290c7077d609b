# Spare cell groups

# Group contents by row, as kind and count
# Every input but a clock goes to one of the group's tie cells, so that a metal-only change can
# cut it free. Outputs stay open. Names begin with spare_g<group>_ for a later frozen-layer table.
set spare_flavour L
set spare_rows_mix {
    {SDFHx1 2 INVx2 2 NAND2x1 2 XOR2x2 1 BUFx2 1 TIELOx1 1}
    {NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XNOR2x2 1 AO22x1 1 AO21x1 1 OA21x2 1 BUFx4f 1 TIELOx1 1}
}
# Loads on one tie cell at most; the flow caps fanout at 24
set spare_tie_loads 23
# Lattice of group centres in um, and the distance to which the groups must cover every site
set spare_pitch_x 20.0
set spare_pitch_y 24.0
set spare_cover_um 23.0

# The port that clocks a pin through buffers alone, or what stops the trace
proc spare_clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "no net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "an undriven net [$net getName]"
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return "[[$driver getMaster] getName] [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "a chain of over 64 buffers"
}

# Row segments as {y x0 x1 orient} in database units
proc spare_row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

# Occupied intervals by row y: every placed or fixed cell
proc spare_occupancy {} {
    set occupied [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
    return $occupied
}

# Width in database units of each row of a group
proc spare_row_width {mix} {
    global spare_flavour
    set width 0
    foreach {kind count} $mix {
        set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no master ${kind}_ASAP7_75t_$spare_flavour"
        }
        incr width [expr {$count * [$master getWidth]}]
    }
    return $width
}

# True if [x0, x1) lies inside one segment of row y and overlaps nothing placed there
proc spare_fits {rows occupied y x0 x1} {
    if {![dict exists $rows $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $occupied $y]} {
        foreach interval [dict get $occupied $y] {
            lassign $interval ox0 ox1
            if {$x0 < $ox1 && $x1 > $ox0} {
                return 0
            }
        }
    }
    return 1
}

# Nearest free place for a group of width w (database units) to the point (tx, ty): the lower
# left corner {x y} of its two rows, or {} if none lies within the search window
proc spare_find_place {rows occupied tx ty width site window} {
    set best {}
    set best_distance 1e18
    set row_height 270
    set ys [lsort -integer [dict keys $rows]]
    foreach y $ys {
        if {abs($y + $row_height - $ty) > $window} {
            continue
        }
        if {![dict exists $rows [expr {$y + $row_height}]]} {
            continue
        }
        set dy [expr {abs($y + $row_height - $ty)}]
        if {$dy >= $best_distance} {
            continue
        }
        set x_start [expr {(($tx - $width / 2 - $window) / $site) * $site}]
        for {set x $x_start} {$x <= $tx + $window} {incr x [expr {$site * 4}]} {
            set distance [expr {$dy + abs($x + $width / 2 - $tx)}]
            if {$distance >= $best_distance} {
                continue
            }
            set x1 [expr {$x + $width}]
            if {[spare_fits $rows $occupied $y $x $x1]
                    && [spare_fits $rows $occupied [expr {$y + $row_height}] $x $x1]} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Create one group with its lower left corner at (x, y); return its bounding box
proc spare_add_group {index x y orients} {
    global spare_flavour spare_rows_mix spare_tie_loads
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_g%02d" $index]
    set clock_net [$block findNet clk]
    set ties {}
    set held {}
    set tied_pins {}
    set row_y $y
    set row 0
    foreach mix $spare_rows_mix {
        set cursor $x
        foreach {kind count} $mix {
            set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavour]
            for {set copy 0} {$copy < $count} {incr copy} {
                set name "${prefix}_${kind}_$row$copy"
                set inst [odb::dbInst_create $block $master $name]
                foreach supply {VDD VSS} {
                    [$inst findITerm $supply] connect [$block findNet $supply]
                }
                $inst setOrient [lindex $orients $row]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [$master getWidth]
                if {$kind eq "TIELOx1"} {
                    set net [odb::dbNet_create $block "${prefix}_tie[llength $ties]"]
                    [$inst findITerm L] connect $net
                    lappend ties $net
                    lappend held $inst
                    continue
                }
                foreach mterm [$master getMTerms] {
                    set iterm [$inst findITerm [$mterm getName]]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        lappend tied_pins $iterm
                    }
                }
                # The tree builder connects the flip-flops' clock pins, so they stay free
                if {![string match SDFH* $kind]} {
                    lappend held $inst
                }
            }
        }
        incr row_y 270
        incr row
    }
    # Share the inputs between the ties, filling each to its load limit in turn
    if {[llength $tied_pins] > [llength $ties] * $spare_tie_loads} {
        error "spares: [llength $tied_pins] inputs in $prefix for [llength $ties] ties"
    }
    set count 0
    foreach iterm $tied_pins {
        $iterm connect [lindex $ties [expr {$count % [llength $ties]}]]
        incr count
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return $prefix
}

# Place the groups: a lattice over the core, each point moved to the nearest free place, then
# further groups wherever a row site still lies beyond the cover distance
proc place_spare_groups {} {
    global spare_rows_mix spare_pitch_x spare_pitch_y spare_cover_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width 0
    foreach mix $spare_rows_mix {
        set width [expr {max($width, [spare_row_width $mix])}]
    }
    set width [expr {(($width + $site - 1) / $site) * $site}]
    set rows [dict create]
    set orients [dict create]
    foreach segment [spare_row_segments] {
        lassign $segment y x0 x1 orient
        dict lappend rows $y [list $x0 $x1]
        dict set orients $y $orient
    }
    set occupied [spare_occupancy]
    lassign [core_box] cx0 cy0 cx1 cy1
    set columns [expr {int(ceil(($cx1 - $cx0) / $spare_pitch_x))}]
    set lines [expr {int(ceil(($cy1 - $cy0) / $spare_pitch_y))}]
    set step_x [expr {($cx1 - $cx0) / $columns}]
    set step_y [expr {($cy1 - $cy0) / $lines}]
    set targets {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend targets [list [expr {round(($cx0 + ($column + 0.5) * $step_x) * $dbu)}] \
                [expr {round(($cy0 + ($line + 0.5) * $step_y) * $dbu)}]]
        }
    }
    set boxes {}
    set window [expr {round(4.0 * $dbu)}]
    set index 0
    foreach target $targets {
        lassign $target tx ty
        set place [spare_find_place $rows $occupied $tx $ty $width $site $window]
        if {$place eq ""} {
            continue
        }
        lassign $place x y
        spare_add_group $index $x $y [list [dict get $orients $y] [dict get $orients [expr {$y + 270}]]]
        foreach row_y [list $y [expr {$y + 270}]] {
            dict lappend occupied $row_y [list $x [expr {$x + $width}]]
        }
        lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + 540}]]
        incr index
    }
    puts "spares: $index groups on the lattice of [llength $targets] points"

    # Sample every row at 1 um and add a group at the worst site until all lie within reach
    set samples {}
    foreach y [dict keys $rows] {
        foreach segment [dict get $rows $y] {
            lassign $segment x0 x1
            for {set x $x0} {$x <= $x1} {incr x $dbu} {
                lappend samples $x [expr {$y + 135}]
            }
            lappend samples $x1 [expr {$y + 135}]
        }
    }
    set limit [expr {round($spare_cover_um * $dbu)}]
    set added 0
    while {1} {
        set worst -1
        set worst_x 0
        set worst_y 0
        foreach {x y} $samples {
            set nearest 1e18
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                set dx [expr {$x < $bx0 ? $bx0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
                set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
                if {$dx + $dy < $nearest} {
                    set nearest [expr {$dx + $dy}]
                    if {$nearest <= $limit} { break }
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_x $x
                set worst_y $y
            }
        }
        if {$worst <= $limit} {
            break
        }
        set place [spare_find_place $rows $occupied $worst_x $worst_y $width $site [expr {round(12.0 * $dbu)}]]
        if {$place eq ""} {
            error "spares: no room for a group near ([expr {$worst_x / double($dbu)}], [expr {$worst_y / double($dbu)}])"
        }
        lassign $place x y
        spare_add_group $index $x $y [list [dict get $orients $y] [dict get $orients [expr {$y + 270}]]]
        foreach row_y [list $y [expr {$y + 270}]] {
            dict lappend occupied $row_y [list $x [expr {$x + $width}]]
        }
        lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + 540}]]
        incr index
        incr added
        if {$added > 100} {
            error "spares: over 100 groups added to reach every site"
        }
    }
    puts [format "spares: %d groups, %d added for reach, every sampled site within %.1f um" \
        $index $added [expr {$worst / double($dbu)}]]
    return $index
}
