# Scan chain queries

# Return the input port that reaches a pin through buffers and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set next [$driver findITerm $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Leave the spare flip-flops off the chains
proc is_scan_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Tell whether a flop captures a signal from the other clock or from an asynchronous reset port.
# That covers the first stage of every synchronizer, which must never end a chain.
proc captures_crossing {inst} {
    set own [source_port [$inst findITerm CLK]]
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in {rst_n rng_rst_n}} {
                    return 1
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set clock_pin [$source findITerm CLK]
                if {[[$source getMaster] isBlock]} {
                    continue
                }
                if {$clock_pin ne "NULL" && [regexp {^(SDFH|DFFHQN)} [[$source getMaster] getName]]} {
                    if {[source_port $clock_pin] ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}
