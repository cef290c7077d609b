# Deliberate test fault: one tap of the clock tree weakened to a BUFx2 in a copy of a database

if {![info exists ::env(FAULT_IN)] || ![info exists ::env(FAULT_OUT)]} {
    puts "tree_buffer: set FAULT_IN and FAULT_OUT"
    exit 1
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Take the tap with the most loads
set tap ""
set most 0
foreach inst [$block getInsts] {
    if {[regexp {^clktree_[0-9]+_[0-9]+$} [$inst getName]]} {
        set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
        if {$loads > $most} {
            set tap $inst
            set most $loads
        }
    }
}
if {$tap eq ""} {
    puts "tree_buffer: no tap of the clock tree found"
    exit 1
}
puts "tree_buffer: [$tap getName] with [expr {$most - 1}] loads swapped from [[$tap getMaster] getName] to BUFx2_ASAP7_75t_L"
$tap swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $::env(FAULT_OUT)
