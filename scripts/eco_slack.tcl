# Slack through each spare of a metal-only change

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set patch_list $::env(PATCH_LIST)
set stage $::env(SLACK_STAGE)
set report $::env(SLACK_REPORT)
set mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
load_corners $stage
set ::clock_tree_built 1

# Read the mode's constraints
proc read_mode {mode} {
    global project_dir platform_dir
    if {$mode eq "func"} {
        load_constraints
    } else {
        read_sdc $project_dir/flow/korat_shr_$mode.sdc
        source $platform_dir/setRC.tcl
    }
    set_propagated_clock [all_clocks]
}
read_mode $mode

# Parasitics: placement estimates for every net, then the given SPEF over the nets it holds.
# Before routing, the release's SPEF covers every unchanged net and the estimates the new ones.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLACK_SPEF)
}
read_mode $mode

# Worst setup slack at SS and hold slack at FF and SS through each used spare
set handle [open $patch_list]
set spares {}
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "spare"} {
        lappend spares [lindex $fields 1] [lindex $fields 3]
    }
}
close $handle
set out [open $report w]
puts $out "# $mode mode: spare\tgate\tsetup_SS_ps\tclocks\tsetup_SS_from_execute_ps\thold_FF_ps\thold_SS_ps"
foreach {spare gate} $spares {
    set pin [get_pins -quiet $spare/Y]
    if {![llength $pin]} {
        error "eco_slack: no output pin on $spare"
    }
    set row [list $spare $gate]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    if {$setup eq ""} {
        lappend row - -
    } else {
        lappend row [format %.1f [get_property $setup slack]] \
            "[get_property [get_property $setup startpoint_clock] name]>[get_property [get_property $setup endpoint_clock] name]"
    }
    set own [lindex [find_timing_paths -from [get_cells u_regs.execute*] -through $pin -path_delay max -corner slow] 0]
    lappend row [expr {$own eq "" ? "-" : [format %.1f [get_property $own slack]]}]
    foreach corner {fast slow} {
        set hold [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0]
        lappend row [expr {$hold eq "" ? "-" : [format %.1f [get_property $hold slack]]}]
    }
    puts $out [join $row "\t"]
}
close $out
puts "eco_slack: wrote $report"
