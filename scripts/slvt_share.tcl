# ============================================================================
# slvt_share.tcl: threshold voltage counts of each level's netlist
# ============================================================================

# Usage: tclsh scripts/slvt_share.tcl LEVEL STAGE NETLIST [LEVEL STAGE NETLIST ...]
source [file join [file dirname [info script]] netlist_lib.tcl]

set limit 28.0
set failed 0
set figures {}

foreach {level stage file} $argv {
    array unset netlist
    read_netlists netlist [list $file]
    if {$level ni $netlist(modules)} {
        error "no module $level in $file"
    }

    # Memories, partitions, taps and fillers are not logic cells.
    set counts {L 0 R 0 SL 0}
    set other 0
    dict for {master count} [count_masters netlist $level] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt $count
        } else {
            incr other $count
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {$cells == 0} {
        error "no standard cells in $file"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    if {$share > $limit} {
        incr failed
    }
    puts [format "slvt_share: %-17s %-9s %6d cells: LVT %6d, RVT %6d, SLVT %6d (%.1f%%), %d macros and partitions" \
        $level $stage $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $other]
    lappend figures [format "%s %.1f%% (%s)" $level $share $stage]
}

if {![llength $figures]} {
    error "no level given"
}
puts "check-slvt: [expr {$failed ? "FAIL" : "PASS"}], SLVT share [join $figures {, }], limit [format %.0f $limit]% of a level's cells"
exit [expr {$failed ? 1 : 0}]
