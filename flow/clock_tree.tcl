# Clock tree queries and edits

# Return the clock port that drives a net through buffers only, or nothing behind a clock gate
proc ungated_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Return the clock arrival at the slow corner of every register clock pin, by instance name, in ps
proc register_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
    }
    return $arrivals
}

# Return the earliest register arrival below an instance of the clock tree
proc earliest_below {inst arrivals} {
    set earliest 1e30
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        return $earliest
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
            continue
        }
        set load [$iterm getInst]
        if {[dict exists $arrivals [$load getName]]} {
            set earliest [expr {min($earliest, [dict get $arrivals [$load getName]])}]
        } elseif {![[$load getMaster] isBlock]} {
            set earliest [expr {min($earliest, [earliest_below $load $arrivals])}]
        }
    }
    return $earliest
}

# Remove a buffer, moving its loads onto its input net
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm ne [$inst findITerm Y]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Remove the latency balancer's delay buffers where every register below them stays at or above
# the early end of the clock's arrivals (its 2nd percentile) less a tolerance, in rounds
proc trim_delay_buffers {clock tolerance} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 12} {incr round} {
        estimate_parasitics -placement
        set arrivals [register_arrivals $clock]
        set values [lsort -real [dict values $arrivals]]
        set target [lindex $values [expr {[llength $values] / 50}]]
        # Find the buffers whose registers all stay at or above the target without them
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match delaybuf_*_$clock [$inst getName]]} {
                continue
            }
            set pin_a [get_pins [$inst getName]/A]
            set pin_y [get_pins [$inst getName]/Y]
            set arrival_a [dict get [::clock_arrival::at_vertex [lindex [$pin_a vertices] 0] rise] $clock slow]
            set arrival_y [dict get [::clock_arrival::at_vertex [lindex [$pin_y vertices] 0] rise] $clock slow]
            set delay [expr {($arrival_y - $arrival_a) * 1e12}]
            if {[earliest_below $inst $arrivals] - $delay >= $target - $tolerance} {
                lappend candidates [list $inst $arrival_a]
            }
        }

        # Take one buffer a path each round, the upstream one first, so that no path loses more than its surplus
        set removed {}
        set chosen {}
        foreach candidate [lsort -real -index 1 $candidates] {
            set inst [lindex $candidate 0]
            set upstream 0
            set net [[$inst findITerm A] getNet]
            while {$net ne "NULL" && !$upstream} {
                set next "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                        if {[dict exists $chosen [$driver getName]]} {
                            set upstream 1
                        }
                        set input [$driver findITerm A]
                        if {$input ne "NULL"} {
                            set next [$input getNet]
                        }
                    }
                }
                set net $next
            }
            if {!$upstream} {
                lappend removed [$inst getName]
                dict set chosen [$inst getName] 1
            }
        }
        if {![llength $removed]} {
            break
        }
        foreach name $removed {
            bypass_buffer [$block findInst $name]
        }
        puts [format "cts: round %d, target %.1f ps, removed %d delay buffers" $round $target [llength $removed]]
    }
}

# Return the clock gate above a register clock pin, or nothing for an ungated register
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                return $inst
            }
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

# Delay the clock-gate branches whose registers arrive early, with buffers in front of the gate.
# The target is the upper quartile of the gated registers' arrivals, and each buffer adds
# about step ps at the slow corner.
proc pad_gated_branches {clock tolerance step} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock]
    set groups {}
    dict for {name arrival} $arrivals {
        set gate [gate_above [[$block findInst $name] findITerm CLK]]
        if {$gate ne ""} {
            dict lappend groups [$gate getName] $arrival
        }
    }
    set gated [lsort -real [concat {*}[dict values $groups]]]
    set target [lindex $gated [expr {[llength $gated] * 3 / 4}]]
    set added 0
    dict for {name values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$target - $mean < $tolerance || $count < 1} {
            continue
        }
        set gate [$block findInst $name]
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        lassign [$gate getLocation] x y
        $pin disconnect
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block $master "clkpad_${added}_$clock"]
            set output [odb::dbNet_create $block "clkpad_${added}_${clock}_net"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
            incr added
        }
        $pin connect $net
    }
    global_connect
    puts [format "cts: target %.1f ps, added %d buffers in front of clock gates" $target $added]
}

# Give each group of register clock pins that reads a slew over the limit at the slow corner a
# buffer of its own at the group's centre. Pins join a group within reach um of its first pin.
proc split_slow_leaves {limit reach buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set groups [dict create]
    dict for {clock pins} [clock_pin_slews slow] {
        foreach entry $pins {
            lassign $entry pin_name slew
            if {$slew <= $limit} {
                break
            }
            set pin [get_pins $pin_name]
            set net [get_full_name [get_nets -of_objects $pin]]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set placed 0
            if {[dict exists $groups $net]} {
                set net_groups [dict get $groups $net]
                for {set i 0} {$i < [llength $net_groups]} {incr i} {
                    lassign [lindex $net_groups $i 0] first_x first_y
                    if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $dbu} {
                        lset net_groups $i end+1 [list $x $y $pin_name]
                        set placed 1
                        break
                    }
                }
            } else {
                set net_groups {}
            }
            if {!$placed} {
                lappend net_groups [list [list $x $y $pin_name]]
            }
            dict set groups $net $net_groups
        }
    }
    set added 0
    dict for {net net_groups} $groups {
        foreach group $net_groups {
            set sum_x 0.0
            set sum_y 0.0
            set names {}
            foreach member $group {
                lassign $member x y pin_name
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend names $pin_name
            }
            set count [llength $names]
            insert_buffer -buffer_cell $buffer_cell -load_pins $names \
                -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
                -buffer_name clksplit_ -net_name clksplit_net_
            puts "cts: $net split for $count pins over $limit ps"
            incr added
        }
    }
    puts "cts: $added leaf buffers added for slow clock pins"
    return $added
}

# Move each buffer of the trees' levels that stands more than reach um from the centre of its
# loads to that centre, in rounds, so that the levels above follow the ones below.
# The tree builder keeps the levels of a tree near the centre of the sinks' region and moves the
# ones that fall on a macro aside, so the register tree's branches to the north of the central
# SRAM column sat 100 to 130 um south of their leaves, each with a long wire of its own, and the
# leaves there arrived 50 to 80 ps after the mean. A branch at its loads' centre shares one wire
# from the level above instead.
proc relocate_tree_buffers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_[0-9]} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        lappend buffers $inst
    }
    set total 0
    for {set round 1} {$round <= 12} {incr round} {
        set moved 0
        foreach inst $buffers {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    if {$found} {
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            if {!$count} {
                continue
            }
            set box [$inst getBBox]
            set half_x [expr {([$box xMax] - [$box xMin]) / 2}]
            set half_y [expr {([$box yMax] - [$box yMin]) / 2}]
            set centre_x [expr {[$box xMin] + $half_x}]
            set centre_y [expr {[$box yMin] + $half_y}]
            set target_x [expr {$sum_x / $count}]
            set target_y [expr {$sum_y / $count}]
            if {abs($target_x - $centre_x) + abs($target_y - $centre_y) > $reach * $dbu} {
                $inst setLocation [expr {int($target_x) - $half_x}] [expr {int($target_y) - $half_y}]
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
        puts "cts: round $round, moved $moved tree buffers to their loads"
        incr total $moved
        if {!$moved} {
            break
        }
    }
    return $total
}

# Mean slow-corner arrival, in ps, of a list of register clock pins (sta pins) of a clock
proc pins_mean_arrival {clock pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]}]
    }
    return [expr {$sum / [llength $pins] * 1e12}]
}

# Return the worst offset, in ps, of the port registers' slow-corner arrivals from the mean of all
# registers of a clock, as {offset register}, leaving out the registers named in skip
proc worst_port_offset {clock ports {skip {}}} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set worst 0.0
    set worst_name ""
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $ports $inst] && ![dict exists $skip $inst]} {
            set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $inst
            }
        }
    }
    return [list $worst $worst_name]
}

# Give the port registers that arrive more than limit ps after the clock's mean a buffer of their
# own, beside them, fed from the level of their tree above the leaf that brings the worst port
# register nearest the mean, and keep it only where that improves. Groups are taken the latest
# first, and the groups still to come are left out of the worst. Port budgets count from the
# mean arrival, and the specification holds port registers within 50 ps of it. The input stage's
# gated tree (u_input.gclk1) splits its registers evenly rather than by place, so a few input
# registers 50 to 70 um from the rest hang on long leaf wires behind a split buffer and arrived
# 73 to 77 ps late by estimate. A level is tried only below the clock gate, whose output is weak.
proc advance_late_port_registers {clock limit buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    # Group the late port registers by leaf net, the latest group first
    set groups [dict create]
    set lateness [dict create]
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $ports [$inst getName]]} {
            continue
        }
        set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
        if {$offset > $limit} {
            set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
            dict lappend groups $net_name $pin
            if {![dict exists $lateness $net_name] || [dict get $lateness $net_name] < $offset} {
                dict set lateness $net_name $offset
            }
        }
    }
    set order {}
    dict for {net_name offset} $lateness {
        lappend order [list $net_name $offset]
    }
    set pending [dict create]
    dict for {net_name group} $groups {
        foreach pin $group {
            dict set pending [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }
    set added 0
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set net_name [lindex $entry 0]
        set group [dict get $groups $net_name]
        foreach pin $group {
            dict unset pending [[sta::sta_to_db_inst [$pin instance]] getName]
        }
        set leaf [$block findNet $net_name]
        # The nets above the leaf, through buffers only, below the clock gate or the clock port
        set upstream {}
        set net $leaf
        while {[llength $upstream] < 4} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set above ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set above [$iterm getInst]
                }
            }
            if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
                break
            }
            lappend upstream $net
        }
        if {![llength $upstream]} {
            continue
        }
        lassign [worst_port_offset $clock $ports $pending] before before_name
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $group {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        # The buffer, built in the database as the other tree edits are
        set name "clkport_${added}_$clock"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach pin $group {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        set best ""
        set best_offset $before
        foreach candidate $upstream {
            $input connect $candidate
            estimate_parasitics -placement
            lassign [worst_port_offset $clock $ports $pending] offset offset_name
            if {abs($offset) < abs($best_offset) - 1.0} {
                set best $candidate
                set best_offset $offset
            }
            $input disconnect
        }
        if {$best eq ""} {
            # No level helps: put the registers back on their leaf
            foreach pin $group {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $leaf
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            puts [format "cts: %d port registers of %s kept, worst port register %+.1f ps at %s" \
                $count $net_name $before $before_name]
            continue
        }
        $input connect $best
        # Remove the leaf buffer that the group leaves without loads
        set loads 0
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {!$loads && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            puts "cts: [$driver getName] left without loads, removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
        estimate_parasitics -placement
        puts [format "cts: %d port registers of %s fed from %s, worst port register from %+.1f to %+.1f ps" \
            $count $net_name [$best getName] $before $best_offset]
        incr added
    }
    global_connect
    estimate_parasitics -placement
    puts "cts: $added buffers added for late port registers"
    return $added
}
