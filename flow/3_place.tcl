# Global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_spares
load_constraints

# Set the density a little above the utilization of the free rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set density [expr {min(0.90, max(0.60, $cell_area / $row_area + 0.10))}]
puts [format "place: cells %.1f um2 in rows of %.1f um2, density %.2f" $cell_area $row_area $density]

# Buffer every data port, so that the placer puts each buffer beside its pin.
# The scan outputs are held back, since their tie cells give way to the chains at stitching.
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
        lappend scan_outputs [$bterm getNet]
    }
}
buffer_ports -inputs -outputs
foreach net $scan_outputs {
    $net setDoNotTouch 0
}
set unbuffered [unbuffered_ports]
puts "place: [llength $unbuffered] data ports left without a buffer until stitching [lrange $unbuffered 0 3]"

global_placement -timing_driven -routability_driven -density $density

# Rebuild the scan enable's fan-out on the final placement
# Timing-driven placement buffers scan_en while the cells still crowd together, which leaves a
# chain of about 60 buffers and over 6 ns from the port buffer, against a 4.5 ns budget in a
# 10 ns shift cycle. Without them, repair_design builds a tree from the final positions.
set enable_net [[$block findBTerm scan_en] getNet]
while {1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set enable_net [$iterm getNet]
        }
    }
}
set enable_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend enable_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "place: [llength $enable_buffers] buffers below the scan_en port buffer removed, [llength [$enable_net getITerms]] pins on [$enable_net getName] before"
if {[llength $enable_buffers]} {
    remove_buffers {*}$enable_buffers
}
puts "place: [llength [$enable_net getITerms]] pins on [$enable_net getName] after"

# Repair slew, capacitance and setup on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
report_worst_slack -max
report_tns
check_placement -verbose
report_design_area

write_db $design_dir/3_place.odb
