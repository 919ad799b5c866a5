# ============================================================================
# report.tcl: timing, cells and utilization of a placed level
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }

set report [open $out_dir/${report_stage}_report.txt w]
foreach line [list \
    [format "cells             %d" $cells] \
    [format "slvt_share_pct    %.1f" [expr {100.0 * $slvt / $cells}]] \
    [format "cell_area_um2     %.1f" $cell_area] \
    [format "macro_area_um2    %.1f" $macro_area] \
    [format "core_area_um2     %.1f" $core_area] \
    [format "utilization_pct   %.1f" $utilization] \
    [format "wns_ps            %.1f" [lindex $worst end]] \
    [format "tns_ps            %.1f" [lindex $total end]]] {
    puts $line
    puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 5 -format end > $out_dir/${report_stage}_paths.txt
report_checks -path_delay max -digits 1 >> $out_dir/${report_stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/${report_stage}_paths.txt
check_setup -verbose >> $out_dir/${report_stage}_paths.txt
