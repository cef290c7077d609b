# Synthesized cells by unit

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "$project_dir/build/korat_shr/1_synth.odb"}]
set document [expr {[info exists ::env(UNIT_DOC)] ? $::env(UNIT_DOC) : ""}]
set begin_marker ".. Unit table begin"
set end_marker ".. Unit table end"

# Units in the order of the table, by the prefixes of their instances
set units {
    "Input"                {u_input}
    "Grid builder"         {u_grid}
    "Fetch"                {u_fetch}
    "Lane 0"               {u_upsample0 u_gain0 u_apply0}
    "Lane 1"               {u_upsample1 u_gain1 u_apply1}
    "Gain limiter"         {u_gain_limit}
    "Pixel delay lines"    {u_delay_pixels u_delay_log u_delay_side_a u_delay_side_b u_delay_grid_valid}
    "Output"               {u_output}
    "Ring and registers"   {u_ring u_regs u_ring_reset u_core_reset}
}
set unit_of [dict create]
foreach {unit prefixes} $units {
    foreach prefix $prefixes {
        dict set unit_of $prefix $unit
    }
}

proc give_up {message} {
    puts "unit_cells: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    give_up "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "unit_cells: [llength [$block getInsts]] instances in $database"

# Name the unit of every instance that kept its hierarchical name
set owner [dict create]
set queue {}
set unnamed 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([A-Za-z]\w*)\.} $name -> prefix]} {
        if {![dict exists $unit_of $prefix]} {
            give_up "instance $name belongs to no unit of the table (prefix $prefix)"
        }
        dict set owner $inst [dict get $unit_of $prefix]
        lappend queue $inst
    } else {
        incr unnamed
    }
}
puts "unit_cells: [llength $queue] instances keep a unit prefix, $unnamed do not"

# Give every other cell the unit of the nearest named cell that it feeds
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && ![dict exists $owner $driver]} {
            dict set owner $driver $unit
            lappend queue $driver
        }
    }
}

# Give what feeds only ports the unit of its own drivers
set left {}
foreach inst [$block getInsts] {
    if {![dict exists $owner $inst]} {
        lappend left $inst
    }
}
set changed 1
while {$changed && [llength $left]} {
    set changed 0
    set still {}
    foreach inst $left {
        set unit ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "" && [dict exists $owner $driver]} {
                set unit [dict get $owner $driver]
                break
            }
        }
        if {$unit eq ""} {
            lappend still $inst
        } else {
            dict set owner $inst $unit
            set changed 1
        }
    }
    set left $still
}
foreach inst $left {
    dict set owner $inst "Top level"
}
puts "unit_cells: [llength $left] cells reach no unit and count as top level"

# Sum cells, flops, macros and area by unit
set rows [dict create]
foreach {unit prefixes} [concat $units {"Top level" {}}] {
    dict set rows $unit [dict create cells 0 flops 0 macros 0 area 0.0 scan_area 0.0]
}
set scan_delta 0.0
set flops 0
set db [ord::get_db]
dict for {inst unit} $owner {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        dict set rows $unit macros [expr {[dict get $rows $unit macros] + 1}]
        continue
    }
    dict set rows $unit cells [expr {[dict get $rows $unit cells] + 1}]
    dict set rows $unit area [expr {[dict get $rows $unit area] + $area}]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            give_up "no scan twin SDFHx${size}_ASAP7_75t_$vt for [$master getName]"
        }
        set delta [expr {([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu) / $dbu}]
        dict set rows $unit flops [expr {[dict get $rows $unit flops] + 1}]
        dict set rows $unit scan_area [expr {[dict get $rows $unit scan_area] + $delta}]
        set scan_delta [expr {$scan_delta + $delta}]
        incr flops
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
        give_up "flop [$inst getName] of master [$master getName] has no scan twin in the table"
    }
}

# Print the table
set lines [list $begin_marker "" \
    ".. list-table:: Synthesized cells by unit, from ``build/korat_shr/1_synth.odb`` by ``scripts/unit_cells.tcl``" \
    "   :header-rows: 1" "   :widths: 28 18 18 18 18" "" \
    "   * - Unit" "     - Cells" "     - Flops" "     - Area (um2)" "     - With scan flops (um2)"]
set total_cells 0
set total_area 0.0
set total_macros 0
foreach unit [dict keys $rows] {
    set row [dict get $rows $unit]
    if {[dict get $row cells] == 0 && [dict get $row macros] == 0} {
        continue
    }
    set label $unit
    if {[dict get $row macros]} {
        append label " (and [dict get $row macros] macros)"
    }
    set cells [dict get $row cells]
    set area [dict get $row area]
    lappend lines "   * - $label" "     - $cells" "     - [dict get $row flops]" \
        [format "     - %.0f" $area] [format "     - %.0f" [expr {$area + [dict get $row scan_area]}]]
    puts [format "unit_cells: %-40s %6d cells %5d flops %8.1f um2" $label $cells [dict get $row flops] $area]
    incr total_cells $cells
    incr total_macros [dict get $row macros]
    set total_area [expr {$total_area + $area}]
}
lappend lines "   * - All" "     - $total_cells" "     - $flops" [format "     - %.0f" $total_area] \
    [format "     - %.0f" [expr {$total_area + $scan_delta}]] "" $end_marker
puts [format "unit_cells: all: %d cells, %d flops, %.1f um2, %.1f um2 with scan flops, %d macros" \
    $total_cells $flops $total_area [expr {$total_area + $scan_delta}] $total_macros]

set text [join $lines "\n"]
if {$document eq ""} {
    puts $text
    exit 0
}

# Replace the table in the document
set handle [open $document]
set content [read $handle]
close $handle
set start [string first $begin_marker $content]
set stop [string first $end_marker $content]
if {$start < 0 || $stop < $start} {
    give_up "$document has no unit table markers"
}
set content "[string range $content 0 [expr {$start - 1}]]$text[string range $content [expr {$stop + [string length $end_marker]}] end]"
set handle [open $document w]
puts -nonewline $handle $content
close $handle
puts "unit_cells: table updated in $document"
