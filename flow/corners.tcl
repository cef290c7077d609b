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
