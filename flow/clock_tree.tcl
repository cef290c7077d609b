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
# mean arrival, and the specification holds port registers within 50 ps of it. A level is tried
# only below the clock gate.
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

# Feed a clock gate whose port registers still arrive more than limit ps after the clock's mean
# from a level of the tree above its own clock net, the level that brings the worst port register
# nearest the mean, and keep it only where that improves. A gate in front of a port interface
# adds its own delay to every register behind it, which the levels below the gate cannot take out.
proc advance_late_clock_gates {clock limit} {
    set block [ord::get_db_block]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set moved 0
    set tried [dict create]
    while {1} {
        estimate_parasitics -placement
        lassign [worst_port_offset $clock $ports] worst worst_name
        if {$worst <= $limit || $worst_name eq ""} {
            break
        }
        # The clock gate above the worst port register, through buffers only
        set net [[[$block findInst $worst_name] findITerm CLK] getNet]
        set gate ""
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set cell [[$driver getMaster] getName]
            if {[string match ICG* $cell]} {
                set gate $driver
                break
            }
            if {![string match BUF* $cell]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$gate eq "" || [dict exists $tried [$gate getName]]} {
            break
        }
        dict set tried [$gate getName] 1
        # The nets above the gate's clock net, through buffers only
        set input [$gate findITerm CLK]
        set own [$input getNet]
        set upstream {}
        set net $own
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
            lappend upstream $net
        }
        set best ""
        set best_offset $worst
        foreach candidate $upstream {
            $input disconnect
            $input connect $candidate
            estimate_parasitics -placement
            lassign [worst_port_offset $clock $ports] offset offset_name
            if {abs($offset) < abs($best_offset) - 1.0} {
                set best $candidate
                set best_offset $offset
            }
        }
        $input disconnect
        if {$best eq ""} {
            $input connect $own
            puts [format "cts: clock gate %s kept on %s, worst port register %+.1f ps at %s" \
                [$gate getName] [$own getName] $worst $worst_name]
            continue
        }
        $input connect $best
        puts [format "cts: clock gate %s fed from %s, worst port register from %+.1f to %+.1f ps" \
            [$gate getName] [$best getName] $worst $best_offset]
        incr moved
    }
    estimate_parasitics -placement
    puts "cts: $moved clock gates fed from a higher level for late port registers"
    return $moved
}

# Give each group of clock-network pins that reads more than limit ps of slew at a corner a
# repeater of its own, halfway between the net's driver and the group's centre. Pins join a group
# within reach um of its first pin. Nets driven from a port are left to the port's driver.
# Return the number of repeaters.
proc split_slow_tree_pins {corner limit reach buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scene [sta::find_scene $corner]
    set groups [dict create]
    foreach pin [clock_network_pins] {
        if {[pin_slew $pin $scene] <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[llength [[$iterm getNet] getBTerms]]} {
            continue
        }
        set net [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        set placed 0
        set net_groups [expr {[dict exists $groups $net] ? [dict get $groups $net] : {}}]
        for {set i 0} {$i < [llength $net_groups]} {incr i} {
            lassign [lindex $net_groups $i 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach * $dbu} {
                lset net_groups $i end+1 [list $x $y [get_full_name $pin]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend net_groups [list [list $x $y [get_full_name $pin]]]
        }
        dict set groups $net $net_groups
    }
    set added 0
    dict for {net net_groups} $groups {
        set driver_x ""
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found driver_x driver_y
            }
        }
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
            set x [expr {$sum_x / [llength $names]}]
            set y [expr {$sum_y / [llength $names]}]
            if {$driver_x ne ""} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins $names \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name eco_clock_ -net_name eco_clock_net_
            [[sta::sta_to_db_pin [get_pins [lindex $names 0]]] getNet] setSigType CLOCK
            puts "eco: $net given a repeater for [llength $names] pins over $limit ps"
            incr added
        }
    }
    return $added
}
