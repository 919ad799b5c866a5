# ============================================================================
# port_buffers.tcl: a buffer of the level's own at every port that switches
# ============================================================================

# buffer_ports leaves out nets that join a port straight to a macro pin (the
# partitions' ports at the top) and may leave a reset input on its
# synchronizer. Each such port gets a buffer beside its pin here. Every port
# buffer is then kept from removal by later repair, which takes a buffer
# that it finds redundant out again.

set port_buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock ports keep the tree's root buffer.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc is_buffer_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

set inserted 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set buffered 1
    foreach iterm $iterms {
        if {![is_buffer_pin $iterm]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer_$name -net_name port_net_$name
        incr inserted
        set net [$bterm getNet]
    }
    foreach iterm [$net getITerms] {
        if {[is_buffer_pin $iterm]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
            incr kept
        }
    }
}
puts "port_buffers: $inserted buffers inserted, $kept port buffers kept from removal"
