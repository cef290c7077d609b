# Spare cell and fill check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project_dir/build/korat_shr/7_eco.odb"}]
source $project_dir/flow/spares.tcl
set failures 0

# Spares that a metal-only change uses, from its patch list
set used_spares {}
if {[info exists ::env(SPARES_USED)]} {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "spare"} {
            lappend used_spares [lindex $fields 1]
        }
    }
    close $handle
    if {![llength $used_spares]} {
        puts "check_spares: FAIL no spare in $::env(SPARES_USED)"
        exit 1
    }
}

# Targets of release 1.3
set reach_limit_um 25.0
set share_min_pct 1.0
set share_max_pct 3.0

proc verdict {key ok what} {
    global failures
    if {$ok} {
        puts "check_spares: PASS $key: $what"
    } else {
        puts "check_spares: FAIL $key: $what"
        incr failures
    }
}

proc give_up {message} {
    puts "check_spares: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    give_up "no database at $database"
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The group that the specification gives, kind by kind
    set expected [dict create]
    foreach mix $spare_rows_mix {
        foreach {kind count} $mix {
            dict incr expected $kind $count
        }
    }

    # Sort the cells: spares by group, logic, decap and plain fillers
    set groups [dict create]
    set logic_area 0.0
    set spare_area 0.0
    set decap_count 0
    set decap_area 0.0
    set filler_count 0
    set filler_area 0.0
    set row_cells [dict create]
    set spare_kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $name]
        if {[string match DECAP* $name]} {
            incr decap_count
            set decap_area [expr {$decap_area + $area}]
            continue
        }
        if {[string match FILLER* $name] || [$master getType] eq "CORE_SPACER"} {
            incr filler_count
            set filler_area [expr {$filler_area + $area}]
            continue
        }
        if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set logic_area [expr {$logic_area + $area}]
        set inst_name [$inst getName]
        if {[string match spare_* $inst_name]} {
            if {![regexp {^spare_g(\d+)_} $inst_name -> group]} {
                verdict spare_names 0 "$inst_name does not name its group"
                continue
            }
            set spare_area [expr {$spare_area + $area}]
            regexp {^(.*)_ASAP7_75t_\w+$} $name -> kind
            dict incr spare_kinds $kind
            dict lappend groups [scan $group %d] $inst
        }
    }
    puts "check_spares: $database"
    puts "check_spares: [dict size $groups] groups; spare cells by kind: $spare_kinds"

    # A full group holds every kind of the plan, ties every input of its cells to its own tie
    # cells, leaves every output open, and clocks its flip-flops from clk through buffers only
    set clock_net_name clk
    set full_boxes {}
    set tie_misses 0
    set open_misses 0
    set clock_misses 0
    set short_groups 0
    set used_groups {}
    set used_misses 0
    set used_found 0
    dict for {group insts} $groups {
        set kinds [dict create]
        set used_here 0
        foreach inst $insts {
            if {[$inst getName] in $used_spares} {
                incr used_here
            }
        }
        if {$used_here} {
            lappend used_groups [format g%02d $group]
        }
        set ties {}
        set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
        foreach inst $insts {
            regexp {^(.*)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> kind
            dict incr kinds $kind
            if {[string match TIE* $kind]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend ties [[$iterm getNet] getName]
                    }
                }
            }
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set full 1
        dict for {kind count} $expected {
            set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            if {$have < $count} {
                puts "check_spares: group $group has $have $kind of $count"
                set full 0
            }
        }
        foreach inst $insts {
            set master [$inst getMaster]
            if {[string match TIE* [$master getName]]} {
                continue
            }

            # A used spare drives a net with loads, and its inputs are judged by the change's proofs
            if {[$inst getName] in $used_spares} {
                incr used_found
                set driven 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                        set driven 1
                    }
                }
                if {!$driven} {
                    puts "check_spares: used spare [$inst getName] drives nothing"
                    incr used_misses
                }
                puts "check_spares: used [$inst getName] ([$master getName]) in group [format g%02d $group]"
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set pin "[$inst getName]/[$mterm getName]"
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        puts "check_spares: output $pin drives [$net getName]"
                        incr open_misses
                        set full 0
                    }
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    set source [spare_clock_source $iterm]
                    if {$source ne $clock_net_name} {
                        puts "check_spares: clock $pin comes from '$source', not from $clock_net_name through buffers"
                        incr clock_misses
                        set full 0
                    }
                    continue
                }
                if {$net eq "NULL" || [$net getName] ni $ties} {
                    puts "check_spares: input $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie cell of group $group"
                    incr tie_misses
                    set full 0
                }
            }
        }
        if {$full && !$used_here} {
            lappend full_boxes [list $x0 $y0 $x1 $y1]
        } elseif {!$used_here} {
            incr short_groups
        }
    }
    verdict spare_groups [expr {[llength $full_boxes] > 0 && $short_groups == 0}] \
        "[llength $full_boxes] full groups, [llength $used_groups] with spares in use, $short_groups not full otherwise"
    if {[llength $used_spares]} {
        verdict spare_used [expr {$used_found == [llength $used_spares] && $used_misses == 0}] \
            "[llength $used_spares] spares in use in groups [join $used_groups {, }], $used_found found, $used_misses driving nothing"
    }
    verdict spare_ties [expr {$tie_misses == 0}] "$tie_misses spare inputs off their group's tie cells"
    verdict spare_outputs [expr {$open_misses == 0}] "$open_misses spare outputs that drive a net"
    verdict spare_clock [expr {$clock_misses == 0}] "$clock_misses spare flip-flops not clocked from clk through buffers"

    # Distance from every site of the rows to the nearest full group (Manhattan, to the group's
    # outline). The nearest distance along a row is piecewise linear in x, so its maximum lies
    # at a segment end or where the rising side of one group meets the falling side of another.
    set worst 0
    set worst_at {}
    set window [expr {round(60.0 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sx0 [expr {[$box xMin] + 27.0}]
        set sx1 [expr {[$box xMax] - 27.0}]
        set near {}
        foreach group_box $full_boxes {
            lassign $group_box gx0 gy0 gx1 gy1
            set dy [expr {$y < $gy0 ? $gy0 - $y : ($y > $gy1 ? $y - $gy1 : 0)}]
            if {$dy <= $window} {
                lappend near [list $gx0 $gx1 $dy]
            }
        }
        if {![llength $near]} {
            set worst 1e18
            set worst_at [list [expr {$sx0 / $dbu}] [expr {$y / $dbu}]]
            continue
        }
        set candidates [list $sx0 $sx1]
        foreach a $near {
            lassign $a ax0 ax1 ady
            foreach b $near {
                lassign $b bx0 bx1 bdy
                # rising side of a (x > ax1): ady + x - ax1; falling side of b (x < bx0): bdy + bx0 - x
                set x [expr {($bdy - $ady + $bx0 + $ax1) / 2.0}]
                if {$x > $sx0 && $x < $sx1} {
                    lappend candidates $x
                }
            }
        }
        foreach x $candidates {
            set nearest 1e18
            foreach a $near {
                lassign $a ax0 ax1 ady
                set dx [expr {$x < $ax0 ? $ax0 - $x : ($x > $ax1 ? $x - $ax1 : 0)}]
                set nearest [expr {min($nearest, $dx + $ady)}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
        }
    }
    set worst_um [expr {$worst / double($dbu)}]
    set reach_text [format "every site of the rows within %.2f um of a full group (limit %.1f), farthest at (%.2f, %.2f)" \
        $worst_um $reach_limit_um {*}$worst_at]
    if {[llength $used_spares]} {
        # After a change the groups it used are no longer full, so the reach is given, not judged
        puts "check_spares: NOTE spare_reach: $reach_text, over the [llength $full_boxes] full groups left"
    } else {
        verdict spare_reach [expr {$worst_um <= $reach_limit_um}] $reach_text
    }

    # Spares' share of the logic cell area (every placed cell but taps, decap and fillers)
    set share [expr {100.0 * $spare_area / $logic_area}]
    verdict spare_share [expr {$share >= $share_min_pct && $share <= $share_max_pct}] [format \
        "spare cells %.1f um2 of %.1f um2 of logic cells, %.2f%% (target %.0f to %.0f%%)" \
        $spare_area $logic_area $share $share_min_pct $share_max_pct]

    # Decap in every gap where one fits: no run of plain fillers as wide as the narrowest decap
    set narrowest 1e18
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match DECAP* [$master getName]]} {
                set narrowest [expr {min($narrowest, [$master getWidth])}]
            }
        }
    }
    if {$narrowest == 1e18} {
        give_up "no decap master in the libraries of $database"
    }
    set wide_runs 0
    set widest_run 0
    dict for {y cells} $row_cells {
        set run_start ""
        set run_end ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 name
            if {[string match FILLER* $name]} {
                if {$run_start ne "" && $x0 == $run_end} {
                    set run_end $x1
                } else {
                    if {$run_start ne ""} {
                        set widest_run [expr {max($widest_run, $run_end - $run_start)}]
                        if {$run_end - $run_start >= $narrowest} { incr wide_runs }
                    }
                    set run_start $x0
                    set run_end $x1
                }
            } elseif {$run_start ne ""} {
                set widest_run [expr {max($widest_run, $run_end - $run_start)}]
                if {$run_end - $run_start >= $narrowest} { incr wide_runs }
                set run_start ""
            }
        }
        if {$run_start ne ""} {
            set widest_run [expr {max($widest_run, $run_end - $run_start)}]
            if {$run_end - $run_start >= $narrowest} { incr wide_runs }
        }
    }
    set filled [expr {$decap_area + $filler_area}]
    verdict decap_fill [expr {$decap_count > 0 && $wide_runs == 0}] [format \
        "%d decap cells, %.1f um2, %.1f%% of the filled area of %.1f um2; %d plain fillers; %d filler runs as wide as the narrowest decap (%.3f um), widest run %.3f um" \
        $decap_count $decap_area [expr {$filled > 0 ? 100.0 * $decap_area / $filled : 0}] $filled \
        $filler_count $wide_runs [expr {$narrowest / double($dbu)}] [expr {$widest_run / double($dbu)}]]
} message]} {
    give_up "stopped on an error: $message"
}

if {$failures} {
    puts "check_spares: FAIL $failures check(s)"
    exit 1
}
puts "check_spares: PASS"
