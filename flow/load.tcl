# Stage set-up

set design_dir $::env(DESIGN_DIR)
set platform_dir $::env(PLATFORM_DIR)
set project_dir $::env(PROJECT_DIR)
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}

# Zones from south to north, in um
set ring_zone_height 10.0
set grid_zone_height 170.0
set macro_halo 2.0

# Read the slow-corner views and a stage database
proc load_stage {stage} {
    global design_dir platform_dir project_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} {
                read_liberty $lib
            }
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_db $design_dir/$stage.odb
    puts "load: $stage.odb with [llength [[ord::get_db_block] getInsts]] instances"
}

# Read the functional constraints with scan_en left free, so that shift paths get hold repair.
# The enable changes only between shift and capture, so its setup is not repaired against the
# 1 GHz clock here. The shift mode, which leaves it free, times its setup and hold under its
# 4.5 ns budget at sign-off, and placement rebuilds its fan-out as a tree for that budget.
proc load_constraints {} {
    global project_dir platform_dir
    read_sdc $project_dir/flow/korat_shr_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_max_fanout 24 [current_design]
    source $platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Core box in um as {x0 y0 x1 y1}
proc core_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Zone bounds in um as a dict of {y0 y1}
proc zones {} {
    global ring_zone_height grid_zone_height
    lassign [core_box] x0 y0 x1 y1
    set ring_bottom [expr {$y1 - $ring_zone_height}]
    set grid_bottom [expr {$ring_bottom - $grid_zone_height}]
    set lane_boundary [expr {($y0 + $grid_bottom) / 2.0}]
    return [dict create lane1 [list $y0 $lane_boundary] lane0 [list $lane_boundary $grid_bottom] \
                grid [list $grid_bottom $ring_bottom] ring [list $ring_bottom $y1]]
}

# Return the signal ports whose net meets anything other than a single buffer.
# Clock sources and ports that drive nothing yet (scan_in before stitching) are left out.
proc unbuffered_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        if {[llength $iterms] > 1 || [llength [$net getBTerms]] > 1
                || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}
