# Worst setup slack by unit

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$project_dir/build/platform/asap7_m7"}]
set database [expr {[info exists ::env(SLACK_DB)] ? $::env(SLACK_DB) : "$project_dir/build/korat_shr/7_eco.odb"}]
set parasitics [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : "$project_dir/build/korat_shr/7_eco.spef"}]
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}

# Units by the prefixes of their registers, as in the specification's unit table
set units {
    "Input"                {u_input}
    "Grid builder"         {u_grid}
    "Fetch"                {u_fetch}
    "Lane 0"               {u_upsample0 u_gain0 u_apply0}
    "Lane 1"               {u_upsample1 u_gain1 u_apply1}
    "Gain limiter"         {u_gain_limit}
    "Pixel delay lines"    {u_delay_pixels u_delay_log u_delay_side_a u_delay_side_b u_delay_grid_valid}
    "Output"               {u_output}
    "Register file"        {u_regs}
    "Ring and resets"      {u_ring u_ring_reset u_core_reset}
}

foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        puts "unit_slack: FAIL no file $path"
        exit 1
    }
}

# Read the slow corner, the functional constraints and the parasitics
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
read_db $database
read_sdc $project_dir/flow/korat_shr_func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Take the worst slack at the data pins of each unit's registers
set block [ord::get_db_block]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^([a-z_0-9]+)\.} $name -> prefix]} {
        continue
    }
    dict lappend registers $prefix $name
}
puts [format "%-20s %10s %12s  %s" unit registers "slack (ps)" "worst register"]
foreach {unit prefixes} $units {
    set worst 1e9
    set worst_name ""
    set count 0
    foreach prefix $prefixes {
        if {![dict exists $registers $prefix]} {
            continue
        }
        foreach name [dict get $registers $prefix] {
            set slack [get_property [get_pins "$name/D"] slack_max]
            incr count
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
                set worst_name $name
            }
        }
    }
    if {$count == 0} {
        puts "unit_slack: FAIL no registers found for $unit"
        exit 1
    }
    puts [format "%-20s %10d %12.1f  %s" $unit $count $worst $worst_name]
}
