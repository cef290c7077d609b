# Floorplan

source [file join [file dirname [info script]] load.tcl]
load_stage 1_synth

# Sum the synthesized area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the outline frozen with the RTL
# At the RTL freeze (commit f18d857), 52% starting utilization of the synthesized cells and
# macros gave a 4:1 core of 95.04 x 380.16 um: the width steps by 2.16 um, so that the height
# (4 x width) is a whole number of rows and both edges stay on the site and M5 track grids, and
# the step nearest 52% gave 50.9%. That outline stays, whatever area later synthesis gives; the
# floorplan check reports the starting utilization it then has.
set core_width 95.04
set core_height [expr {4.0 * $core_width}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set width_step 2.16
set sized_width [expr {round(sqrt(($cell_area + $macro_area) / 0.52 / 4.0) / $width_step) * $width_step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, frozen core %.2f x %.2f um (%.1f%% utilization; 52%% would give a %.2f um width)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $sized_width]

# Check that the zones fit
set lane_height [expr {($core_height - $ring_zone_height - $grid_zone_height) / 2.0}]
if {$lane_height < 60.0} {
    error "floorplan: lanes of $lane_height um leave no room for the table macros"
}

# Keep the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# Create the rows and tracks
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

write_db $design_dir/2_floorplan.odb
