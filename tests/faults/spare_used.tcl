# Deliberate test fault: the first spare of the patch list drives no net

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set handle [open $::env(FAULT_PATCH_LIST)]
set name ""
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "spare" && $name eq ""} {
        set name [lindex $fields 1]
    }
}
close $handle
set inst [$block findInst $name]
foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        puts "spare_used: taking $name/[[$iterm getMTerm] getName] off [[$iterm getNet] getName]"
        $iterm disconnect
    }
}
write_db $::env(FAULT_OUT)
