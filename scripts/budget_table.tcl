# ============================================================================
# budget_table.tcl: partition budget slack table and verdict
# ============================================================================

# Arguments: output table, then the row files of every mode and corner. A
# missing file or a negative budget slack fails.
set table_file [lindex $argv 0]
set rows {}
foreach file [lrange $argv 1 end] {
    if {[catch {open $file} channel]} {
        puts "budget_table: FAIL no rows in $file"
        exit 1
    }
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 16} {
            puts "budget_table: FAIL cannot read a row of $file: $line"
            exit 1
        }
        lappend rows $line
    }
    close $channel
}
if {![llength $rows]} {
    puts "budget_table: FAIL no budget line was measured"
    exit 1
}

# Rows by mode, then in the order of the constraint files
set rows [lsort -index 0 -integer $rows]
set rows [lsort -index 2 $rows]

set header {Ports Mode Delay {Budget (ps)} Clock Corner {Leg (ps)} {Budget slack (ps)} {Worst partition pin} {Flat slack (ps)} Measured Unconnected}
set cells [list $header]
set negative {}
foreach row $rows {
    lassign $row index group mode direction delay budget clock corner leg slack pin leaf path_slack pin_count unconnected by_instance
    lappend cells [list "``$group``" $mode "$direction -$delay" $budget $clock $corner $leg $slack "``$pin``" $path_slack $pin_count $unconnected]
    if {$slack < 0} {
        lappend negative "$group $mode $direction -$delay $slack ps"
    }
}
set widths [lmap title $header {string length $title}]
foreach row $cells {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [open $table_file w]
foreach row [list rule $header rule {*}[lrange $cells 1 end] rule] {
    if {$row eq "rule"} {
        puts $table $rule
    } else {
        puts $table [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
}
close $table

set worst [lindex [lsort -real -index 9 $rows] 0]
set verdict [expr {[llength $negative] ? "FAIL" : "PASS"}]
puts [format "flat-budgets: %s, %d budget lines measured, %d with negative budget slack, worst %.1f ps (%s %s %s -%s)" \
    $verdict [llength $rows] [llength $negative] [lindex $worst 9] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [lindex $worst 4]]
foreach line $negative {
    puts "flat-budgets:   overrun: $line"
}
exit [expr {[llength $negative] ? 1 : 0}]
