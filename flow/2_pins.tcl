# Pin placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_macros

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set zone [zones]

# Collect port names by interface
set pixel_in {}
set pixel_out {}
set north {}
set names {}
foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
}
foreach name [lsort -dictionary $names] {
    if {[string match s_axis_* $name]} {
        lappend pixel_in $name
    } elseif {[string match m_axis_* $name]} {
        lappend pixel_out $name
    } else {
        lappend north $name
    }
}
set ring [lsearch -all -inline -glob $north rng_*]
set ring [lsearch -all -inline -not -regexp $ring {^rng_(clk|rst_n)$}]
set scan [lsearch -all -inline -glob $north scan_*]
set clocks_resets {clk rst_n rng_clk rng_rst_n}
puts "pins: [llength $pixel_in] pixel input, [llength $pixel_out] pixel output, [llength $ring] ring, [llength $scan] scan"

# Pixel input on the west edge just below level-1 bank 0, where the grid zone meets lane 0
set grid_bottom [lindex [dict get $zone grid] 0]
set_io_pin_constraint -group -order -pin_names $pixel_in \
    -region left:[expr {$grid_bottom - 24.0}]-[expr {$grid_bottom - 1.0}]

# Pixel output on the east edge around the lane boundary, beside the limiter and output stage
set lane_boundary [lindex [dict get $zone lane0] 0]
set_io_pin_constraint -group -order -pin_names $pixel_out \
    -region right:[expr {$lane_boundary - 12.0}]-[expr {$lane_boundary + 12.0}]

# Ring, clocks and resets, then scan, from west to east along the north edge
set_io_pin_constraint -group -order -pin_names $ring \
    -region top:[expr {0.04 * $die_width}]-[expr {0.50 * $die_width}]
set_io_pin_constraint -group -order -pin_names $clocks_resets \
    -region top:[expr {0.52 * $die_width}]-[expr {0.58 * $die_width}]
set_io_pin_constraint -group -order -pin_names $scan \
    -region top:[expr {0.60 * $die_width}]-[expr {0.96 * $die_width}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

write_db $design_dir/2_pins.odb
