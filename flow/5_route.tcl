# Routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_corners 4_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $design_dir/reports

# Reserve routing capacity by layer.
# M2 loses the most to pin access and the M1 rails, M3 less. The M5 and M7 straps and the
# macro obstructions are already taken out of the capacity by the router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally, and stop here if any overflow is left, because detailed routing would not converge
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $design_dir/reports/congestion.rpt \
        -verbose} message]} {
    write_db $design_dir/5_route_failed.odb
    error "route: global route left overflow ($message), see reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_corners global_route
report_insertion global_route
report_clock_pin_slew global_route

# Repair with global-route parasitics and route the changed nets again
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Cap the setup passes, because the row accumulator's read paths cannot be repaired by sizing
repair_timing -setup -setup_margin 5 -max_passes 1000 -verbose
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners repaired_global_route
report_clock_pin_slew repaired_global_route

# Check antennas on the global routes.
# The seven-layer technology LEF carries no antenna rules and the library no diode cell,
# so the check is expected to find nothing and a violation stops the run.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break the antenna rules and the library has no diode to repair them"
}

# Save the repaired design, so that a failed detailed route can start again from here
write_db $design_dir/5_1_grt.odb

# Route in detail on the layers that load_constraints sets, M2 to M7
set_thread_count $::env(NUM_CORES)
detailed_route \
    -output_drc $design_dir/reports/5_route_drc.rpt \
    -save_guide_updates \
    -verbose 1
set report [open $design_dir/reports/5_route_drc.rpt]
set drc_count [llength [lsearch -all [split [read $report] "\n"] "violation type:*"]]
close $report
puts "route: $drc_count violations after detailed route"
check_antennas

# Fill the rows with decap where it fits and plain fillers in the rest
source [file join [file dirname [info script]] fill.tcl]
filler_placement $fill_cells
global_connect
check_placement

write_db $design_dir/5_route.odb
