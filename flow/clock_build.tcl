# Clock tree construction

# Split sink pins, given as {iterm x y} in database units, into groups of at most count pins
# whose box measures at most size um in width plus height, by halving the longer side at the median
proc cluster_pins {pins count size} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $count && $width + $height <= $size * $dbu} {
        return [list $pins]
    }
    if {[llength $pins] == 1} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_pins [lrange $sorted 0 [expr {$half - 1}]] $count $size] \
                   [cluster_pins [lrange $sorted $half end] $count $size]]
}

# Centre of a list of {iterm x y}
proc pins_centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set sum_x [expr {$sum_x + [lindex $pin 1]}]
        set sum_y [expr {$sum_y + [lindex $pin 2]}]
    }
    return [list [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]]
}

# Create a clock buffer at a place, with an output net of its own, and return it
proc clock_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Output net of a clock cell
proc clock_output {inst} {
    set pin [$inst findITerm Y]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm GCLK]
    }
    return [$pin getNet]
}

# Leaf buffer for a group of register clock pins, sized by the group
proc leaf_master {count} {
    global leaf_sizes
    foreach {limit master} $leaf_sizes {
        if {$count <= $limit} {
            return $master
        }
    }
    return [lindex $leaf_sizes end]
}

# Move a net's register clock pins onto leaf buffers of at most count pins within size um,
# driven from the net. Return the leaf buffers.
proc build_leaves {net count size prefix} {
    global leaf_index
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
    }
    if {![llength $pins]} {
        return {}
    }
    set leaves {}
    foreach group [cluster_pins $pins $count $size] {
        lassign [pins_centre $group] x y
        set buffer [clock_buffer [leaf_master [llength $group]] ${prefix}_[incr leaf_index] $x $y]
        set output [clock_output $buffer]
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        lappend leaves $buffer
    }
    return $leaves
}

# Place an instance at the centre of the input pins on its output net
proc move_to_loads {inst} {
    set pins {}
    foreach iterm [[clock_output $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $iterm $x $y]
        }
    }
    if {[llength $pins]} {
        lassign [pins_centre $pins] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Branch points of an H-tree over a box in um, one list of {x y} for each level,
# alternating the split across the longer side
proc htree_levels {x0 y0 x1 y1 levels} {
    set points [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
    set result [list $points]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    for {set level 1} {$level <= $levels} {incr level} {
        set next {}
        if {$height >= $width} {
            set height [expr {$height / 2.0}]
            foreach point $points {
                lassign $point x y
                lappend next [list $x [expr {$y - $height / 2.0}]] [list $x [expr {$y + $height / 2.0}]]
            }
        } else {
            set width [expr {$width / 2.0}]
            foreach point $points {
                lassign $point x y
                lappend next [list [expr {$x - $width / 2.0}] $y] [list [expr {$x + $width / 2.0}] $y]
            }
        }
        lappend result $next
        set points $next
    }
    return $result
}

# Print the mean slow-corner arrival of the gated and the ungated registers of a clock
proc report_gate_balance {clock label} {
    set block [ord::get_db_block]
    set groups [dict create gated {} ungated {}]
    dict for {name arrival} [register_arrivals $clock] {
        set kind [expr {[gate_above [[$block findInst $name] findITerm CLK]] eq "" ? "ungated" : "gated"}]
        dict lappend groups $kind $arrival
    }
    dict for {kind values} $groups {
        if {[llength $values]} {
            puts [format "%s: %s %s registers %d, mean %.1f ps, min %.1f, max %.1f" $label $clock $kind \
                [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# Index of the point nearest to x y, all in um
proc nearest_point {points x y} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach point $points {
        lassign $point point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Feed a sink from the nearest branch point of a level of the top tree
proc attach_sink {pin level} {
    global levels tree_nodes
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$pin getInst] getLocation] x y
    set index [nearest_point [lindex $levels $level] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect [clock_output [lindex $tree_nodes $level $index]]
}

# Names of the registers below a clock cell, through buffers and clock gates
proc registers_below {inst arrivals} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [clock_output $current]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $arrivals [$load getName]]} {
                lappend found [$load getName]
            } elseif {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                lappend pending $load
            }
        }
    }
    return $found
}

# Slow-corner arrival in ps of a clock at a database pin
proc pin_arrival {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow] * 1e12}]
}

# Feed a top sink from one level higher where that brings its registers' mean arrival at least
# 12 ps nearer the median of all registers. Return the number of sinks moved.
proc balance_sinks {clock sinks max_level} {
    global tree_nodes
    set arrivals [register_arrivals $clock]
    # Mean output arrival of each level
    set level_arrival {}
    for {set level 0} {$level <= $max_level} {incr level} {
        set values {}
        foreach node [lindex $tree_nodes $level] {
            if {$node ne "" && [llength [[clock_output $node] getITerms]] > 1} {
                lappend values [pin_arrival [$node findITerm Y] $clock]
            }
        }
        lappend level_arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    # Each sink's level and registers' mean arrival
    set entries {}
    foreach pin $sinks {
        set names [registers_below [$pin getInst] $arrivals]
        if {![llength $names]} {
            continue
        }
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [dict get $arrivals $name]}]
        }
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {![regexp {^clktree_([0-9]+)_} $driver -> level]} {
            error "cts: [[$pin getInst] getName] is not fed by the top tree"
        }
        lappend entries [list $pin $level [expr {$sum / [llength $names]}] [llength $names]]
    }
    # The target is the median arrival over all registers
    set weighted [lmap entry $entries {list [lindex $entry 2] [lindex $entry 3]}]
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set count 0
    foreach entry [lsort -real -index 0 $weighted] {
        incr count [lindex $entry 1]
        if {$count >= $total / 2} {
            set ::balance_target [lindex $entry 0]
            break
        }
    }
    puts [format "cts: level arrivals %s ps, target %.1f ps" \
        [join [lmap value $level_arrival {format %.1f $value}] " "] $::balance_target]
    set moved 0
    foreach entry $entries {
        lassign $entry pin level mean count
        set best $level
        set best_error [expr {abs($mean - $::balance_target)}]
        foreach other [list [expr {$level - 1}]] {
            if {$other < 1} {
                continue
            }
            set predicted [expr {$mean + [lindex $level_arrival $other] - [lindex $level_arrival $level]}]
            if {abs($predicted - $::balance_target) < $best_error - 12.0} {
                set best $other
                set best_error [expr {abs($predicted - $::balance_target)}]
            }
        }
        if {$best != $level} {
            attach_sink $pin $best
            incr moved
        }
    }
    return $moved
}

# Remove the top tree's buffers that drive nothing, from the taps up
proc remove_idle_branches {} {
    global tree_nodes
    set removed 0
    for {set level [expr {[llength $tree_nodes] - 1}]} {$level >= 0} {incr level -1} {
        set kept {}
        foreach node [lindex $tree_nodes $level] {
            if {$node ne ""} {
                set net [clock_output $node]
                if {[llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $node
                    odb::dbNet_destroy $net
                    incr removed
                    set node ""
                }
            }
            lappend kept $node
        }
        lset tree_nodes $level $kept
    }
    return $removed
}

# Size the branch points of the top tree for the number of pins that each drives
proc size_tree_nodes {nodes} {
    foreach node $nodes {
        if {$node eq ""} {
            continue
        }
        set loads [expr {[llength [[clock_output $node] getITerms]] - 1}]
        set master [expr {$loads <= 4 ? "BUFx12f_ASAP7_75t_L" : ($loads <= 8 ? "BUFx16f_ASAP7_75t_L" : "BUFx24_ASAP7_75t_L")}]
        if {[[$node getMaster] getName] ne $master} {
            $node swapMaster [[ord::get_db] findMaster $master]
        }
    }
}

# Print the slowest input slew at any pin of the clock networks, buffers and gates included
proc report_tree_pin_slew {label} {
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                foreach edge {rise fall} {
                    set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge $scene max 0 2]
                    if {![string is double -strict $slew]} {
                        error "unparsed slew '$slew' at [get_full_name $pin]"
                    }
                    if {$slew > $worst} {
                        set worst $slew
                        set worst_pin [get_full_name $pin]
                    }
                }
                incr count
            }
        }
        puts [format "%s: %s %d clock network pins, slew up to %.1f ps at %s" $label $corner $count $worst $worst_pin]
    }
}

# Halve a list of {item x y} along the longer side of its box, depth times at most
proc split_pins {pins depth} {
    if {$depth == 0 || [llength $pins] < 2} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                   [split_pins [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Put one level of drivers between a net and its leaf buffers, at most four drivers, each sized
# for its leaves and placed halfway between their centre and the centre of all the leaves, so
# that the wires above and below a driver share the distance. Return the drivers.
proc build_driver_level {net prefix} {
    global leaf_index driver_sizes
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $iterm $x $y]
        }
    }
    set drivers {}
    lassign [pins_centre $pins] centre_x centre_y
    foreach group [split_pins $pins [expr {[llength $pins] <= 1 ? 0 : ([llength $pins] == 2 ? 1 : 2)}]] {
        lassign [pins_centre $group] x y
        set x [expr {($x + $centre_x) / 2}]
        set y [expr {($y + $centre_y) / 2}]
        set master [lindex $driver_sizes end]
        foreach {limit cell} $driver_sizes {
            if {[llength $group] <= $limit} {
                set master $cell
                break
            }
        }
        set buffer [clock_buffer $master ${prefix}_[incr leaf_index] $x $y]
        set output [clock_output $buffer]
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        lappend drivers $buffer
    }
    return $drivers
}

# Put one buffer between a clock cell and its loads, beside the cell, sized for the loads.
# Return the buffer.
proc build_post_buffer {cell prefix} {
    global leaf_index post_sizes
    set net [clock_output $cell]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set master [lindex $post_sizes end]
    foreach {limit name} $post_sizes {
        if {[llength $loads] <= $limit} {
            set master $name
            break
        }
    }
    lassign [$cell getLocation] x y
    set buffer [clock_buffer $master ${prefix}_[incr leaf_index] $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [clock_output $buffer]
    }
    [$buffer findITerm A] connect $net
    return $buffer
}
