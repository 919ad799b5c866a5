# ============================================================================
# spare_power.tcl: leakage of a level's spare cells by corner
# ============================================================================

source flow/common/kit.tcl
set level   $::env(SPARE_LEVEL)
set netlist $::env(SPARE_NETLIST)
set corner  $::env(SPARE_CORNER)
set views   $::env(SPARE_VIEWS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $kit_memory_lib
if {$level eq "precoder"} {
    read_lef $views/antenna_partition.lef
    read_liberty $views/antenna_partition_[dict get {SS slow TT typical FF fast} $corner].lib
}
read_verilog $netlist
link_design $level

# Leakage needs no activity, so Liberty's figures are summed as they stand.
proc leakage {cells} {
    sta::redirect_string_begin
    report_power -instances $cells -digits 8
    set report [sta::redirect_string_end]
    set total 0.0
    set rows 0
    foreach line [split $report \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+$} $line -> internal switching leak sum]} {
            set total [expr {$total + $leak}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "spare_power: read $rows rows of [llength $cells] cells"
    }
    return $total
}

set spares [get_cells -quiet spare_c*]
if {![llength $spares]} {
    error "spare_power: no spare cells in $netlist"
}
set cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(FILLER|TAPCELL|fakeram|antenna_partition)} $master]} continue
    lappend cells $cell
}
set spare_leakage [leakage $spares]
set all_leakage [leakage $cells]
puts [format "spare_power: %s %s %d spare cells leak %.3f uW of the %d cells' %.3f uW (%.2f%%)" \
    $level $corner [llength $spares] [expr {$spare_leakage * 1e6}] [llength $cells] \
    [expr {$all_leakage * 1e6}] [expr {100.0 * $spare_leakage / $all_leakage}]]
