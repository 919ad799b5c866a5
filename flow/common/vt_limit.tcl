# ============================================================================
# vt_limit.tcl: hold SLVT cells to their share of the level
# ============================================================================

# After the last repair, cells on failing paths go to SLVT of the same size,
# worst first, while the share allows; then, if the share is exceeded, the
# SLVT cells with the most setup slack go to LVT until it is met. Cells kept
# from change, such as the port buffers, keep their threshold voltage.
set vt_limit_share 0.27

set block [ord::get_db_block]
set cells {}
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} continue
    if {$vt eq "SL"} {
        incr fast
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    lappend cells [list $inst $slack $base $vt]
}
set allowed [expr {int($vt_limit_share * [llength $cells])}]
unset_dont_use {SDFH*}

set promoted 0
foreach item [lsort -real -increasing -index 1 $cells] {
    lassign $item inst slack base vt
    if {$slack >= 0 || $fast >= $allowed} break
    if {$vt eq "SL" || [$inst isDoNotTouch]} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr fast
    incr promoted
}

set demoted 0
foreach item [lsort -real -decreasing -index 1 $cells] {
    lassign $item inst slack base vt
    if {$fast <= $allowed} break
    if {$vt ne "SL" || [$inst isDoNotTouch]} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    incr fast -1
    incr demoted
}

puts [format "vt_limit: %d of %d cells SLVT, %d moved to SLVT, %d to LVT" \
    $fast [llength $cells] $promoted $demoted]
set_dont_use {SDFH*}
