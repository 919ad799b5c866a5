# ============================================================================
# results_tables.tcl: routed results and cell counts as document tables
# ============================================================================

# Arguments: the run's name, its build folder, the output folder and the
# number of counts that run at once.
lassign $argv run build out jobs
if {$out eq ""} {
    puts "results_tables: FAIL give the run, the build folder and the output folder"
    exit 1
}
if {$jobs eq ""} {
    set jobs 4
}
set build [file normalize $build]
set out   [file normalize $out]
file mkdir $out/counts

package require json

set levels {antenna_partition precoder}
set level_names {antenna_partition partition precoder top}

# Estimates of the specification
set estimates {antenna_partition 24000 precoder 16000}

proc fail {message} {
    puts "results_tables: FAIL $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Sign-off reports and the flow's final reports
# ----------------------------------------------------------------------------

# The layouts and netlists that sign-off judged must be those of the build
# folder, or the tables would mix two runs.
foreach level $levels {
    set report [json::json2dict [read_file $build/signoff/$level/report.json]]
    dict set signoff $level $report
    foreach file {1_synth.v 6_final.def} {
        set recorded ""
        dict for {path digest} [dict get $report inputs] {
            if {[string match */flow/$level/$file $path]} {
                set recorded $digest
            }
        }
        set digest [lindex [exec sha256sum $build/flow/$level/$file] 0]
        if {$recorded ne $digest} {
            fail "$build/flow/$level/$file is not the file that sign-off of $level judged"
        }
    }
    set final {}
    foreach line [split [read_file $build/flow/$level/final_report.txt] "\n"] {
        if {[llength $line] == 2} {
            dict set final {*}$line
        }
    }
    dict set flow $level $final
}

proc figure {level name} {
    set figures [dict get $::signoff $level figures]
    if {![dict exists $figures $name]} {
        fail "sign-off of $level gives no $name"
    }
    return [dict get $figures $name]
}

proc flow_figure {level name} {
    if {![dict exists $::flow $level $name]} {
        fail "final_report.txt of $level gives no $name"
    }
    return [dict get $::flow $level $name]
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Longest first; each count reads one layout in a session of its own.
set counts_to_make {
    precoder           6_final.def
    antenna_partition  6_final.def
    precoder           5_1_grt.def
    precoder           4_cts.def
    precoder           3_place.def
    precoder           1_synth.v
    antenna_partition  1_synth.v
}

# A failed count stops the others that are still running.
proc count_finish {channel log} {
    if {[catch {close $channel}]} {
        puts [exec tail -5 $log]
        foreach {other other_log} $::running {
            if {$other ne $channel} {
                catch {exec kill {*}[pid $other]}
            }
        }
        fail "cell count failed, see $log"
    }
}

set running {}
foreach {level file} $counts_to_make {
    if {[llength $running] >= 2 * $jobs} {
        count_finish {*}[lrange $running 0 1]
        set running [lrange $running 2 end]
    }
    set name $out/counts/${level}_[file rootname $file]
    set command [list env COUNT_LEVEL=$level COUNT_LAYOUT=$build/flow/$level/$file COUNT_OUT=$name.dict \
        openroad -threads 1 -no_splash -exit scripts/cell_count.tcl >& $name.log]
    file delete $name.dict
    lappend running [open |$command w] $name.log
}
foreach {channel log} $running {
    count_finish $channel $log
}
foreach {level file} $counts_to_make {
    dict set count $level [file rootname $file] [read_file $out/counts/${level}_[file rootname $file].dict]
}

proc category {level stage name} {
    return [dict get $::count $level $stage categories $name]
}

proc total {level stage} {
    return [dict get $::count $level $stage total]
}

# Cells added by the layout's steps, as cell_count.tcl names them
set added {"repair buffers" "hold buffers" "repair logic" "wire repeaters" "clock tree" "port buffers"}

proc added_cells {level stage} {
    set sum 0
    foreach name $::added {
        incr sum [category $level $stage $name]
    }
    return $sum
}

# The counts must agree with sign-off's own.
foreach level $levels {
    if {[total $level 1_synth] != [figure $level synth_cells]} {
        fail "$level: [total $level 1_synth] synthesized cells counted, [figure $level synth_cells] by sign-off"
    }
    if {[total $level 6_final] != [figure $level placed_cells]} {
        fail "$level: [total $level 6_final] placed cells counted, [figure $level placed_cells] by sign-off"
    }
}
set partitions [dict get $count precoder 6_final blocks antenna_partition]

# ----------------------------------------------------------------------------
# Formats and tables
# ----------------------------------------------------------------------------

proc grouped {number} {
    set sign [expr {$number < 0 ? "-" : ""}]
    set digits [expr {abs($number)}]
    while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
    return $sign$digits
}

# A tie rounds away from zero, as in the README (0.03225 ns is +32.3 ps),
# where format alone rounds the binary value and gives +32.2 ps.
proc picoseconds {nanoseconds} {
    set tenths [expr {round(round($nanoseconds * 1e7) / 1000.0)}]
    return [format "%+.1f ps" [expr {$tenths / 10.0}]]
}

proc against {value estimate} {
    return [format "%+.1f%%" [expr {100.0 * ($value - $estimate) / $estimate}]]
}

# A header cell may hold several lines, separated by newlines.
proc table_text {header rows} {
    set height 1
    foreach title $header {
        set height [expr {max($height, [llength [split $title "\n"]])}]
    }
    set lines {}
    for {set line 0} {$line < $height} {incr line} {
        lappend lines [lmap title $header {lindex [split $title "\n"] $line}]
    }
    set widths [lmap title $header {expr 0}]
    foreach row [concat $lines $rows] {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text $rule\n
    foreach row [concat $lines rule $rows rule] {
        if {$row eq "rule"} {
            append text $rule\n
        } else {
            append text [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]\n
        }
    }
    return $text
}

set written {}
proc write_table {name header rows} {
    set channel [open $::out/$name w]
    puts $channel ".. Generated by make doc-tables RUN=$::run (scripts/results_tables.tcl) from $::build."
    puts $channel ".. Edit the script, not this file."
    puts $channel ""
    puts -nonewline $channel [table_text $header $rows]
    close $channel
    lappend ::written $name
}

# ----------------------------------------------------------------------------
# Results after routing (floorplan section 9)
# ----------------------------------------------------------------------------

# Sign-off gives no SLVT share and no total negative slack, so the share
# is the flow's. Where sign-off's worst setup slack is not negative the
# total is 0; otherwise the flow's total, on the router's extraction, is
# given and marked.
set rows {}
foreach {label key} {
    cells                  cells
    "SLVT share"           slvt
    utilization            utilization
    "worst setup slack"    setup
    "total negative slack" tns
    "worst hold slack"     hold
    "router violations"    violations
} {
    set row [list $label]
    foreach level $levels {
        switch $key {
            cells       { set value [grouped [figure $level placed_cells]] }
            slvt        { set value [format "%.1f%%" [flow_figure $level slvt_share_pct]] }
            utilization { set value [format "%.1f%%" [figure $level utilisation_pct]] }
            setup       { set value [picoseconds [figure $level setup_slack_ns]] }
            hold        { set value [picoseconds [figure $level hold_slack_ns]] }
            violations  { set value [grouped [figure $level router_violations]] }
            tns {
                if {[figure $level setup_slack_ns] >= 0} {
                    set value 0
                } else {
                    set value [format "%.1f ps (flow)" [flow_figure $level tns_ps]]
                }
            }
        }
        lappend row $value
    }
    lappend rows $row
}
write_table floorplan_9_routed.rst [list Figure "Partition ($run)" "Top ($run)"] $rows

# ----------------------------------------------------------------------------
# Planned size (plan section 6.1)
# ----------------------------------------------------------------------------

set rows {}
foreach level $levels {
    set estimate [dict get $estimates $level]
    lappend rows [list [dict get $level_names $level] [grouped $estimate] [grouped [total $level 1_synth]] \
        [grouped [total $level 6_final]] [against [total $level 6_final] $estimate]]
}
set chip_estimate [expr {$partitions * [dict get $estimates antenna_partition] + [dict get $estimates precoder]}]
set chip_synthesized [expr {$partitions * [total antenna_partition 1_synth] + [total precoder 1_synth]}]
set chip_placed [expr {$partitions * [total antenna_partition 6_final] + [total precoder 6_final]}]
lappend rows [list "chip, $partitions + top" [grouped $chip_estimate] [grouped $chip_synthesized] \
    [grouped $chip_placed] [against $chip_placed $chip_estimate]]
write_table plan_6_1_planned.rst \
    [list Level Estimate "Synthesized ($run)" "Placed ($run)" "Placed against\nestimate"] $rows

# ----------------------------------------------------------------------------
# Cells by unit (plan sections 6.2 and 6.3)
# ----------------------------------------------------------------------------

set unit_labels {
    gen_lane\[0\]                "``mac_lane``, lane 0"
    gen_lane\[1\]                "``mac_lane``, lane 1"
    u_zf_memory                  "ZF memory wrapper"
    "antenna_partition (own)"    "partition module itself"
    "u_station_* (bus stations)" "``bus_station``, every station"
    u_core_reset_sync            "``reset_sync``, core"
    u_ring_reset_sync            "``reset_sync``, ring"
    "precoder (own)"             "top module itself"
}

proc unit_label {unit} {
    if {[dict exists $::unit_labels $unit]} {
        return [dict get $::unit_labels $unit]
    }
    if {$unit eq ""} {
        return "unnamed registers"
    }
    return "``[regsub {^u_} $unit {}]``"
}

# Blank where nothing was counted, as for the layout's cells at synthesis
proc count_or_blank {value} {
    return [expr {$value ? [grouped $value] : ""}]
}

proc unit_count {counts part unit} {
    if {[dict exists $counts $part $unit]} {
        return [dict get $counts $part $unit]
    }
    return 0
}

proc unit_table {level name} {
    set synthesized [dict get $::count $level 1_synth]
    set routed [dict get $::count $level 6_final]
    set units {}
    foreach counts [list $synthesized $routed] {
        foreach part {logic registers} {
            lappend units {*}[dict keys [dict get $counts $part]]
        }
    }

    # Units by synthesized cells, largest first
    set lines {}
    foreach unit [lsort -unique $units] {
        set logic [unit_count $synthesized logic $unit]
        set registers [unit_count $synthesized registers $unit]
        set routed_cells [expr {[unit_count $routed logic $unit] + [unit_count $routed registers $unit]}]
        lappend lines [list $unit $logic $registers [expr {$logic + $registers}] $routed_cells]
    }
    set rows {}
    set sums {0 0 0 0}
    foreach line [lsort -integer -decreasing -index 3 $lines] {
        lassign $line unit logic registers synthesized_cells routed_cells
        lappend rows [list [unit_label $unit] [grouped $logic] [grouped $registers] \
            [grouped $synthesized_cells] [grouped $routed_cells]]
        set sums [lmap sum $sums value [lrange $line 1 end] {expr {$sum + $value}}]
    }
    lassign $sums logic_sum register_sum synthesized_sum routed_sum

    foreach {label synthesized_cells routed_cells} [list \
        "added by the layout" [added_cells $level 1_synth] [added_cells $level 6_final] \
        "spare cells" [category $level 1_synth spares] [category $level 6_final spares] \
        other [category $level 1_synth other] [category $level 6_final other]] {
        if {$label eq "other" && !$synthesized_cells && !$routed_cells} continue
        lappend rows [list $label "" "" [count_or_blank $synthesized_cells] [grouped $routed_cells]]
        incr synthesized_sum $synthesized_cells
        incr routed_sum $routed_cells
    }
    if {$synthesized_sum != [total $level 1_synth] || $routed_sum != [total $level 6_final]} {
        fail "$level: rows add up to $synthesized_sum and $routed_sum, not to the totals"
    }
    lappend rows [list total [grouped $logic_sum] [grouped $register_sum] \
        [grouped [total $level 1_synth]] [grouped [total $level 6_final]]]
    write_table $name [list Unit Logic Registers "Synthesized ($::run)" "Routed ($::run)"] $rows
}

unit_table antenna_partition plan_6_2_partition.rst
unit_table precoder plan_6_3_top.rst

# Cells that the top's layout adds after each step
set stages {3_place 4_cts 5_1_grt 6_final}
set rows {}
foreach name $added {
    lappend rows [concat [list $name] [lmap stage $stages {grouped [category precoder $stage $name]}]]
}
lappend rows [concat [list "spare cells"] [lmap stage $stages {grouped [category precoder $stage spares]}]]
lappend rows [concat [list "whole top"] [lmap stage $stages {grouped [total precoder $stage]}]]
write_table plan_6_3_added.rst [list "Cells ($run)" Placement "Clock tree" "Global route" Routed] $rows

# ----------------------------------------------------------------------------
# Cell limit (plan section 6.4)
# ----------------------------------------------------------------------------

# Sign-off states its bound and the limit's setting only in the text of
# its size check.
set rows {}
foreach level $levels {
    set text ""
    foreach item [dict get $signoff $level checks size items] {
        if {[dict get $item name] eq "cells"} {
            set text [dict get $item text]
        }
    }
    if {![regexp {^(\d+) cells \(at most (\d+)\), buffers and ties aside; (\d+) planned} $text -> cells bound setting]} {
        fail "sign-off of $level states no cell bound: $text"
    }
    if {$cells != [figure $level logic_cells]} {
        fail "sign-off of $level counts $cells cells in its size check and [figure $level logic_cells] as logic_cells"
    }
    lappend rows [list [dict get $level_names $level] [grouped [dict get $estimates $level]] [grouped $setting] \
        [grouped $bound] [grouped $cells]]
}
write_table plan_6_4_limit.rst \
    [list Level Estimate ``cells`` "Sign-off bound" "Synthesized, buffers and\nties aside ($run)"] $rows

foreach name $written {
    puts "results_tables: $out/$name"
}
