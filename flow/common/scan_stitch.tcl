# ============================================================================
# scan_stitch.tcl: thread the scan chains by location
# ============================================================================

# Each chain holds the scan flops of one clock. Flops of a clock with several
# chains are shared out in horizontal bands of equal count; each chain runs
# from its scan_in on the west edge to its scan_out on the east edge,
# serpentine through columns of column_width.
set block [ord::get_db_block]
set column_width 4.0

source flow/common/scan_lib.tcl

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops stay off the chains (doc/floorplan.rst section 10).
    if {[string match spare_c* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}
dict for {root members} $flops {
    puts "scan_stitch: [llength $members] flops on [expr {$root eq "" ? "no clock port" : $root}]"
}

set chains_of {}
foreach {index clock} $scan_chains {
    dict lappend chains_of $clock $index
}
foreach root [dict keys $flops] {
    if {![dict exists $chains_of $root]} {
        error "scan_stitch: flops on '$root' have no chain"
    }
}

# ----------------------------------------------------------------------------
# Order and connect
# ----------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {int($column_width * $dbu)}]

dict for {clock indices} $chains_of {
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set count [llength $indices]
    set size [expr {([llength $members] + $count - 1) / $count}]
    foreach index $indices {
        set band [lrange $members 0 [expr {$size - 1}]]
        set members [lrange $members $size end]

        set keyed {}
        foreach member $band {
            lassign $member inst x y
            set slot [expr {$x / $column}]
            set rank [expr {$slot % 2 ? -$y : $y}]
            lappend keyed [list $slot $rank $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        # A chain must not end on the first stage of a synchronizer, so the
        # last flop that is none goes to the end.
        for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
            if {![is_first_stage [lindex $order $k]]} break
        }
        if {$k >= 0} {
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }

        set previous [port_net $block "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }

        # The port leaves its constant for the last flop of the chain; the
        # tie cell and buffers that drove only the port are removed.
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads]} break
            set next "NULL"
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
                set input [$inst findITerm A]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
            set old $next
        }
        puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    }
}
