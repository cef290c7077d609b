# Metal-only patch: design-rule check of the changed region

set eco_dir $::env(ECO_DIR)
set keepouts $::env(KEEPOUT_FILE)
read_db $eco_dir/8_metal.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the touched nets and check the box around their pins, 5 um wider on each side, which
# holds their wires since they were routed inside their pins' box
set touched {}
set handle [open $::env(PATCH_LIST)]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "net"} {
        lappend touched [lindex $fields 1]
    }
}
close $handle
set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {5 * $dbu}]
set area [list [expr {int($x0 - $margin)}] [expr {int($y0 - $margin)}] [expr {int($x1 + $margin)}] [expr {int($y1 + $margin)}]]
puts "check: rules in [lmap value $area {expr {$value / double($dbu)}}] um"

# Check with every net a regular routed net, as sign-off does
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
drt::check_drc -box $area -output_file $eco_dir/reports/8_check_drc.rpt -marker_name eco_check
set markers [[$block findMarkerCategory eco_check] getMarkerCount]
puts "check: $markers violations"

# Keep the touched nets out of each violation that involves one, on the next routing.
# Markers with no touched net are left to the sign-off check of the whole layout.
set handle [open $eco_dir/reports/8_check_drc.rpt]
set report [read $handle]
close $handle
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
set entries [regexp -all -inline $pattern $report]
if {[llength $entries] / 8 != $markers} {
    error "check: read [expr {[llength $entries] / 8}] of $markers violations in reports/8_check_drc.rpt"
}
set out [open $keepouts a]
set found 0
foreach {all kind sources bx0 by0 bx1 by1 layer} $entries {
    set ours 0
    foreach source $sources {
        if {[string map {\\ {}} [string range $source 4 end]] in $touched} {
            set ours 1
        }
    }
    if {!$ours} {
        puts "check: $kind on $layer at ($bx0, $by0) left out, on no touched net: $sources"
        continue
    }
    incr found
    puts "check: $kind on $layer at ($bx0, $by0) - ($bx1, $by1): $sources"
    puts $out [list $layer $bx0 $by0 $bx1 $by1]
}
close $out
puts "check: $found violations on touched nets"
if {$found} {
    exit 2
}
