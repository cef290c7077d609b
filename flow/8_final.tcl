# Metal-only patch: views and timing of the routed change

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] fill.tcl]
load_corners 8_metal
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $design_dir/reports

# Check the layout and write the DEF and netlist
check_placement
write_def $design_dir/8_metal.def
write_verilog -remove_cells $fill_cells $design_dir/8_metal.v

# Extract once and annotate both corners, as the release's final stages do
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/8_metal.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/8_metal.spef
}
load_constraints
set_propagated_clock [all_clocks]

# Report timing and checks, and the paths through the spares that the change uses
report_corners after
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
set spares [get_cells -quiet [lmap line [split [exec grep ^spare $::env(PATCH_LIST)] "\n"] {lindex [split $line "\t"] 1}]]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through [get_pins -of_objects $spares -filter "direction == output"] \
        -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -through [get_pins -of_objects $spares -filter "direction == output"] \
        -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
