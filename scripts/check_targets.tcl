# Target check of the final database

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/measure.tcl
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$project_dir/build/platform/asap7_m7"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project_dir/build/korat_shr/7_eco.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "[file dirname $database]/reports"}]
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}
set failures 0

proc verdict {key ok what} {
    global failures
    if {$ok} {
        puts "check_targets: PASS $key: $what"
    } else {
        puts "check_targets: FAIL $key: $what"
        incr failures
    }
}

proc give_up {message} {
    puts "check_targets: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    give_up "no database at $database"
}

# Stop with a failure on any error, so that a check that cannot run never passes
if {[catch {
    # Read the slow, fast and typical views and the database
    puts "check_targets: reading the slow, fast and typical views"
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast typical
    foreach {corner tag} {slow SS fast FF typical TT} {
        set libs [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*]
        if {![llength $libs]} {
            give_up "no $tag Liberty in $platform_dir/lib/NLDM, so the $corner corner is missing"
        }
        foreach vt {LVT RVT SLVT} {
            foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
                if {![string match *FAKE* $lib]} {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
        }
    }
    puts "check_targets: reading $database"
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the instances into logic cells, taps, physical-only cells and macros
    set logic 0
    set flavours [dict create R 0 L 0 SL 0]
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set other_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr logic
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr flavours $flavour
        } else {
            dict set other_masters $name 1
        }
    }
    if {[dict size $other_masters]} {
        give_up "cells of no known Vt flavour: [lrange [dict keys $other_masters] 0 4]"
    }
    if {$logic == 0} {
        give_up "no logic cells in $database"
    }

    # Check the SLVT share of the logic instances
    set slvt_share [expr {double([dict get $flavours SL]) / $logic}]
    puts [format "check_targets: %d logic instances, %d LVT, %d RVT, %d SLVT (fill, decap, taps and macros left out)" \
        $logic [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
    verdict slvt_share [expr {$slvt_share <= 0.25}] [format "SLVT share %.1f%% of instances (at most 25%%)" [expr {100 * $slvt_share}]]

    # Report the utilization of the core and check the starting figure
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "check_targets: core %.1f um2, cells %.1f, taps %.1f, macros %.1f um2" \
        $core_area $cell_area $tap_area $macro_area]
    puts [format "check_targets: utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]
    if {[catch {synthesized_utilization} start]} {
        verdict start_utilization 0 $start
    } else {
        verdict start_utilization [expr {abs($start - 0.52) <= 0.015}] \
            [format "starting utilization %.1f%% from the synthesized area (52%% +- 1.5)" [expr {100 * $start}]]
    }

    # Check the track share of the power straps
    foreach layer_name {M6 M7} {
        set share [strap_track_share $layer_name]
        verdict [string tolower $layer_name]_strap_share [expr {$share <= 0.20}] [format "power straps take %.1f%% of the %s tracks (at most 20%%)" \
            [expr {100 * $share}] $layer_name]
    }

    # Annotate parasitics, extracted where the nets are routed
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set ::clock_tree_built 1
    read_sdc $project_dir/flow/korat_shr_func.sdc
    source $platform_dir/setRC.tcl
    if {$routed} {
        file mkdir $report_dir
        set spef $report_dir/check_targets.spef
        puts "check_targets: extracting parasitics"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        foreach corner {slow fast typical} {
            read_spef -corner $corner $spef
        }
        set parasitics extracted
    } else {
        puts "check_targets: the database is not routed, so clock wires are estimated from placement"
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set_propagated_clock [all_clocks]

    # Read the latency and skew of each clock at each corner
    proc clock_report {command corner} {
        set file [file join $::report_dir check_targets_${command}_$corner.txt]
        file mkdir $::report_dir
        $command -scenes $corner -digits 1 > $file
        set handle [open $file]
        set text [read $handle]
        close $handle
        return $text
    }
    set figures {}
    foreach corner {slow fast} {
        set clock ""
        set edge ""
        foreach line [split [clock_report report_clock_latency $corner] "\n"] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                continue
            }
            if {[regexp {^(rise|fall) -> } $line -> edge]} {
                continue
            }
            if {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> low high]} {
                dict set figures $clock $corner insertion_min $low
                dict set figures $clock $corner insertion_max $high
            }
            if {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+skew$} $line -> spread]} {
                dict set figures $clock $corner spread $spread
            }
        }

        # Take the uncertainty out of the worst skew between launch and capture
        set clock ""
        foreach line [split [clock_report report_clock_skew $corner] "\n"] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set uncertainty 0.0
            }
            regexp {^\s*(-?[\d.]+)\s+clock uncertainty} $line -> uncertainty
            if {[regexp {^\s*(-?[\d.]+)\s+setup skew} $line -> skew]} {
                dict set figures $clock $corner skew [expr {$skew - $uncertainty}]
            }
        }
    }

    # Write the clock figures for the run record.
    # The specification sets no limit on insertion delay or sink spread, so these lines are a
    # report and fail only where a figure cannot be read. Sign-off holds the port registers'
    # offset from the mean arrival to its limit.
    set lines [list "clock   corner insertion_min_ps insertion_max_ps sink_spread_ps path_skew_ps"]
    foreach clock {clk rng_clk} {
        foreach corner {slow fast} {
            foreach key {insertion_min insertion_max spread skew} {
                if {![dict exists $figures $clock $corner $key]} {
                    give_up "no $key figure for $clock at the $corner corner"
                }
            }
            set entry [dict get $figures $clock $corner]
            lappend lines [format "%-7s %-6s %16.1f %16.1f %14.1f %12.1f" $clock $corner \
                [dict get $entry insertion_min] [dict get $entry insertion_max] [dict get $entry spread] \
                [dict get $entry skew]]
            puts [format "check_targets: %s at %s: insertion %.1f to %.1f ps, sinks spread %.1f ps, worst path skew %.1f ps (%s; report, no limit)" \
                $clock $corner [dict get $entry insertion_min] [dict get $entry insertion_max] \
                [dict get $entry spread] [dict get $entry skew] $parasitics]
        }
    }

    # Report the clock-pin slew of each clock at TT and SS.
    # Sign-off holds the TT figure to the specification's limit, so this report sets no limit of
    # its own and fails only where it cannot read the figure.
    lappend lines "" "clock   corner clock_pin_slew_ps pin"
    foreach corner {typical slow} {
        dict for {clock pins} [clock_pin_slews $corner] {
            set slowest {}
            foreach entry [lrange $pins 0 2] {
                lappend slowest [format "%s %.1f ps" {*}$entry]
            }
            lassign [lindex $pins 0] pin slew
            lappend lines [format "%-7s %-7s %17.1f %s" $clock $corner $slew $pin]
            puts [format "check_targets: %s at %s: clock-pin slew up to %.1f ps over %d pins (%s), slowest %s" \
                $clock $corner $slew [llength $pins] $parasitics [join $slowest ", "]]
        }
    }
    # Check the slew at every pin of the clock networks, buffers and gates included, at TT
    # against the specification's 60 ps, and report it at SS and FF
    foreach corner {typical slow fast} {
        lassign [clock_network_slew $corner] slew pin count
        lappend lines [format "tree    %-7s %17.1f %s" $corner $slew $pin]
        set what [format "clock network slew at %s up to %.1f ps over %d pins (%s) at %s" \
            $corner $slew $count $parasitics $pin]
        if {$corner eq "typical"} {
            verdict clock_network_slew [expr {$slew <= 60.0}] "$what (at most 60 ps)"
        } else {
            puts "check_targets: $what (report, no limit)"
        }
    }
    set clock_file $report_dir/clock_figures.txt
    set handle [open $clock_file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "check_targets: clock figures in $clock_file"
} message]} {
    give_up $message
}

if {$failures} {
    puts "check_targets: FAIL $failures target(s) missed on $database"
    exit 1
}
puts "check_targets: PASS every target met on $database"
