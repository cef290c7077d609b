# Timing of the ECO's routed result

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_corners 7_eco
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Extract once and annotate both corners, as 6_final does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $design_dir/7_eco.spef
}

# Read the constraints again, so that the port budgets count from the extracted mean clock arrival
load_constraints
set_propagated_clock [all_clocks]

# Report timing and checks on the extracted layout
report_corners after
report_insertion after
report_port_skew after
report_clock_pin_slew after
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
