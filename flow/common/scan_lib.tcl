# ============================================================================
# scan_lib.tcl: clock and synchronizer queries for the scan chains
# ============================================================================

# The clock port that reaches a pin through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A first synchronizer stage: the first register of a sync_2ff, or a flop
# whose D comes, through at most three gates, from a flop of another clock.
# The name is needed because a port of the other clock, such as the core
# reset into the ring node, leaves no flop to find.
proc is_first_stage {flop} {
    if {[string match *.first_stage* [$flop getName]]} {
        return 1
    }
    set own [clock_root [$flop findITerm CLK]]
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL"} {
                    if {[clock_root $clock] ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}
