# ============================================================================
# band_faults.tcl: a strip cell moved into the south band
# ============================================================================

set block [ord::get_db_block]

# The first symbol scaler cell, by name, set down on the band's lowest row
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match u_symbol_scaler.* [$inst getName]]} continue
    set row [lindex [$block getRows] 0]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$row getOrigin] 0] [lindex [$row getOrigin] 1]
    break
}
