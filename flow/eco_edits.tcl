# Edits of the routed layout

# Return the slow-corner clock arrival, in ps, at a database pin
proc routed_arrival {iterm clock} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
        error "no arrival of $clock at $name"
    }
    return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# Give a clock gate whose port registers arrive more than limit ps after the clock's mean a copy
# at each group of far loads on its post net, more than distance um from that net's driver. The
# copy, with copies of the buffers between the gate and its post net, is fed from the ungated
# tree net near the group whose arrival brings the group's registers nearest the mean. A gate
# whose registers lie in two clusters far apart cannot bring both near the mean, and the
# repeaters that its long post net needs make the far cluster later still. Arrivals are predicted
# from the routed ones, with the delays of the gate, its buffers and the stages below the far
# loads kept. Return the number of copies.
proc clone_far_clock_gates {clock limit distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$distance * $dbu}]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]

    # Find the gates above late port registers, and every register pin below each gate
    set late_gates {}
    set below [dict create]
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set gate [gate_above $iterm]
        if {$gate eq ""} {
            continue
        }
        dict lappend below [$gate getName] [list $iterm [expr {[dict get $corners slow] * 1e12}]]
        set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
        if {[dict exists $ports [[$iterm getInst] getName]] && $offset > $limit
                && [$gate getName] ni $late_gates} {
            lappend late_gates [$gate getName]
        }
    }

    # Collect the ungated tree nets, with their drivers' locations and arrivals
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [ungated_source $net] ne $clock} {
            continue
        }
        set driver ""
        set internal 1
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [expr {[regexp {^BUFx(12f|16f|24)_} $cell] ? $iterm : ""}]
            } elseif {![regexp {^(BUF|ICG)} $cell]} {
                set internal 0
            }
        }
        # Take only nets that a strong buffer drives and that feed the tree, not registers
        if {$driver ne "" && $internal} {
            lassign [$driver getAvgXY] found x y
            lappend tree_nets [list $net $x $y $driver]
        }
    }

    set cloned 0
    foreach gate_name $late_gates {
        set gate [$block findInst $gate_name]

        # Follow the gate's output through single buffers to its post net
        set post [[$gate findITerm GCLK] getNet]
        set driver [$gate findITerm GCLK]
        set chain {}
        while {1} {
            set loads {}
            foreach iterm [$post getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            lappend chain [[[lindex $loads 0] getInst] getMaster]
            set driver [[[lindex $loads 0] getInst] findITerm Y]
            set post [$driver getNet]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set gate_delay [expr {[routed_arrival $driver $clock] - [routed_arrival [$gate findITerm CLK] $clock]}]

        # Map each load of the post net to the registers below it
        set registers [dict create]
        foreach entry [dict get $below $gate_name] {
            lassign $entry iterm arrival
            set net [$iterm getNet]
            set load $iterm
            while {$net ne "NULL" && [$net getId] != [$post getId]} {
                set next "NULL"
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set load [[$other getInst] findITerm A]
                        set next [expr {$load eq "NULL" ? "NULL" : [$load getNet]}]
                    }
                }
                set net $next
            }
            if {$net ne "NULL"} {
                dict lappend registers [[$load getInst] getName] [list $iterm $arrival]
            }
        }

        # Group the far loads, each group within distance of its first load
        set groups {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
                continue
            }
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i 0] first first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                    lset groups $i end+1 [list $load $x $y]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list [list $load $x $y]]
            }
        }

        foreach group $groups {
            # Predict the registers' offsets from the mean for each tree net near the group
            set sum_x 0.0
            set sum_y 0.0
            set stages {}
            foreach member $group {
                lassign $member load x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set load_arrival [routed_arrival $load $clock]
                set load_name [[$load getInst] getName]
                if {[dict exists $registers $load_name]} {
                    foreach entry [dict get $registers $load_name] {
                        lappend stages [expr {[lindex $entry 1] - $load_arrival}]
                    }
                }
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {![llength $stages]} {
                continue
            }
            set best ""
            set best_worst 1e9
            foreach candidate $tree_nets {
                lassign $candidate net net_x net_y driver
                if {abs($net_x - $x) + abs($net_y - $y) > $reach} {
                    continue
                }
                set arrival [routed_arrival $driver $clock]
                set worst 0.0
                foreach stage $stages {
                    set offset [expr {$arrival + $gate_delay + $stage - $mean}]
                    set worst [expr {max($worst, abs($offset))}]
                }
                if {$worst < $best_worst} {
                    set best $net
                    set best_worst $worst
                }
            }
            if {$best eq "" || $best_worst >= $limit} {
                puts [format "eco: gate %s kept for %d far loads, no tree net brings them within %.1f ps" \
                    $gate_name [llength $group] $limit]
                continue
            }

            # Copy the gate, with every input but the clock on the original's nets
            set name "eco_clock_gate_$cloned"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set mterm [$iterm getMTerm]
                set pin_name [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin_name eq "CLK"} {
                    [$copy findITerm CLK] connect $best
                } elseif {$pin_name eq "GCLK"} {
                    [$copy findITerm GCLK] connect $output
                } elseif {[$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin_name] connect [$iterm getNet]
                }
            }
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED

            # Copy the buffers between the gate and its post net too
            set index 0
            foreach master $chain {
                set buffer [odb::dbInst_create $block $master "${name}_post_$index"]
                [$buffer findITerm A] connect $output
                set output [odb::dbNet_create $block "${name}_post_${index}_net"]
                $output setSigType CLOCK
                [$buffer findITerm Y] connect $output
                $buffer setLocation [expr {int($x)}] [expr {int($y)}]
                $buffer setPlacementStatus PLACED
                incr index
            }
            foreach member $group {
                set load [lindex $member 0]
                $load disconnect
                $load connect $output
            }
            puts [format "eco: gate %s copied as %s for %d far loads, fed from %s, predicted worst %.1f ps from the mean" \
                $gate_name $name [llength $group] [$best getName] $best_worst]
            incr cloned
        }
    }
    return $cloned
}

# Return the slow-corner clock arrival, in ps, at a pin, after timing the latest edit
proc updated_arrival {pin clock} {
    sta::worst_slack -max -corner slow
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# Give the clock buffers below the tree's trunk and H levels, other than those of this ECO, the
# next smaller size where that keeps the slew at their loads under limit ps at SS and moves their
# output's arrival by at most shift ps. Return the number of buffers resized.
proc downsize_light_clock_buffers {clock limit shift} {
    set block [ord::get_db_block]
    set scene [sta::find_scene slow]
    set smaller [dict create BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
        BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L]
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(clkpost|clkdrive|clkleaf|clkport|clksplit)_} $name] || ![dict exists $smaller $master]} {
            continue
        }
        set output [get_pins $name/Y]
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set before [updated_arrival $output $clock]
        replace_cell $name [dict get $smaller $master]
        set after [updated_arrival $output $clock]
        set slew 0.0
        foreach pin $loads {
            set slew [expr {max($slew, [pin_slew $pin $scene])}]
        }
        if {$slew > $limit || abs($after - $before) > $shift} {
            replace_cell $name $master
            continue
        }
        incr resized
    }
    return $resized
}
