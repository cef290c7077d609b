# Spare cell groups at fixed sites, before global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 3_scan

# Join each spare to the supplies as it is made, since global_connect skips do-not-touch cells
place_spare_groups

write_db $design_dir/3_spares.odb
