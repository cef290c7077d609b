# Final views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_corners 5_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Write the database, the DEF and the netlist without fill.
# They are written ahead of extraction, which drops the router's patches.
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
source [file join [file dirname [info script]] fill.tcl]
write_verilog -remove_cells $fill_cells $design_dir/6_final.v

# Extract parasitics once and annotate both corners, since the kit has one set of RC rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/6_final.spef
}

# Report timing, clock tree and electrical checks on the extracted layout
report_corners final
report_insertion final
report_clock_pin_slew final
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
