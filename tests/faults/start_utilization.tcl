# Deliberate test fault: synthesized cell area raised by a fifth

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "start_utilization: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Scale the area that synthesis recorded in the database
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
    puts "start_utilization: the database holds no synth_cell_area_um2 property"
    exit 1
}
set area [$property getValue]
$property setValue [expr {1.2 * $area}]
puts [format "start_utilization: synthesized cell area %.1f um2 set to %.1f um2" $area [expr {1.2 * $area}]]
write_db $::env(FAULT_OUT)
