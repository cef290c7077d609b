# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_build.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_corners 3_stitch
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock.
# Each gets a leaf of its own beside its pin once the registers' leaves are built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [ungated_source [$pin getNet]]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins set aside"

# Leaf groups and cell sizes
set leaf_count 24
set leaf_span 36.0
set leaf_sizes {4 BUFx4f_ASAP7_75t_L 10 BUFx6f_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L}
set gate_cell ICGx2_ASAP7_75t_R
set post_sizes {1 BUFx6f_ASAP7_75t_L 2 BUFx12f_ASAP7_75t_L 1000 BUFx24_ASAP7_75t_L}
set driver_sizes {2 BUFx6f_ASAP7_75t_L 4 BUFx12f_ASAP7_75t_L 1000 BUFx16f_ASAP7_75t_L}
set level_cells {BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_cell BUFx16f_ASAP7_75t_L
set match_cell BUFx2_ASAP7_75t_L
set tree_levels 5
set leaf_index 0

# Give each clock gate its own leaves, and place it at their centre
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gated_leaves 0
set gate_drivers 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set leaves [build_leaves $gated_net $leaf_count $leaf_span clkleaf]
    incr gated_leaves [llength $leaves]
    incr gate_drivers [llength [build_driver_level $gated_net clkdrive]]
    move_to_loads $gate
    build_post_buffer $gate clkpost
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
}
puts "cts: [llength $gates] clock gates with $gated_leaves leaf buffers and $gate_drivers buffers between gate and leaves"

# Group the ungated registers into leaves.
# The clock gates come off the clock net first and join the top tree with the leaves.
set top_sinks {}
foreach gate $gates {
    set pin [$gate findITerm CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: clock gate [$gate getName] is not clocked by clk"
    }
    lappend top_sinks $pin
    $pin disconnect
}
set clock_net [$block findNet clk]
$clock_net setSigType CLOCK
set ungated [build_leaves $clock_net $leaf_count $leaf_span clkleaf]
puts "cts: [llength $ungated] leaf buffers for the ungated registers of clk"

# Give each SRAM a leaf buffer beside its clock pin
foreach {pin clock} $sram_clock_pins {
    if {$clock ne "clk"} {
        error "cts: [[$pin getInst] getName] is not clocked by clk"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set sram [$pin getInst]
    set macro_box [$sram getBBox]
    if {$pin_x <= [$macro_box xMin] + ([$macro_box xMax] - [$macro_box xMin]) / 2} {
        set x [expr {$pin_x - 3 * $dbu}]
    } else {
        set x [expr {$pin_x + 3 * $dbu}]
    }
    set buffer [clock_buffer BUFx12f_ASAP7_75t_L "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]" $x $pin_y]
    $pin connect [clock_output $buffer]
    [$buffer findITerm A] connect $clock_net
    lappend ungated $buffer
}

# Build the top tree as an H-tree over the core, each branch point driving the two below it
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set levels [htree_levels $core_x0 $core_y0 $core_x1 $core_y1 $tree_levels]
set tree_nodes {}
set parents {}
for {set level 0} {$level <= $tree_levels} {incr level} {
    set buffers {}
    set index 0
    foreach point [lindex $levels $level] {
        lassign $point x y
        set buffer [clock_buffer [lindex $level_cells $level] clktree_${level}_$index [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
        if {$level > 0} {
            # A branch of over 60 um gets a repeater halfway, so that its far end keeps a sharp edge
            set parent [lindex $parents [expr {$index / 2}]]
            lassign [lindex $levels [expr {$level - 1}] [expr {$index / 2}]] parent_x parent_y
            set driver $parent
            if {abs($x - $parent_x) + abs($y - $parent_y) > 60.0} {
                set driver [clock_buffer BUFx16f_ASAP7_75t_L clktree_${level}_${index}_repeater \
                    [expr {int(($x + $parent_x) / 2 * $dbu)}] [expr {int(($y + $parent_y) / 2 * $dbu)}]]
                [$driver findITerm A] connect [clock_output $parent]
            }
            [$buffer findITerm A] connect [clock_output $driver]
        }
        lappend buffers $buffer
        incr index
    }
    lappend tree_nodes $buffers
    set parents $buffers
}

# Feed the ungated leaves near each tap through a buffer that stands in for a clock gate, so
# that every register has four stages below the top tree, as a gated one has
set region_leaves [dict create]
foreach leaf $ungated {
    lassign [$leaf getLocation] x y
    dict lappend region_leaves [nearest_point [lindex $levels end] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $leaf
}
set match_index 0
dict for {tap leaves} $region_leaves {
    set pins {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend pins [list $leaf $x $y]
    }
    lassign [pins_centre $pins] x y
    set match [clock_buffer $match_cell clkmatch_[incr match_index] $x $y]
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [clock_output $match]
    }
    build_driver_level [clock_output $match] clkdrive
    build_post_buffer $match clkpost
    lappend top_sinks [$match findITerm A]
}
puts "cts: $match_index buffers in place of clock gates above the ungated leaves"

# Hang every gate and stand-in on its nearest tap. A tap with over 12 of them gets a twin from
# the same branch point, and each takes the half of the sinks on its side at their centre.
foreach pin $top_sinks {
    lassign [[$pin getInst] getLocation] x y
    set tap [lindex $tree_nodes end [nearest_point [lindex $levels end] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    $pin connect [clock_output $tap]
}
set twins 0
set tap_index 0
foreach tap [lindex $tree_nodes end] {
    set net [clock_output $tap]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [list $iterm $x $y]
        }
    }
    if {[llength $pins] > 12} {
        lassign [split_pins $pins 1] half other
        lassign [pins_centre $other] x y
        set twin [clock_buffer [[$tap getMaster] getName] clktree_${tree_levels}_${tap_index}_twin $x $y]
        [$twin findITerm A] connect [[$tap findITerm A] getNet]
        foreach pin $other {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect [clock_output $twin]
        }
        lassign [pins_centre $half] x y
        $tap setLocation [expr {$x - [[$tap getMaster] getWidth] / 2}] [expr {$y - [[$tap getMaster] getHeight] / 2}]
        lset tree_nodes end [concat [lindex $tree_nodes end] [list $twin]]
        incr twins
    }
    incr tap_index
}
puts "cts: $twins taps doubled"

# Bring the clock from its port at the north edge down to the centre of the tree.
# A small buffer takes the port, since the port's own driver is weak, and repeaters stand at
# most 50 um apart on the way.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / double($dbu)}]
set root_y [expr {$core_y1 - 1.0}]
lassign [lindex $levels 0 0] centre_x centre_y
set distance [expr {abs($root_x - $centre_x) + abs($root_y - $centre_y)}]
set steps [expr {int(ceil($distance / 50.0))}]
set net $clock_net
for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$root_x + ($centre_x - $root_x) * $step / double($steps)}]
    set y [expr {$root_y + ($centre_y - $root_y) * $step / double($steps)}]
    set cell [expr {$step == 0 ? "BUFx6f_ASAP7_75t_L" : $trunk_cell}]
    set buffer [clock_buffer $cell clktrunk_$step [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    [$buffer findITerm A] connect $net
    set net [clock_output $buffer]
}
[[lindex $tree_nodes 0 0] findITerm A] connect $net
puts "cts: trunk of $steps buffers from the clk port to the centre at ([format %.1f $centre_x], [format %.1f $centre_y]) um"

# Feed the late branches from higher up the tree.
# A clock gate whose registers are spread wide has long wires below it, and arrives late.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
for {set round 1} {$round <= 2} {incr round} {
    size_tree_nodes [concat {*}[lrange $tree_nodes 2 end]]
    estimate_parasitics -placement
    puts "cts: balance round $round, [balance_sinks clk $top_sinks $tree_levels] sinks fed from higher up"
}
set removed [remove_idle_branches]
size_tree_nodes [concat {*}[lrange $tree_nodes 2 end]]
puts "cts: $removed tree buffers without loads removed"

# The ring clock: a small buffer at its port, and a BUFx16f at the centre of the leaves
set ring_net [$block findNet rng_clk]
$ring_net setSigType CLOCK
set ring_leaves [build_leaves $ring_net $leaf_count $leaf_span clkring]
set pins {}
foreach leaf $ring_leaves {
    lassign [$leaf getLocation] x y
    lappend pins [list $leaf $x $y]
}
lassign [pins_centre $pins] x y
set ring_branch [clock_buffer BUFx16f_ASAP7_75t_L clkring_branch $x $y]
foreach leaf $ring_leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [clock_output $ring_branch]
}
set port_box [[$block findBTerm rng_clk] getBBox]
set ring_root [clock_buffer BUFx6f_ASAP7_75t_L clkring_root \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {int(($core_y1 - 1.0) * $dbu)}]]
[$ring_branch findITerm A] connect [clock_output $ring_root]
[$ring_root findITerm A] connect $ring_net
puts "cts: [llength $ring_leaves] leaf buffers for rng_clk"

global_connect
detailed_placement

# Time the tree with clock wires on M5, since the platform's RC set restores 51 ohm/um
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion tree
report_port_skew tree
report_clock_pin_slew tree
report_gate_balance clk tree
report_tree_pin_slew tree

# Stop here when only the tree is tried
if {[info exists ::env(CTS_TREE_ONLY)]} {
    write_db $design_dir/4_tree.odb
    exit
}

# Split the leaves whose far registers still read a slow clock-pin slew.
# A buffer at the centre of each group of slow pins within 20 um brings them under 45 ps at SS by
# estimate, which leaves room for the routed wires against the specification's 60 ps at TT.
split_slow_leaves 45.0 20.0 BUFx12f_ASAP7_75t_L
detailed_placement
report_clock_pin_slew split

# Bring the late port registers back toward the mean, from which port budgets count.
# Where a clock gate's own delay still leaves them late, feed the gate from higher up the tree.
# The limit of 30 ps at SS leaves room for the 15 ps by which routed clock wires read later.
advance_late_port_registers clk 25.0 BUFx12f_ASAP7_75t_L
advance_late_clock_gates clk 30.0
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
