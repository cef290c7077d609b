# Slow and fast corners

# Read the SS and FF views as two corners and a stage database.
# The fakeram views are single-corner, so the same file serves both.
proc load_corners {stage} {
    global design_dir platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
                if {![string match *FAKE* $lib]} {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
        }
    }
    read_db $design_dir/$stage.odb
    puts "load: $stage.odb with [llength [[ord::get_db_block] getInsts]] instances at corners slow and fast"
}

# Print setup and hold slack at each corner
proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts [format "%s: failing endpoints, setup %d, hold %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Print the mean insertion delay and the spread of register clock arrivals for each clock and corner.
# The arrivals are those that port budgets count from, midway between early and late.
proc report_insertion {label} {
    foreach clock {clk rng_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "%s: %s %s %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
                $label $clock $corner [llength $values] [expr {$mean * 1e12}] [expr {$low * 1e12}] \
                [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
        }
    }
}

# Print the slowest clock-pin slews of each clock at each corner
proc report_clock_pin_slew {label} {
    foreach corner {slow fast} {
        dict for {clock pins} [clock_pin_slews $corner] {
            set slowest {}
            foreach entry [lrange $pins 0 2] {
                lappend slowest [format "%s %.1f" {*}$entry]
            }
            puts [format "%s: %s %s %d clock pins, slew up to %.1f ps (%s)" $label $clock $corner \
                [llength $pins] [lindex $pins 0 1] [join $slowest ", "]]
        }
    }
}

# Return the names of the registers and clock gates on port paths: those that an input port
# reaches, and those that reach an output port, through combinational cells only.
# scan_en is left out, since the functional mode holds it by case analysis.
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND} && [$bterm getName] ne "scan_en"} {
            lappend nets [list $net [$bterm getIoType]]
        }
    }
    while {[llength $nets]} {
        lassign [lindex $nets end] net direction
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName],$direction]} {
            continue
        }
        dict set seen [$net getName],$direction 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set input [$iterm isInputSignal]
            if {($direction eq "INPUT") != $input} {
                continue
            }
            if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {CLOCK POWER GROUND}} {
                    continue
                }
                if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction ne "INPUT" && [$other isInputSignal])} {
                    lappend nets [list $next $direction]
                }
            }
        }
    }
    return [dict keys $found]
}

# Print, for each clock and corner, how far the port registers' arrivals stand from the mean of all
# its registers, the figure that the specification holds within 50 ps
proc report_port_skew {label} {
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    foreach clock {clk rng_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {corner mean} $means {
            set worst 0.0
            set worst_name ""
            set count 0
            set over 0
            dict for {pin corners} $pins {
                set inst [[sta::sta_to_db_inst [$pin instance]] getName]
                if {![dict exists $ports $inst]} {
                    continue
                }
                incr count
                set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
                if {abs($offset) > 40.0} {
                    incr over
                }
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_name $inst
                }
            }
            puts [format "%s: %s %s %d port registers, mean %.1f ps, worst %+.1f ps at %s, %d over 40 ps" \
                $label $clock $corner $count [expr {$mean * 1e12}] $worst $worst_name $over]
        }
    }
}
