# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Stop on any register that has no scan twin here
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC|DHL|DLL|SDF)} $name] && ![regexp {^(DFFHQNx[1-3]|SDFHx[1-4])_ASAP7} $name]} {
        error "scan: [$inst getName] is a $name, which has no scan replacement"
    }
}

# Swap every DFFHQN for the SDFH of the same size and Vt, keeping name, nets and place
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: replaced $swapped flops by SDFH"

write_db $design_dir/3_scan.odb
