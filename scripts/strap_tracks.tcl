# Power-grid track share

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/measure.tcl
set database [expr {[info exists ::env(STRAP_DB)] ? $::env(STRAP_DB) : "$project_dir/build/korat_shr/7_eco.odb"}]
set report [expr {[info exists ::env(STRAP_REPORT)] ? $::env(STRAP_REPORT) : "[file dirname $database]/reports/strap_tracks.txt"}]
set limit 0.20
set lines {}

proc say {line} {
    global lines
    puts "strap_tracks: $line"
    lappend lines $line
}

proc give_up {message} {
    puts "strap_tracks: FAIL $message"
    exit 1
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

if {![file exists $database]} {
    give_up "no database at $database"
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # Named from the build folder on, since revision 1's build lies outside its copy
    set shown [string map [list $project_dir/ {}] $database]
    regsub {^.*/build/} $shown {build/} shown
    say "database $shown"
    say "core x [um [$core xMin]] to [um [$core xMax]] um, y [um [$core yMin]] to [um [$core yMax]] um"

    # Measure each layer that the grid shares with signals
    set failed 0
    foreach layer_name {M6 M7} {
        set measured [strap_tracks $layer_name]
        set direction [dict get $measured direction]
        set axis [expr {$direction eq "horizontal" ? "y" : "x"}]
        set core_low [expr {$axis eq "y" ? [$core yMin] : [$core xMin]}]
        set total [dict get $measured tracks]
        if {$total == 0} {
            error "no $layer_name track lies over the core"
        }
        say "$layer_name $direction, $total tracks over the core"

        # Report each net's straps by width, pitch and offset from the core edge
        foreach net_name {VDD VSS} {
            if {![dict exists $measured nets $net_name]} {
                error "the block has no supply net $net_name"
            }
            set straps [dict get $measured nets $net_name straps]
            if {![llength $straps]} {
                error "$net_name has no strap on $layer_name"
            }
            set centres {}
            set widths {}
            set starts {}
            set ends {}
            foreach strap $straps {
                lassign $strap centre width start end
                lappend centres $centre
                lappend widths [um $width]
                lappend starts [um $start]
                lappend ends [um $end]
            }
            set pitches {}
            for {set i 1} {$i < [llength $centres]} {incr i} {
                lappend pitches [um [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
            }
            set pitches [lsort -unique -real $pitches]
            if {![llength $pitches]} {
                set pitches -
            }
            set taken [dict get $measured nets $net_name taken]
            say [format "  %s: %d straps, width %s um, pitch %s um, first centre %s = %s um (offset %s um from the core edge), %d tracks taken" \
                $net_name [llength $straps] [join [lsort -unique -real $widths] /] [join $pitches /] $axis \
                [um [lindex $centres 0]] [um [expr {[lindex $centres 0] - $core_low}]] $taken]
            set along [expr {$axis eq "y" ? "x" : "y"}]
            say "  $net_name straps run over $along = [lindex [lsort -real $starts] 0] to [lindex [lsort -real $ends] end] um, and every one covers [lindex [lsort -real $starts] end] to [lindex [lsort -real $ends] 0] um"
            if {$layer_name eq "M7"} {
                set positions {}
                foreach centre $centres {
                    lappend positions [um $centre]
                }
                say "  $net_name M7 strap centres x (um): [join $positions {, }]"
            }
        }

        # Check the share against the limit
        set taken [dict get $measured taken]
        set share [expr {double($taken) / $total}]
        set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        say [format "  %s %s_strap_share: straps take %d of %d tracks, %.1f%% (at most %.0f%%)" \
            $verdict [string tolower $layer_name] $taken $total [expr {100 * $share}] [expr {100 * $limit}]]
    }
} message]} {
    give_up $message
}

# Write the report for the hand-off
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts "strap_tracks: report in $report"
if {$failed} {
    puts "strap_tracks: FAIL $failed layer(s) over the share"
    exit 1
}
puts "strap_tracks: PASS"
