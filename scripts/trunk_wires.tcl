# ============================================================================
# trunk_wires.tcl: routed length of each net of the top's clock trunk
# ============================================================================
#
# A report, not a check: for each trunk buffer, hub and tap it prints the
# cell's place, the routed length of the net that it drives, and that net's
# loads with their x. The straight distance between a leg's two cells is 125 um,
# so a longer wire is a detour. A trunk net without wires stops it with an error.
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_trunk_* $name]} {
        continue
    }
    set net  [[$inst findITerm Y] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trunk_wires: net [$net getName] of $name has no wire"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            lappend loads [format "%s@%.1f" [$load getName] [expr {[lindex [$load getLocation] 0] / 1000.0}]]
        }
    }
    lassign [$inst getLocation] x y
    puts [format "trunk_wires: %-28s x %7.1f um  y %6.1f um  wire %6.1f um  -> %s" $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[$wire getLength] / 1000.0}] [join $loads " "]]
    incr count
}
if {$count == 0} {
    error "trunk_wires: no trunk cell in [$block getName]"
}
