# Hand-off views

set project_dir $::env(PROJECT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design_dir $::env(DESIGN_DIR)
set views_dir $design_dir/views
set view $::env(VIEW)
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$design_dir/7_eco.odb"}]
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32}
file mkdir $views_dir

# Read one corner's views, so that no arc of the timing model mixes corners
proc read_corner {tag} {
    global platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} {
                read_liberty $lib
            }
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

switch -- $view {
    lef {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $views_dir/korat_shr.lef
        puts "views: wrote $views_dir/korat_shr.lef"
    }
    spef {
        # Extract once, because the kit has one set of RC rules for every corner
        read_corner SS
        read_db $database
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        foreach corner {slow fast} {
            file delete $views_dir/korat_shr_$corner.spef
            write_spef $views_dir/korat_shr_$corner.spef
            if {![file exists $views_dir/korat_shr_$corner.spef]} {
                error "views: no parasitics extracted from $database"
            }
            puts "views: wrote $views_dir/korat_shr_$corner.spef"
        }
    }
    lib {
        set corner $::env(CORNER)
        read_corner [dict get {slow SS fast FF} $corner]
        read_db $database
        read_spef $views_dir/korat_shr_$corner.spef

        # Drop the port driving cells, because write_timing_model adds the clock driver's delay to every arc
        set source [open $project_dir/flow/korat_shr_func.sdc]
        set constraints [open $views_dir/korat_shr_func_model_$corner.sdc w]
        foreach line [split [read $source] "\n"] {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                puts $constraints $line
            }
        }
        close $source
        close $constraints
        set ::clock_tree_built 1
        read_sdc $views_dir/korat_shr_func_model_$corner.sdc
        file delete $views_dir/korat_shr_func_model_$corner.sdc
        set_propagated_clock [all_clocks]

        write_timing_model -library_name korat_shr_$corner -cell_name korat_shr $views_dir/korat_shr_$corner.lib
        puts "views: wrote $views_dir/korat_shr_$corner.lib"
    }
    default {
        error "views: unknown view $view"
    }
}
