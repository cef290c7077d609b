# Timing ECO

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
load_corners 6_final
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $design_dir/reports

# Annotate both corners with the parasitics that 6_final extracted.
# Extracting here instead would drop the router's patches from the database that is routed again.
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_final.spef
}

# Read the constraints again, so that the port budgets count from the extracted mean clock
# arrival. Read before the parasitics, they counted from an arrival without wires, and a scan
# input's hold read 8.2 ps where sign-off read -2.9 ps.
load_constraints
set_propagated_clock [all_clocks]
report_corners before

# Take the fillers out, so that new and resized cells find room
remove_fillers

# Return a signature of each signal net: its pins with their masters, locations and orientations
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Return the master of every cell, by name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize only the cells that are new or resized since the routed masters were recorded, and
# count them by the kind that their names give
proc legalize_changed {routed_masters} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set new_cells 0
    set resized_cells 0
    set kinds [dict create port 0 clock 0 hold 0 repair 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_masters $name]} {
            if {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
                incr resized_cells
            }
            continue
        }
        incr new_cells
        if {[regexp {^(input|output)[0-9]+$} $name]} {
            dict incr kinds port
        } elseif {[regexp {^(clk|clkbuf|eco_clock_)} $name]} {
            dict incr kinds clock
        } elseif {[regexp {^(hold|eco_hold_)} $name]} {
            dict incr kinds hold
        } else {
            dict incr kinds repair
        }
    }
    set removed_cells [expr {[dict size $routed_masters] + $new_cells - [llength [$block getInsts]]}]
    puts "eco: $new_cells cells added, $resized_cells resized, $removed_cells removed"
    puts "eco: new cells by kind, [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]"
}

# Route the changed nets globally, then every signal net in detail, fill the rows, and write the
# database, the DEF and the netlist. Return the number of routing violations.
# Rerouting only the changed nets and their neighbours stopped twice on DRT-1231 (a pin without
# access point, u_fetch.s4_start[3][0]/SE) in run 14, because the router's later passes rip up
# untouched nets near the new cells. With every wire destroyed and the guides kept, the block is
# routed once more with pin access found for every cell.
proc route_changed {routed_nets label} {
    global design_dir fill_cells
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_signatures] {
        if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_$label.rpt
    set all_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr all_nets
    }
    puts "eco: $rerouted changed nets, and the wires of all $all_nets signal nets destroyed"

    set_thread_count $::env(NUM_CORES)
    detailed_route \
        -output_drc $design_dir/reports/${label}_drc.rpt \
        -save_guide_updates \
        -verbose 1
    set report [open $design_dir/reports/${label}_drc.rpt]
    set drc_count [llength [lsearch -all [split [read $report] "\n"] "violation type:*"]]
    close $report
    puts "eco: $drc_count violations after detailed route"
    check_antennas

    filler_placement $fill_cells
    global_connect
    check_placement

    write_db $design_dir/7_eco.odb
    write_def $design_dir/7_eco.def
    write_verilog -remove_cells $fill_cells $design_dir/7_eco.v
    return $drc_count
}

# Extract once and annotate both corners, as 6_final does
proc extract_both_corners {} {
    global design_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $design_dir/7_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $design_dir/7_eco.spef
    }
}

# Record the cells and nets as routed
set routed_masters [cell_masters]
set routed_nets [net_signatures]
puts "eco: [dict size $routed_masters] cells and [dict size $routed_nets] signal nets without fill"

# Repair hold at the fast corner, and setup at the slow corner only where it misses.
# The margins cover the wires of the new nets, which are known only after extraction. Hold
# keeps 12 ps, because flat timing at the chip reads hold inside a block 4 to 6 ps worse.
set hold_margin 12.0
set setup_margin 5.0
global_route -start_incremental

# Report the data ports without a buffer. Placement and scan stitching buffer every one, so the
# ECO adds none, and sign-off's electrical check judges the result.
set unbuffered [unbuffered_ports]
puts "eco: [llength $unbuffered] data ports without a buffer, no port buffer added [lrange $unbuffered 0 9]"

# Copy a clock gate whose port registers lie far from it, ahead of the repeaters.
# Placement put part of u_input's stage-1 registers 100 um from their gate, and the repeaters of
# that long gated net made them 51 ps late at SS in run 29, against the specification's 50 ps.
report_port_skew routed
set copies [clone_far_clock_gates clk 35.0 60.0]
puts "eco: $copies clock gates copied for far port registers"

# Give the far loads of slow clock nets a repeater, ahead of hold repair, which sees the delay.
# A clock gate whose registers spread wide leaves its drivers on long wires, which the router
# takes partly on M2 and M3, so a few pins of the tree read more than the specification's 60 ps
# of slew at TT on the routed layout. A limit of 50 ps at SS leaves room at TT.
set repeaters [split_slow_tree_pins slow 50.0 20.0 BUFx12f_ASAP7_75t_L]
puts "eco: $repeaters clock repeaters for slow clock-network pins"
report_corners clock_repeaters

# Give lightly loaded clock buffers the next smaller size, ahead of hold repair.
# Revision 1's clock network drew 8.01 mW in run 29, against the release's own limit of 8.0 mW.
# A limit of 40 ps at SS keeps their loads well under the specification's 60 ps at TT, and a
# shift of at most 2 ps at each buffer keeps the port registers near the mean.
set downsized [downsize_light_clock_buffers clk 40.0 2.0]
puts "eco: $downsized clock buffers given a smaller size"
report_corners clock_downsized

repair_timing -hold -hold_margin $hold_margin -verbose
if {[sta::worst_slack -max -corner slow] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}
report_corners repaired

# Delay each endpoint that repair_timing left below the margin with a buffer beside its pin.
# repair_timing can leave a few endpoints behind (RSZ-0064), so each of them gets a buffer of its own.
set hold_buffer BUFx2_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    foreach path $paths {
        set pin [$path pin]
        set pin_name [get_full_name $pin]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin_name \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_ -net_name eco_hold_net_
        puts [format "eco: %s at %.1f ps, now on %s" $pin_name [sta::time_sta_ui [$path slack]] \
            [[[sta::sta_to_db_pin $pin] getNet] getName]]
        incr added
    }
}
puts "eco: $added hold buffers inserted by hand"
report_corners buffered

# Legalize the new and resized cells, route, and extract
legalize_changed $routed_masters
source [file join [file dirname [info script]] fill.tcl]
set drc_count [route_changed $routed_nets 7_eco]
extract_both_corners
report_corners routed_once
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffer the nets that the new routes left over a slew or capacitance limit, repair hold once
# more, and route again. flow/7_eco_timing.tcl extracts and times the result in a session of its
# own, since timing it again in this session stopped OpenROAD on an assertion in its timing graph.
# The detailed routes differ from those of 5_route, so a net's coupling can grow. In run 29 the
# net of u_regs.cfg_height[12] went from 9.7 to 23 fF, and its QN pin from 174 to 345 ps of slew
# at SS, against 320 ps. Only the extracted wires show such a net.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $misses slew and capacitance misses on the extracted layout"
if {$misses > 0 && $drc_count == 0} {
    remove_fillers
    set routed_masters [cell_masters]
    set routed_nets [net_signatures]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    report_corners repaired_again
    legalize_changed $routed_masters
    set drc_count [route_changed $routed_nets 7_eco_second]
}

if {$drc_count > 0} {
    error "eco: $drc_count routing violations left, see reports/7_eco_drc.rpt and reports/7_eco_second_drc.rpt"
}
