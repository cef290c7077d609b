# Deliberate test fault: one spare input tied straight to VSS in a copy of a database

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "spare_tie: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Move the first spare NAND2's input A from its tie cell to the ground net
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    puts "spare_tie: no spare NAND2 found"
    exit 1
}
$spare setDoNotTouch 0
set pin [$spare findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet VSS]
puts "spare_tie: [$spare getName]/A moved to VSS"
write_db $::env(FAULT_OUT)
