# Metal-only patch: rewire spares by the patch list

set start $::env(START_DB)
set start_sha $::env(START_SHA256)
set eco_dir $::env(ECO_DIR)
set patch_list $::env(PATCH_LIST)

# Stop unless the start is the database whose masks exist
set sha [lindex [exec sha256sum $start] 0]
if {$sha ne $start_sha} {
    error "patch: $start has SHA-256 $sha, not the release's $start_sha"
}
puts "patch: $start matches the release, SHA-256 $sha"

read_db $start
set block [ord::get_db_block]

# Read the patch list
set spares {}
set connects {}
set touched {}
set handle [open $patch_list]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        spare   { lappend spares [lindex $fields 1] }
        connect { lappend connects [lrange $fields 1 end] }
        net     { lappend touched [lindex $fields 1] }
        default { error "patch: cannot read '$line' in $patch_list" }
    }
}
close $handle
puts "patch: [llength $spares] spares, [llength $connects] pin changes, [llength $touched] nets"

# Free the spares and their tie nets for the change
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 0
        }
    }
}

# Move each pin to its new net
foreach change $connects {
    lassign $change inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: no pin $inst_name/$pin"
    }
    set old [$iterm getNet]
    set old_now [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_now ne $old_name} {
        error "patch: $inst_name/$pin is on $old_now, the patch list expects $old_name"
    }
    set net [$block findNet $new_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $new_name]
        $net setSigType SIGNAL
    }
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

# Take the wires off every net whose pins changed
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "patch: wires taken off $unrouted of [llength $touched] nets"

write_db $eco_dir/8_patch.odb
write_def $eco_dir/8_patch.def

# Keep the block's own properties, which a DEF does not carry
set handle [open $eco_dir/8_properties.tcl w]
foreach name {synth_cell_area_um2 synth_macro_area_um2} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        error "patch: $start has no $name property"
    }
    puts $handle "odb::dbDoubleProperty_create \$block $name [$property getValue]"
}
close $handle
