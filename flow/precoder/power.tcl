# ============================================================================
# power.tcl: precoder power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh: M1 and M2 rails, M7 straps, M8 and M9 from the bumps
# ----------------------------------------------------------------------------

# The strip's rails reach M7 by via stacks only, so M4 to M6 stay free for
# the east-west buses, and each via stack blocks those layers: the strip's
# M7 straps of each rail stand 10.8 um apart. M8 and M9 carry no signal, so each is filled with
# straps near the kit's widest (2 um) at the spacing that wide metal needs
# (1 um): every bump's pad then covers three straps of its rail, and the
# mesh's resistance is a third of that of 1.6 um straps at 15 um.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.04 -pitch 5.68 -offset 2.7
# Under the partitions the strip's M7 straps reach only the south band's
# rows, so a thin M8 pair over the band joins them to M9.
add_pdn_stripe -grid top -layer M8 -width 0.3 -spacing 1.0 -pitch 200 -number_of_straps 1 -offset 0.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.04 -pitch 5.68 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions: dense M7 straps onto the M6 pins
# ----------------------------------------------------------------------------

# No top signal needs M7 over a partition, so there the M7 straps of each
# rail stand 5.4 um apart: the partition's current rises into M8 close to
# where it is drawn, and no M6 pin carries it far.
define_pdn_grid -name partitions -macro -cells antenna_partition -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------

# Each bump feeds the M9 straps of its rail that lie under its pad, at the
# bump's height. The points are written as sign-off's power sources.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set sources [open $out_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach {net offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set points {}
    lassign $bump_origin x0 y0
    for {set y $y0} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$x0 + $offset}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
            foreach strap [lsort -unique -real $straps] {
                if {abs($strap - $x) <= $bump_pad / 2} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap $y]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "power: [llength $points] feed points on $net"
}
close $sources
