# Tap cells

source [file join [file dirname [info script]] load.tcl]
load_stage 2_pins

# Cut the rows around the macros by their halo and place taps 25 um apart in every row.
# Rows under 14 um beside the channel macros are removed, because the level-1 bank pins
# face the channel and those macros cannot sit flush against them.
tapcell \
    -row_min_width 14 \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $design_dir/2_taps.odb
