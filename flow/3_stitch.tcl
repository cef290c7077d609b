# Scan stitching

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 3_place

set block [ord::get_db_block]
set core_chains 15

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [source_port [$inst findITerm CLK]]
    switch -- $clock {
        clk { lappend core_flops [list $inst $x $y] }
        rng_clk { lappend ring_flops [list $inst $x $y] }
        default { error "stitch: [$inst getName] is clocked from '$clock'" }
    }
}
puts "stitch: [llength $core_flops] flops on clk, [llength $ring_flops] on rng_clk"

# Order one group down its west half and back up its east half, so that both ends lie north
proc serpentine {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -real -index 2 [lrange $flops $half end]]
    set order {}
    foreach flop [concat $down $up] {
        lappend order [lindex $flop 0]
    }
    return $order
}

# Move a synchronizer's first stage away from the chain end
proc safe_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![captures_crossing [lindex $chain $index]]} {
            set last [lindex $chain end]
            lset chain end [lindex $chain $index]
            lset chain $index $last
            return $chain
        }
    }
    error "stitch: every flop of a chain captures a crossing"
}

# Cut the core flops into balanced columns from west to east, one chain each
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
    lappend chains [safe_end [serpentine [lrange $core_flops $start [expr {$end - 1}]]]]
    set start $end
}
lappend chains [safe_end [serpentine $ring_flops]]

# Connect scan_in to the first flop, each QN to the next SI and the last QN to scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $net
        }
    }

    # Free scan_out from its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net
    puts "stitch: chain $chain has [llength [lindex $chains $chain]] flops"
}

# Buffer the scan ports where the chains now reach them.
# Every other port already has its buffer, and buffer_ports would add a second one at each output.
load_constraints
set held_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![regexp {^scan_(in|out)\[} [$bterm getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
buffer_ports -inputs -outputs
foreach net $held_nets {
    $net setDoNotTouch 0
}
set unbuffered [unbuffered_ports]
puts "stitch: [llength $unbuffered] data ports left without a buffer [lrange $unbuffered 0 9]"

# Buffer the new scan branches, since a chain end's functional net now also runs to its scan_out pin
estimate_parasitics -placement
repair_design
detailed_placement
report_worst_slack -max
report_tns

write_db $design_dir/3_stitch.odb
