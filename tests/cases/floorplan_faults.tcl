# ============================================================================
# floorplan_faults.tcl: faults the floorplan check must report
# ============================================================================

set block [ord::get_db_block]

# West memory turned back to R0, pins against the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# A chain cut at the first flop, by name, that follows another flop
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set follows 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set follows 1
        }
    }
    if {$follows} {
        [$inst findITerm SI] disconnect
        break
    }
}

# A spare flop threaded into the ring_clk chain, which the cut above leaves
# whole, ahead of its last flop by name that follows another flop
source flow/common/scan_lib.tcl
set spare [$block findInst spare_c00_flop_0]
foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "ring_clk"} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set follows 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set follows 1
        }
    }
    if {$follows} {
        [$spare findITerm SI] disconnect
        [$spare findITerm SI] connect $net
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect [[$spare findITerm QN] getNet]
        break
    }
}
