# Layout measurements

# Measure the supply straps of one layer over the core.
# A track counts as taken where a strap comes closer to it than half a wire plus the spacing.
# The result is a dict with the layer's direction, its tracks over the core, the tracks taken, and
# for each supply net the straps as {centre width low high} in database units and the tracks
# that they take.
proc strap_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "the technology has no layer $layer_name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "the block has no track grid on $layer_name"
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set band [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set core [$block getCoreArea]
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]

    # Collect the strap shapes of every supply net
    set spans {}
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set straps [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    set span [list [$box yMin] [$box yMax]]
                    set along [list [$box xMin] [$box xMax]]
                } else {
                    set span [list [$box xMin] [$box xMax]]
                    set along [list [$box yMin] [$box yMax]]
                }
                lappend spans $span
                set key [join $span ,]
                if {[dict exists $straps $key]} {
                    lassign [dict get $straps $key] start end
                    set along [list [expr {min($start, [lindex $along 0])}] [expr {max($end, [lindex $along 1])}]]
                }
                dict set straps $key $along
            }
        }
        set list {}
        foreach key [dict keys $straps] {
            lassign [split $key ,] bottom top
            lassign [dict get $straps $key] start end
            lappend list [list [expr {($bottom + $top) / 2.0}] [expr {$top - $bottom}] $start $end]
        }
        dict set nets [$net getName] [dict create straps [lsort -real -index 0 $list] taken 0]
    }

    # Count the tracks over the core that the straps take, in all and for each net
    set spans [lsort -integer -index 0 -unique $spans]
    set total 0
    set taken 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        foreach span $spans {
            if {[lindex $span 0] - $band < $track && [lindex $span 1] + $band > $track} {
                incr taken
                break
            }
        }
        dict for {name entry} $nets {
            foreach strap [dict get $entry straps] {
                lassign $strap centre width
                if {$centre - $width / 2.0 - $band < $track && $centre + $width / 2.0 + $band > $track} {
                    dict set nets $name taken [expr {[dict get $nets $name taken] + 1}]
                    break
                }
            }
        }
    }
    return [dict create direction [expr {$horizontal ? "horizontal" : "vertical"}] \
        tracks $total taken $taken first [lindex $tracks 0] nets $nets]
}

# Return the share of a layer's tracks over the core that the supply straps take
proc strap_track_share {layer_name} {
    set measured [strap_tracks $layer_name]
    set total [dict get $measured tracks]
    return [expr {$total ? double([dict get $measured taken]) / $total : 1.0}]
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

# Return the pins of the clock networks: the inputs of every buffer, inverter and clock gate
# whose output net is a clock net, and every clock pin of a register or macro
proc clock_network_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend pins $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} {
            continue
        }
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Return the input slew, in ps, of a pin at a corner, the worse of its edges
proc pin_slew {pin scene} {
    set worst 0.0
    foreach edge {rise fall} {
        set text [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge $scene max 0 2]
        if {![string is double -strict $text]} {
            error "unparsed slew '$text' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $text)}]
    }
    return $worst
}

# Return the slowest input slew, in ps, at any pin of the clock networks at a corner, as
# {slew pin count}
proc clock_network_slew {corner} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
        error "no corner $corner is defined"
    }
    set pins [clock_network_pins]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [pin_slew $pin $scene]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin [llength $pins]]
}
