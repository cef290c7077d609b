# Free rows, filler gaps and cell kinds

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(SURVEY_DB)] ? $::env(SURVEY_DB) : "$project_dir/build/korat_shr/7_eco.odb"}]
if {![file exists $database]} {
    puts "spare_survey: FAIL no database at $database"
    exit 1
}
source $project_dir/flow/load.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Regions by the floorplan: zones, the grid channel between the level-1 banks, and the lane
# bands level with the gain tables
set zone_bounds [zones]
set tables {}
set level1 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set bounds [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    switch -glob -- [[$inst getMaster] getName] {
        fakeram7_256x32 { lappend tables $bounds }
        fakeram7_2048x39 { lappend level1 $bounds }
    }
}
proc region_of {x y} {
    global zone_bounds tables level1 macro_halo
    foreach zone {ring grid lane0 lane1} {
        lassign [dict get $zone_bounds $zone] y0 y1
        if {$y >= $y0 && $y < $y1} { break }
    }
    if {$zone eq "grid"} {
        return "grid channel"
    }
    if {$zone in {lane0 lane1}} {
        foreach table $tables {
            lassign $table tx0 ty0 tx1 ty1
            if {$y >= $ty0 - $macro_halo && $y <= $ty1 + $macro_halo} {
                return "$zone beside tables"
            }
        }
        return "$zone along lane"
    }
    return $zone
}

# Row area, placed cell area and fill area by region
set regions {ring {grid channel} {lane0 beside tables} {lane0 along lane}
    {lane1 beside tables} {lane1 along lane}}
foreach region $regions {
    foreach key {rows cells fill} { dict set area $region $key 0.0 }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
    dict set area $region rows [expr {[dict get $area $region rows] + [um [$box dx]] * [um [$box dy]]}]
}
set site_width 0
set fillers {}
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set box [$inst getBBox]
    set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set area $region fill [expr {[dict get $area $region fill] + $cell_area}]
        lappend fillers [list [$box yMin] [$box xMin] [$box xMax]]
        if {$site_width == 0 || [$master getWidth] < $site_width} { set site_width [$master getWidth] }
    } else {
        dict set area $region cells [expr {[dict get $area $region cells] + $cell_area}]
    }
}
puts "spare_survey: $database"
puts [format "%-20s %10s %10s %10s %6s" region "rows um2" "cells um2" "free um2" "free%"]
set totals {0.0 0.0}
foreach region $regions {
    set rows [dict get $area $region rows]
    set cells [dict get $area $region cells]
    set free [expr {$rows - $cells}]
    puts [format "%-20s %10.1f %10.1f %10.1f %6.1f" $region $rows $cells $free [expr {$rows > 0 ? 100.0 * $free / $rows : 0}]]
    lset totals 0 [expr {[lindex $totals 0] + $rows}]
    lset totals 1 [expr {[lindex $totals 1] + $cells}]
}
lassign $totals rows cells
puts [format "%-20s %10.1f %10.1f %10.1f %6.1f" total $rows $cells [expr {$rows - $cells}] [expr {100.0 * ($rows - $cells) / $rows}]]

# Filler gaps: runs of abutting fill cells in one row, by width in sites
if {$site_width == 0} {
    puts "spare_survey: FAIL no fill cells in the database"
    exit 1
}
set gaps {}
set previous {}
foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
    lassign $filler y x0 x1
    if {$previous ne "" && [lindex $previous 0] == $y && [lindex $previous 2] == $x0} {
        lset previous 2 $x1
    } else {
        if {$previous ne ""} { lappend gaps $previous }
        set previous $filler
    }
}
lappend gaps $previous
set bins {{1 1} {2 2} {3 3} {4 5} {6 9} {10 21} {22 43} {44 1000000}}
foreach bin $bins { dict set histogram $bin {0 0.0} }
foreach gap $gaps {
    set sites [expr {([lindex $gap 2] - [lindex $gap 1]) / $site_width}]
    foreach bin $bins {
        lassign $bin low high
        if {$sites >= $low && $sites <= $high} {
            lassign [dict get $histogram $bin] count gap_area
            dict set histogram $bin [list [incr count] [expr {$gap_area + $sites * [um $site_width] * 0.27}]]
            break
        }
    }
}
puts "spare_survey: [llength $gaps] filler gaps, site [um $site_width] um"
puts [format "%-12s %8s %10s" "sites" "gaps" "area um2"]
foreach bin $bins {
    lassign [dict get $histogram $bin] count gap_area
    puts [format "%-12s %8d %10.1f" [join $bin -] $count $gap_area]
}

# Cell kinds by unit: the function and drive without the threshold suffix. Flat synthesis keeps
# the unit's name on registers and clock gates only, so every other cell takes the unit of the
# nearest named cell that it feeds, as in the specification's unit table.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_grid\.u_row_acc|u_grid\.g_bank\[\d\]|u_[a-z_]+\d?)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        dict set owner $inst $unit
        lappend queue $inst
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && ![dict exists $owner $driver]} {
            dict set owner $driver [dict get $owner $inst]
            lappend queue $driver
        }
    }
}
set kinds [dict create]
set by_unit [dict create]
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour
    set unit [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "none"}]
    if {$unit eq "none" && [[$inst findITerm [lindex [lmap m [[$inst getMaster] getMTerms] {$m getName}] 0]] getNet] ne "NULL"} {
        set unit "unowned"
    }
    dict incr flavours "$kind $flavour"
    dict incr by_unit $unit
    dict incr kinds "$unit|$kind"
}
set flavour_total [dict create]
dict for {key count} $flavours { dict incr flavour_total [lindex $key 1] $count }
puts "spare_survey: cells by threshold flavour $flavour_total"
foreach kind {SDFHx1 ICGx2 BUFx2 INVx1 NAND2x1 NOR2x1 XNOR2x2 AO21x1} {
    set list {}
    foreach flavour {L R SL} {
        if {[dict exists $flavours "$kind $flavour"]} { lappend list "$flavour [dict get $flavours "$kind $flavour"]" }
    }
    puts "spare_survey: $kind by flavour: [join $list {, }]"
}
foreach unit [lsort [dict keys $by_unit]] {
    set list {}
    dict for {key count} $kinds {
        lassign [split $key |] key_unit kind
        if {$key_unit eq $unit} { lappend list [list $kind $count] }
    }
    set list [lsort -integer -decreasing -index 1 $list]
    puts "unit $unit: [dict get $by_unit $unit] cells; [join [lmap item [lrange $list 0 13] {join $item " "}] ", "]"
}

# Spare groups by region, at the centre of each group
set centres [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    }
}
set spread [dict create]
dict for {group points} $centres {
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    dict incr spread [region_of [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}
puts "spare_survey: [dict size $centres] spare groups by region: $spread"
