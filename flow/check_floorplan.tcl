# Floorplan and scan check

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] measure.tcl]
if {[info exists ::env(CHECK_DB)]} {
    set stage [file rootname [file tail $::env(CHECK_DB)]]
    set design_dir [file dirname [file normalize $::env(CHECK_DB)]]
} else {
    set stage 3_stitch
}
load_stage $stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "check: PASS $what"
    } else {
        puts "check: FAIL $what"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set zone [zones]

# Check the utilization of the synthesized netlist and of the placed design
set synth_utilization [synthesized_utilization]
verdict [expr {abs($synth_utilization - 0.52) <= 0.015}] \
    [format "synthesized utilization %.1f%% (52%% +- 1.5)" [expr {100 * $synth_utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$placed_area / ($core_width * $core_height)}]
verdict [expr {$placed_utilization <= 0.70}] \
    [format "placed utilization %.1f%% (at most 70%%)" [expr {100 * $placed_utilization}]]

# Check the 4:1 outline with the long edges west and east
set die [$block getDieArea]
verdict [expr {abs($core_height / $core_width - 4.0) < 0.01 && [$die dy] > [$die dx]}] \
    [format "outline %.2f x %.2f um core, ratio %.3f" $core_width $core_height [expr {$core_height / $core_width}]]

# Collect the macros by master
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
foreach {master count} {fakeram7_2048x39 2 fakeram7_256x34 2 fakeram7_128x64 1 fakeram7_256x32 4} {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    verdict [expr {$found == $count}] "$count x $master (found $found)"
}

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside_zone {inst name} {
    lassign [box_um $inst] x0 y0 x1 y1
    lassign [dict get [zones] $name] zone_y0 zone_y1
    return [expr {$y0 >= $zone_y0 - 1e-3 && $y1 <= $zone_y1 + 1e-3}]
}

# Check that macros are fixed, on the manufacturing grid, and with pins on M4 tracks
set grid [expr {round([$tech getManufacturingGrid])}]
set m4_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
dict for {master insts} $macros {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        set pin [$inst findITerm clk]
        set pin_box [$pin getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set on_track [expr {[lsearch -sorted -integer $m4_tracks $pin_y] >= 0}]
        verdict [expr {$on_grid && $fixed && $on_track}] \
            "[$inst getName] fixed, on the grid, clk pin on an M4 track"
    }
}

# Check the level-1 banks against the long edges, pins facing inward
lassign [by_name [dict get $macros fakeram7_2048x39]] bank0 bank1
lassign [box_um $bank0] b0_x0 b0_y0 b0_x1 b0_y1
lassign [box_um $bank1] b1_x0 b1_y0 b1_x1 b1_y1
verdict [expr {[$bank0 getOrient] eq "MY" && abs($b0_x0 - $core_x0) < 0.06 && [inside_zone $bank0 grid]}] \
    "[$bank0 getName] MY against the west edge in the grid zone"
verdict [expr {[$bank1 getOrient] eq "R0" && abs($b1_x1 - $core_x1) < 0.06 && [inside_zone $bank1 grid]}] \
    "[$bank1 getName] R0 against the east edge in the grid zone"

# Check the level-2 banks and the accumulator between the level-1 banks
foreach inst [concat [dict get $macros fakeram7_256x34] [dict get $macros fakeram7_128x64]] {
    lassign [box_um $inst] x0 y0 x1 y1
    verdict [expr {$x0 >= $b0_x1 && $x1 <= $b1_x0 && [inside_zone $inst grid]}] \
        "[$inst getName] between the level-1 banks in the grid zone"
}

# Check each lane's tables at its centre, pins facing each other
set centre [expr {($core_x0 + $core_x1) / 2.0}]
foreach lane {0 1} {
    set tables {}
    foreach inst [dict get $macros fakeram7_256x32] {
        if {[string match *u_gain$lane.* [$inst getName]]} {
            lappend tables $inst
        }
    }
    set west ""
    set east ""
    foreach inst $tables {
        lassign [box_um $inst] x0 y0 x1 y1
        if {[$inst getOrient] eq "MY" && $x1 <= $centre && $x0 >= $centre - 0.3 * $core_width} {
            set west $inst
        }
        if {[$inst getOrient] eq "R0" && $x0 >= $centre && $x1 <= $centre + 0.3 * $core_width} {
            set east $inst
        }
    }
    verdict [expr {[llength $tables] == 2 && $west ne "" && $east ne "" && \
        [inside_zone $west lane$lane] && [inside_zone $east lane$lane]}] \
        "lane $lane tables at the lane centre, pins facing each other"
}

# Check the keep-out around every macro
set halo_boxes {}
dict for {master insts} $macros {
    foreach inst $insts {
        lassign [box_um $inst] x0 y0 x1 y1
        lappend halo_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um $inst] x0 y0 x1 y1
    foreach halo $halo_boxes {
        lassign $halo h0 k0 h1 k1
        if {$x0 < $h1 - 1e-3 && $x1 > $h0 + 1e-3 && $y0 < $k1 - 1e-3 && $y1 > $k0 + 1e-3} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell inside a macro or its $macro_halo um halo ($intruders found)"
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} {
        incr short_rows
    }
}
verdict [expr {$short_rows == 0}] "no row shorter than 14 um, so every row holds taps ($short_rows found)"

# Check the pin sides by interface
set grid_bottom [lindex [dict get $zone grid] 0]
set lane_boundary [lindex [dict get $zone lane0] 0]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match s_axis_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y > $grid_bottom - 40.0 && $y < $grid_bottom + 5.0}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && abs($y - $lane_boundary) < 40.0}]
    } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins by interface on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Trace the chains from scan_in to scan_out
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        verdict 0 "[$inst getName] is a $master without scan"
    }
    if {[is_scan_flop $inst]} {
        dict set flops [$inst getName] 0
    }
}
# Nets that a net reaches through buffers and inverters, which repair may put on a chain link
proc link_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "rng_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ok 1
    set last ""
    while {$net ne "NULL"} {
        set nets [link_nets $net]
        set at_end 0
        foreach link $nets {
            if {[lsearch -exact [lmap bterm [$link getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
                set at_end 1
            }
        }
        if {$at_end} {
            break
        }
        set next ""
        foreach link $nets {
            foreach iterm [$link getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [dict get $flops [$next getName]]} {
            set ok 0
            break
        }
        dict set flops [$next getName] 1
        if {[source_port [$next findITerm CLK]] ne $clock || [source_port [$next findITerm SE]] ne "scan_en"} {
            set ok 0
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$net eq "NULL" || $last eq "" || [captures_crossing $last]} {
        set ok 0
    }
    verdict $ok "chain $chain on $clock: $length flops, complete, ending on [expr {$last eq "" ? "nothing" : [$last getName]}]"
    if {$chain < 15} {
        lappend lengths $length
    }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
verdict [expr {$unchained == 0}] "every scan flop in a chain ($unchained left out)"
set lengths [lsort -integer $lengths]
verdict [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] \
    "chains 0 to 14 balanced ([lindex $lengths 0] to [lindex $lengths end] flops)"

# Check the stack and the routing layers
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
verdict [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers of the stack: $routing"
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] "no supply wire or pin above M7 ($high found)"
# Measure the share of M6 and M7 tracks that the supply straps take
foreach {layer_name limit} {M6 0.20 M7 0.20} {
    set share [strap_track_share $layer_name]
    verdict [expr {$share <= $limit}] [format "supply straps take %.1f%% of the %s tracks (at most %.0f%%)" \
        [expr {100 * $share}] $layer_name [expr {100 * $limit}]]
}

set settings [open $project_dir/flow/load.tcl]
set text [read $settings]
close $settings
verdict [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text] "flow routes signals on M2 to M7 only"

if {$failures} {
    puts "check: $failures FAILED"
    exit 1
}
puts "check: all passed"
