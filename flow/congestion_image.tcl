# Congestion picture

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners 4_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
file mkdir $design_dir/reports

# Reserve routing capacity as the route stage does
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally and keep the per-layer tables.
# The congestion marker file is left out, so that the route stage's own report is not overwritten.
# Overflow does not stop this script, so that the picture shows where it is.
pin_access
if {[catch {tee -file $design_dir/reports/congestion_layers.txt \
        {global_route -congestion_iterations 100 -verbose}} message]} {
    puts "congestion: global route left overflow ($message)"
}
puts "congestion: wrote $design_dir/reports/congestion_layers.txt"

# Show the congestion map over the placed cells.
# The map is filled at its first draw, so the warning that it is empty when shown is dropped.
suppress_message GUI 66
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# Save the die at 0.2 um a pixel
set die [[ord::get_db_block] getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -resolution 0.2 $design_dir/reports/congestion.png
puts "congestion: wrote $design_dir/reports/congestion.png"
