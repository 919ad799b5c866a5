# ============================================================================
# pin_order_faults.tcl: two north pins swapped
# ============================================================================

set block [ord::get_db_block]

# sym_data[0] and sym_data[1] trade places
set first  [lindex [[[ord::get_db_block] findBTerm {sym_data[0]}] getBPins] 0]
set second [lindex [[[ord::get_db_block] findBTerm {sym_data[1]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach box [$first getBoxes] {
    set layer [$box getTechLayer]
    set edges [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $first $layer {*}$edges
}
foreach box [$second getBoxes] {
    set layer [$box getTechLayer]
    set edges [list [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $second $layer {*}$edges
}
