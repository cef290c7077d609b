# Spare cell groups at fixed sites, before global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 3_scan

place_spare_groups

# Join the new cells to the supplies, as the power grid stage does
add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $design_dir/3_spares.odb
