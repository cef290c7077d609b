# Clock network power at the sign-off activity

set platform_dir $::env(PLATFORM_DIR)
set project_dir $::env(PROJECT_DIR)
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set report_file $::env(POWER_REPORT)
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}

proc fail {message} {
    puts "clock_power: FAIL $message"
    exit 1
}
foreach file [list $database $activity] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}

# Typical views, as the sign-off power run reads them
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $project_dir/flow/korat_shr_func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics where the layout is routed, else placement estimates with clock wires on M5
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
}

# Apply the workload activity of the sign-off power run
namespace eval ::so {}
source $activity

# Find the clock network cells and, for each, the clock gate or port above it
set block [ord::get_db_block]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [[sta::sta_to_db_inst [$pin instance]] getName] $pin
        set sta_inst([[sta::sta_to_db_inst [$pin instance]] getName]) [$pin instance]
    }
}
proc source_of {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "instance $inst_name not found in the database"
    }
    set depth 0
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list "" $depth]
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $depth]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $depth]
        }
        incr depth
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list [$driver getName] $depth]
        }
        set inst $driver
    }
}

proc is_gate {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]}]
}

# Give the unannotated pins of each clock net the activity of its gate's output or its port
set annotated 0
set unknown 0
dict for {inst_name output} $clock_cells {
    set net [$output net]
    if {$net eq "NULL"} {
        continue
    }
    lassign [source_of $inst_name] source depth
    set cell [[[$block findInst $inst_name] getMaster] getName]
    if {[string match ICG* $cell]} {
        set key "[string map {\\ {}} $inst_name].GCLK"
    } elseif {[is_gate $source]} {
        set key "[string map {\\ {}} $source].GCLK"
    } else {
        set key $source
    }
    if {![info exists ::so::activity($key)]} {
        incr unknown
        continue
    }
    foreach pin [get_pins -of_objects $net] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($key)
            incr annotated
        }
    }
}

# Power of each clock cell, with its output net's pin and wire capacitance
proc net_caps {net} {
    if {$net eq "NULL"} {
        return {0.0 0.0}
    }
    set scene [sta::cmd_scene]
    set pin_cap [$net pin_capacitance $scene max]
    return [list $pin_cap [expr {[$net capacitance $scene max] - $pin_cap}]]
}
set scene [sta::cmd_scene]
set rows [dict create]
set total {0.0 0.0 0.0 0.0}
set pin_switching 0.0
set wire_switching 0.0
set buffers [dict create]
dict for {inst_name output} $clock_cells {
    set inst $sta_inst($inst_name)
    set cell [get_property $inst ref_name]
    lassign [source_of $inst_name] source depth
    set net [$output net]
    set registers 0
    set loads [expr {$net eq "NULL" ? {} : [get_pins -of_objects $net -filter {direction == input}]}]
    foreach pin $loads {
        set load [$pin instance]
        if {[string match SDF* [get_property $load ref_name]] || [string match DFF* [get_property $load ref_name]]} {
            incr registers
        }
    }
    if {[string match ICG* $cell]} {
        set kind "clock gate"
    } elseif {$registers} {
        set kind [expr {[is_gate $source] ? "gated leaf" : "ungated leaf"}]
    } else {
        set kind [expr {[is_gate $source] ? "gated branch" : "trunk"}]
    }
    if {[regexp {^delaybuf_} $inst_name]} {
        set kind "balancer delay"
    } elseif {[regexp {^clkpad_} $inst_name]} {
        set kind "gate pad"
    }
    set power [sta::instance_power $inst $scene]
    lassign $power internal switching leakage sum
    lassign [net_caps $net] pin_cap wire_cap
    if {$pin_cap + $wire_cap > 0} {
        set pin_switching [expr {$pin_switching + $switching * $pin_cap / ($pin_cap + $wire_cap)}]
        set wire_switching [expr {$wire_switching + $switching * $wire_cap / ($pin_cap + $wire_cap)}]
    }
    set key [list $kind $cell]
    if {![dict exists $rows $key]} {
        dict set rows $key {0 0.0 0.0 0.0 0.0 0}
    }
    lassign [dict get $rows $key] count row_internal row_switching row_leakage row_sum row_registers
    dict set rows $key [list [incr count] [expr {$row_internal + $internal}] [expr {$row_switching + $switching}] \
        [expr {$row_leakage + $leakage}] [expr {$row_sum + $sum}] [expr {$row_registers + $registers}]]
    lassign $total a b c d
    set total [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}] [expr {$d + $sum}]]
    if {![string match ICG* $cell]} {
        dict incr buffers $cell
    }
    dict lappend depths $kind $depth
}

# Registers' own power, and the part of it that the clock pin draws with data held
set registers {}
foreach inst [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend registers $inst
    }
}
set register_total 0.0
foreach inst $registers {
    set register_total [expr {$register_total + [lindex [sta::instance_power $inst $scene] 3]}]
}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst -filter {direction != input}] {
        sta::set_power_pin_activity $pin 0 0
    }
    foreach port {D SI SE} {
        set pin [get_pins -quiet [get_full_name $inst]/$port]
        if {[llength $pin]} {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
set register_clock 0.0
foreach inst $registers {
    set register_clock [expr {$register_clock + [lindex [sta::instance_power $inst $scene] 3]}]
}

# Report
set out [open $report_file w]
puts $out "clock_power: $database"
puts $out "clock_power: parasitics $parasitics, activity $activity"
puts $out "clock_power: $annotated clock pins given their source's activity, $unknown clock cells without a source activity"
puts $out [format "%-16s %-22s %6s %9s %9s %9s %9s %9s" kind cell cells registers internal switching leakage total]
foreach key [lsort [dict keys $rows]] {
    lassign $key kind cell
    lassign [dict get $rows $key] count internal switching leakage sum row_registers
    puts $out [format "%-16s %-22s %6d %9d %9.3f %9.3f %9.4f %9.3f" $kind $cell $count $row_registers \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
lassign $total internal switching leakage sum
puts $out [format "clock network: %d cells, internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" \
    [dict size $clock_cells] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
puts $out [format "clock network switching: pin capacitance %.3f mW, wire capacitance %.3f mW" \
    [expr {$pin_switching * 1e3}] [expr {$wire_switching * 1e3}]]
set buffer_count 0
dict for {cell count} $buffers {
    incr buffer_count $count
}
puts $out "clock buffers: $buffer_count ([join [lmap {cell count} $buffers {format "%d %s" $count $cell}] {, }])"
dict for {kind values} $depths {
    puts $out [format "clock cells from the port to %s: %d to %d" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $out [format "registers: %d, total %.3f mW, with data held (clock pin only) %.3f mW" \
    [llength $registers] [expr {$register_total * 1e3}] [expr {$register_clock * 1e3}]]
close $out
puts "clock_power: report in $report_file"
if {$unknown} {
    fail "$unknown clock cells have no source activity"
}
puts "clock_power: PASS"
