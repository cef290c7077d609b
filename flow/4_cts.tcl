# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_corners 3_stitch
load_constraints
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock.
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so they join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [ungated_source [$pin getNet]]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins set aside"

# Build one tree per clock with BUFx12 buffers, with clock wires estimated on M5.
# The tree builder clusters sinks only in trees of over 200 registers, and splits smaller ones
# by its H-tree alone until a leaf falls under the fanout limit. At the limit of 24, the input
# stage's gated trees (u_input.gclk1 to gclk3, 48 to 102 registers over up to 43 x 92 um) stopped
# at 11 to 17 registers a leaf, spread over up to 41 x 39 um, and the routed layout read 76 ps of
# clock-pin slew at TT there. A limit of 10 while the tree is built takes those trees a level
# further, and the clusters of the large trees stay at 6 registers within 20 um. A limit of 6 took
# them another level, to 3 to 5 registers a leaf, but held 3,283 clock buffers, and the clock
# network drew 16.8 mW in the routed layout against 9.3 mW before: at the tree stage, the limit of
# 10 takes the clock power from 10.1 to 7.2 mW by estimate (run 18). Note that under a fanout limit
# the builder splits the sinks evenly, so a far register can still join a distant leaf: the slow
# leaves are split and the late port registers advanced below. The clock gates are clustered six
# to a leaf of the gate tree.
set_max_fanout 10 [current_design]
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 6 \
    -sink_clustering_max_diameter 20 \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L \
    -macro_clustering_size 6 \
    -balance_levels \
    -repair_clock_nets
set_max_fanout 24 [current_design]

# Bring the trees' levels to their loads
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion built
report_port_skew built
relocate_tree_buffers 10.0
detailed_placement
estimate_parasitics -placement
report_insertion relocated
report_port_skew relocated

# Collect the leaf buffers that clock registers straight from the tree, outside any clock gate
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[string match BUFx12* [$master getName]]} {
                set driver [$iterm getInst]
            }
        } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0} {
        set clock [ungated_source $net]
        if {$clock ne ""} {
            lappend leaves [list $driver $clock]
        }
    }
}
puts "cts: [llength $leaves] ungated leaf buffers"

# Give each SRAM a leaf buffer of its own beside its clock pin, fed like the nearest leaf buffer.
# The SRAM then sees the registers' arrival without a long leaf wire, since its pins sit at the
# macro edge, away from the register clusters.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach {pin clock} $sram_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf driver leaf_clock
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_clock eq $clock && $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no $clock leaf found for [[$pin getInst] getName]"
    }
    set sram [$pin getInst]
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$sram getBBox]
    if {$pin_x <= [$macro_box xMin] + ([$macro_box xMax] - [$macro_box xMin]) / 2} {
        set x [expr {$pin_x - 3 * $dbu}]
    } else {
        set x [expr {$pin_x + 3 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s, fed like %s at %.1f um" [$sram getName] $name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# Time the tree with clock wires on M5 once more, since the platform's RC set restores 51 ohm/um
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion tree
report_port_skew tree
report_clock_pin_slew tree

# Trim the surplus delay buffers of the latency balancer.
# It delays many clock-gate branches and the ungated registers past the earliest gated branches,
# which spreads the arrivals by about 120 ps at the slow corner.
trim_delay_buffers clk 5.0

# Delay the early clock-gate branches up to the upper quartile of the gated arrivals.
# The latency balancer leaves them up to 40 ps ahead, which costs hold buffers on scan shift paths.
pad_gated_branches clk 8.0 17.0
detailed_placement

# Split the leaves whose far registers still read a slow clock-pin slew.
# Under the fanout limit the builder divides a gated tree's sinks evenly rather than by place,
# so a leaf of the fixed RTL's input stage ran from one register to another 100 um away
# (clknet_4_12_0_u_input.gclk2, 98.9 ps at SS by estimate). A buffer at the centre of each
# group of slow pins within 20 um brings them under 45 ps at SS by estimate, which leaves room
# for the routed wires against the specification's 60 ps at TT.
split_slow_leaves 45.0 20.0 BUFx12f_ASAP7_75t_L
detailed_placement
report_clock_pin_slew split

# Bring the late port registers back toward the mean, from which port budgets count
advance_late_port_registers clk 25.0 BUFx12f_ASAP7_75t_L
detailed_placement
report_port_skew advanced

# Read the constraints again, so that port budgets count from the mean clock arrival
load_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners trimmed
report_insertion trimmed
report_port_skew trimmed
report_clock_skew

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, with the slow corner binding, then hold, with the fast corner binding.
# The hold margin covers the difference to extracted parasitics and to flat timing at the chip.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 15 -verbose

# Legalize the new buffers and resized cells, and tie their supply pins
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners repaired
report_insertion repaired
report_port_skew repaired
report_clock_pin_slew repaired
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $design_dir/4_cts.odb
