# Metal-only patch: database from the spliced DEF

set platform_dir $::env(PLATFORM_DIR)
set eco_dir $::env(ECO_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_2048x39 fakeram7_256x34 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $eco_dir/8_spliced.def

# Give the block the start's properties again
set block [ord::get_db_block]
source $eco_dir/8_properties.tcl
write_db $eco_dir/8_metal.odb
