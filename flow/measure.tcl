# Layout measurements

# Return the share of a layer's tracks over the core that the supply straps take.
# A track counts as taken where a strap comes closer to it than half a wire plus the spacing.
proc strap_track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set band [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set core [$block getCoreArea]
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    lappend spans [list [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 -unique $spans]
    set total 0
    set blocked 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        foreach span $spans {
            if {[lindex $span 0] - $band < $track && [lindex $span 1] + $band > $track} {
                incr blocked
                break
            }
        }
    }
    return [expr {$total ? double($blocked) / $total : 1.0}]
}

# Return the utilization of the core by the area that the floorplan recorded from synthesis
proc synthesized_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach name {synth_cell_area_um2 synth_macro_area_um2} {
        set property [odb::dbDoubleProperty_find $block $name]
        if {$property eq "NULL"} {
            error "the database holds no $name property"
        }
        set area [expr {$area + [$property getValue]}]
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}]
}

# Return the slew at every register clock pin of each clock at one corner, in ps, as a dict
# from clock name to a list of {pin slew}, slowest first. The worse of rise and fall counts.
proc clock_pin_slews {corner} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
        error "no corner $corner is defined"
    }
    set slews [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set worst 0.0
            foreach edge {rise fall} {
                set text [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge $scene max 0 2]
                if {![string is double -strict $text]} {
                    error "unparsed slew '$text' at [get_full_name $pin] at corner $corner"
                }
                set worst [expr {max($worst, $text)}]
            }
            lappend pins [list [get_full_name $pin] $worst]
        }
        if {![llength $pins]} {
            error "clock $name reaches no register clock pin"
        }
        dict set slews $name [lsort -real -decreasing -index 1 $pins]
    }
    return $slews
}
