# ============================================================================
# band.tcl: south band reserved for the sample ports' buffers
# ============================================================================

# The band is the rows under the partitions. Hard placement blockages keep
# the placer, repair and legalization out of it, and the sample ports'
# buffers are set into it by script and fixed, again after each repair that
# may add buffers on the sample nets.

proc band_rows {} {
    set block [ord::get_db_block]
    set partition_bottom 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set partition_bottom [expr {min($partition_bottom, [lindex [$inst getLocation] 1])}]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] <= $partition_bottom} {
            lappend rows [list [lindex [$row getOrigin] 1] $row]
        }
    }
    if {![llength $rows]} {
        error "band: no rows under the partitions"
    }
    return [lsort -integer -index 0 $rows]
}

proc band_box {} {
    set rows [band_rows]
    set low  [[lindex $rows 0 1] getBBox]
    set high [[lindex $rows end 1] getBBox]
    return [list [$low xMin] [$low yMin] [$high xMax] [$high yMax]]
}

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------

# Hard blockages over every free stretch of the band's rows. Fixed cells
# (taps, and the port buffers once placed) stay outside them, where the
# placement checks expect them.
proc band_fence {} {
    band_release
    set block [ord::get_db_block]
    set rows  [band_rows]
    set spans [band_obstacles $rows]
    set count 0
    foreach item $rows {
        lassign $item y row
        set box [$row getBBox]
        set x [$box xMin]
        foreach span [concat [lsort -integer -index 0 [dict get $spans $y]] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span low high
            if {$low > $x} {
                odb::dbBlockage_create $block $x [$box yMin] $low [$box yMax]
                incr count
            }
            set x [expr {max($x, $high)}]
        }
    }
    puts "band: $count placement blockages over [llength $rows] rows"
}

proc band_release {} {
    lassign [band_box] x0 y0 x1 y1
    foreach blockage [[ord::get_db_block] getBlockages] {
        set edges [$blockage getBBox]
        if {[$edges yMin] >= $y0 && [$edges yMax] <= $y1} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# ----------------------------------------------------------------------------
# Sample port buffers
# ----------------------------------------------------------------------------

# The buffers between each partition's sample pin and its die pin: the
# port buffer and any that repair added on the way, by the port nets
proc band_buffers {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach bterm [$block getBTerms] {
        if {![string match sample* [$bterm getName]]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} break
            lappend buffers [list $x $driver]
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -integer -index 0 $buffers]
}

# Cells already fixed in each band row (taps), as spans of x
proc band_obstacles {rows} {
    set spans {}
    foreach item $rows {
        dict set spans [lindex $item 0] {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[dict exists $spans [$box yMin]]} {
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# The first free x at or after x for a cell of the width in a row
proc band_free {spans x width} {
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            set x $high
        }
    }
    return $x
}

# West to east, each buffer goes to the row where it lands nearest its
# port pin, clear of the taps and of the buffers already placed.
proc band_place {} {
    band_release
    foreach item [band_buffers] {
        [lindex $item 1] setPlacementStatus PLACED
    }
    set rows [band_rows]
    set spans [band_obstacles $rows]
    set site [[[lindex $rows 0 1] getSite] getWidth]
    set row_start [[[lindex $rows 0 1] getBBox] xMin]
    set placed 0
    foreach item [band_buffers] {
        lassign $item pin_x inst
        set width [[$inst getMaster] getWidth]
        set wanted [expr {$row_start + int(round(($pin_x - $width / 2.0 - $row_start) / double($site))) * $site}]
        set best ""
        foreach row_item $rows {
            set y [lindex $row_item 0]
            set x [band_free [dict get $spans $y] $wanted $width]
            if {$best eq "" || $x - $wanted < [lindex $best 1] - $wanted} {
                set best [list $row_item $x]
            }
        }
        lassign $best row_item x
        lassign $row_item y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend spans $y [list $x [expr {$x + $width}]]
        incr placed
    }
    puts "band: $placed sample port buffers placed and fixed"
    if {$placed == 0} {
        error "band: no sample port buffers found"
    }
    band_fence
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Any cell in the band other than the sample port buffers, fill and taps
proc band_check {} {
    lassign [band_box] x0 y0 x1 y1
    set allowed {}
    foreach item [band_buffers] {
        dict set allowed [[lindex $item 1] getName] 1
    }
    set intruders {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
        if {[[$inst getMaster] isBlock] || [dict exists $allowed [$inst getName]]} continue
        if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {TAPCELL*} [[$inst getMaster] getName]]} continue
        lappend intruders [$inst getName]
    }
    puts "band: [dict size $allowed] sample port buffers, [llength $intruders] other cells"
    if {[llength $intruders]} {
        error "band: [llength $intruders] cells other than the sample port buffers stand in the band, first [lrange $intruders 0 4]"
    }
}
