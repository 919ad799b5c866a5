# ============================================================================
# clock.tcl: partition clock tree with memories on the registers' leaves
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the memories on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree.
# Afterwards each memory gets a buffer of its own beside the leaf buffer of
# the nearest register, so that it sees the registers' insertion delay
# without loading their leaf net.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    dict set memory_clocks [$inst getName] [$net getName]
    $pin disconnect
}

# Registers that share the memories' clock net, by name
set memory_neighbours {}
foreach net_name [lsort -unique [dict values $memory_clocks]] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]
            && ![string match spare_c* [$inst getName]]} {
            lappend memory_neighbours [$inst getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

hook_clock_tree

# ----------------------------------------------------------------------------
# Memories on the leaves
# ----------------------------------------------------------------------------

foreach memory_name [dict keys $memory_clocks] {
    set memory [$block findInst $memory_name]
    set pin_box [[$memory findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best ""
    foreach name $memory_neighbours {
        set flop [$block findInst $name]
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $flop
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set parent ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    [$memory findITerm clk] connect $parent
    insert_buffer -buffer_cell $clock_memory_buffer -load_pins [get_pins $memory_name/clk] \
        -buffer_name memory_clock -net_name memory_clock \
        -location [list [expr {$x / $dbu - 2.0}] [expr {$y / $dbu}]]
    puts "clock: $memory_name clocked beside the leaf buffer on [$parent getName], near [$nearest getName]"
}
