# ============================================================================
# north_pins.tcl: the north pin order as a table
# ============================================================================

set kit_vts {}
source flow/precoder/setup.tcl

puts ".. Table written by scripts/north_pins.tcl from flow/precoder/setup.tcl."
puts ""
set rule "=======================  =====  ================  ================  ====="
puts $rule
puts [format "%-23s  %-5s  %-16s  %-16s  %s" Pins Count "First x (um)" "Last x (um)" Layer]
puts $rule
set position 0
foreach item $north_pin_order {
    set count 1
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
        set count [expr {$last - $first + 1}]
    }
    set west [expr {$north_pin_start + $position * $north_pin_pitch}]
    set east [expr {$west + ($count - 1) * $north_pin_pitch}]
    puts [format "%-23s  %-5d  %-16.3f  %-16.3f  %s" "``$item``" $count $west $east $pin_layer_north]
    incr position $count
}
puts $rule
