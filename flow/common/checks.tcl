# ============================================================================
# checks.tcl: flow stops on open timing, bad macros, loose supplies
# ============================================================================

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach line [split $sdc_messages \n] {
    if {[regexp {not found|matches nothing|no clock|no objects} $line]} {
        lappend faults "constraint: $line"
    }
}
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report \n] {
    if {[regexp {^Warning} $line]} {
        lappend faults "timing: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr loose
            if {$loose <= 10} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on the grid's net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply: $net: $message"
    }
}

foreach fault $faults {
    puts "checks: $fault"
}
if {[llength $faults]} {
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, macros and supplies clean"
