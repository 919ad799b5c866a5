# ============================================================================
# budget_views.tcl: the partition's timing view with its port budgets
# ============================================================================

# The top is laid out against the partition's budgets, not against the
# partition's own timing: a top that fits only the partition as it stands
# can overrun a budget that a partition closed again on its own may use in
# full. This session writes, for one corner, a copy of the partition's
# timing view in which every arc of a budgeted port that the corner decides
# holds what the budget leaves the partition:
#
#   SS, input -max D:   setup       T - u(setup) - D - Li(late)
#   SS, output -max D:  late  clock to output   (Li(late) + T - u(setup) - D) / 1.05
#   FF, input -min D:   hold        Li(early) + D - u(hold) + G
#   FF, output -min D:  early clock to output   (Li(early) - D + u(hold) - G) / 0.95
#
# T is the period of the line's clock in the functional mode, u the
# partition's uncertainty, and Li the clock arrival, late or early, at the
# partition's reference register, counted from its clock pin: the register
# nearest the mean arrival of its registers, clock gates and macros left
# out, as sign-off and make flat-budgets pick it. These are the arcs of a
# partition that uses its budgets in full, as its own sign-off counts them
# from its clock pin. The top times an input pin against the other side of
# the clock at that pin (early at SS, late at FF), so such a partition asks
# the top for the clock's own spread at the pin more than make flat-budgets
# counts, which takes the reference register's late arrival at SS and early
# one at FF. A first form took that spread off the arcs (52.0 ps at SS, 35.4
# ps at FF on R26's partition); the top then held every budget line in flat
# timing but missed sign-off by 0.96 ps on an inv_* input of P0 (R28). The
# top derates every cell's delay by 5% each way, the partition's arcs too,
# while the budgets count from arrivals that carry the derates already, so
# the clock to output is divided by the derate. Setup and hold arcs are
# checks, which the derates leave. G keeps 10 ps of each min budget in hand
# for the router's extraction, which the top's stages time, against
# sign-off's: on one pair of layouts (R23 and R26) the min legs moved by up
# to 9 ps between the two. The max budgets have the stages' setup margin of
# 25 ps for that. Arcs of other ports, and the other side of each arc, keep
# the partition's own values. The clock's input pins and the reset's
# recovery arcs are left as they are.
#
# Environment: BUDGET_CORNER (SS or FF), BUDGET_VIEW (the partition's view of
# that corner), BUDGET_OUT (the view written), and the partition's routed
# netlist and parasitics in BUDGET_NETLIST and BUDGET_SPEF.
proc abort {text} {
    puts "budget_views: FAIL $text"
    exit 1
}

source flow/common/kit.tcl
set corner $::env(BUDGET_CORNER)
if {$corner ni {SS FF}} {
    abort "corner $corner; the budgets decide setup at SS and hold at FF"
}

# The derates of constraints/precoder/ports.sdc
set derate 0.05
set hold_guard 10

source scripts/budget_lines.tcl
lassign [budget_lines {constraints/antenna_partition/ports.sdc constraints/antenna_partition/func.sdc}] budgets uncertainty

# ----------------------------------------------------------------------------
# Reference register of each clock
# ----------------------------------------------------------------------------

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $kit_memory_lib
read_verilog $::env(BUDGET_NETLIST)
link_design antenna_partition
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc constraints/antenna_partition/views.sdc
set_propagated_clock [all_clocks]

set period_of {}
set reference_of {}
set mean_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set period_of $name [get_property $clock period]
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            abort "no rising $name at [get_full_name $pin]"
        }
        lappend registers [list [get_full_name $pin] $early $late]
    }
    if {![llength $registers]} {
        abort "$name reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {
        expr {([lindex $register 1] + [lindex $register 2]) / 2}}]] / [llength $registers]}]
    set best ""
    foreach register $registers {
        set off [expr {abs(([lindex $register 1] + [lindex $register 2]) / 2 - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $register
            set best_off $off
        }
    }
    dict set reference_of $name $best
    dict set mean_of $name $mean
    puts [format "budget_views: %s %s reference %s early %.1f late %.1f ps, mean of %d registers %.1f ps" \
        $corner $name [lindex $best 0] [lindex $best 1] [lindex $best 2] [llength $registers] $mean]
}

# ----------------------------------------------------------------------------
# Constant of each budgeted pin at this corner
# ----------------------------------------------------------------------------

# Pin name -> {kind value}; kind is setup, hold, late or early
set delay_here [dict get {SS max FF min} $corner]
# The ring lines budget the chip's ring through the top's ports, 4 ns each
# way plus the hop. Between two partitions the ring hops straight from one
# to the next, where an output and an input budget in series would take
# more than the 10 ns of ring_clk; the real hops keep over 5 ns in hand
# (make flat-budgets), so the ring's arcs keep the partition's own values.
set budget_clocks {core_clk}
set target {}
foreach line $budgets {
    lassign $line group ports direction delay budget clock
    if {$delay ne $delay_here} continue
    if {$clock ni $budget_clocks} {
        puts "budget_views: $corner $group -$delay on $clock keeps the partition's own arcs"
        continue
    }
    if {![dict exists $reference_of $clock]} {
        abort "$group: no clock $clock"
    }
    lassign [dict get $reference_of $clock] register early late
    set period [dict get $period_of $clock]
    set u_setup [dict get $uncertainty setup]
    set u_hold [dict get $uncertainty hold]
    switch $direction,$delay {
        input,max  { set kind setup; set value [expr {$period - $u_setup - $budget - $late}] }
        output,max { set kind late;  set value [expr {($late + $period - $u_setup - $budget) / (1 + $derate)}] }
        input,min  { set kind hold;  set value [expr {$early + $budget - $u_hold + $hold_guard}] }
        output,min { set kind early; set value [expr {($early - $budget + $u_hold - $hold_guard) / (1 - $derate)}] }
    }
    set count 0
    foreach port [get_ports $ports] {
        set name [get_name $port]
        if {[get_property $port direction] ne $direction} {
            abort "$name is no $direction but carries an $direction budget"
        }
        if {[dict exists $target $name]} {
            abort "$name carries two -$delay budgets"
        }
        dict set target $name [list $kind $value]
        incr count
    }
    if {!$count} {
        abort "$group matches no port"
    }
    puts [format "budget_views: %s %-46s %-6s -%s %6s ps on %s: %s %.1f ps on %d pins" \
        $corner $group $direction $delay $budget $clock $kind $value $count]
}

# ----------------------------------------------------------------------------
# The view with those arcs
# ----------------------------------------------------------------------------

# The writer's views hold each pin's arcs in timing() groups: setup_rising
# and hold_rising for inputs, and two rising_edge groups for outputs, of
# which the one with an sdf_cond holds the early times. Every value of the
# arc's tables (cell_rise and cell_fall, or rise_ and fall_constraint)
# becomes the constant; transitions keep theirs.
if {[catch {open $::env(BUDGET_VIEW)} channel]} {
    abort "cannot open $::env(BUDGET_VIEW)"
}
set lines [split [read $channel] \n]
close $channel

set out_lines {}
set pin ""
set group_lines {}
set in_timing 0
set depth 0
set changed {}
set timed {}
proc flush_timing {} {
    global group_lines out_lines pin target changed
    set text [join $group_lines \n]
    set type ""
    regexp {timing_type\s*:\s*(\w+)\s*;} $text -> type
    set early_group [regexp {sdf_cond\s*:} $text]
    if {$pin ne ""} {
        dict set ::timed $pin 1
    }
    set kind other
    if {[dict exists {setup_rising setup hold_rising hold rising_edge edge} $type]} {
        set kind [dict get {setup_rising setup hold_rising hold rising_edge edge} $type]
    }
    if {$kind eq "edge"} {
        set kind [expr {$early_group ? "early" : "late"}]
    }
    if {$pin ne "" && [dict exists $target $pin] && [lindex [dict get $target $pin] 0] eq $kind} {
        set value [format %.2f [lindex [dict get $target $pin] 1]]
        set tables [expr {$kind in {setup hold} ? {rise_constraint fall_constraint} : {cell_rise cell_fall}}]
        set in_table 0
        set new {}
        set replaced 0
        foreach line $group_lines {
            if {[regexp {^\s*(\w+)\s*\(} $line -> name] && $name in $tables} {
                set in_table 1
            }
            if {$in_table && [regexp {^\s*(values\s*\(|")} $line]} {
                regsub -all -- {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} $line $value line
                incr replaced
            }
            if {$in_table && [string match "*\}*" $line]} {
                set in_table 0
            }
            lappend new $line
        }
        if {!$replaced} {
            abort "no table of $kind at $pin"
        }
        dict lappend changed $pin $kind
        set group_lines $new
    }
    lappend out_lines {*}$group_lines
    set group_lines {}
}
foreach line $lines {
    if {!$in_timing && [regexp {^\s*(pin|bus)\s*\(\s*"([^"]+)"\s*\)} $line -> what name]} {
        set pin [expr {$what eq "pin" ? $name : ""}]
    }
    if {!$in_timing && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set in_timing 1
        set depth 0
    }
    if {$in_timing} {
        lappend group_lines $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            flush_timing
            set in_timing 0
        }
    } else {
        if {[regexp {^\s*library\s*\(\s*(\w+)\s*\)} $line -> library]} {
            set line [string map [list $library ${library}_budget] $line]
        }
        lappend out_lines $line
    }
}
if {$in_timing} {
    abort "$::env(BUDGET_VIEW) ends inside a timing group"
}

# Every budgeted pin must have had its arc. A pin without any arc is one
# that synthesis left unconnected inside the partition, which the view
# cannot time either way; it is listed.
set untimed {}
foreach name [dict keys $target] {
    set kind [lindex [dict get $target $name] 0]
    if {![dict exists $timed $name]} {
        lappend untimed $name
    } elseif {![dict exists $changed $name] || $kind ni [dict get $changed $name]} {
        abort "$name has no $kind arc in $::env(BUDGET_VIEW)"
    }
}
if {[llength $untimed]} {
    puts "budget_views: $corner no arc in the view, unconnected inside: [join [lsort -dictionary $untimed] { }]"
}
set out [open $::env(BUDGET_OUT) w]
puts $out "/* Written by scripts/budget_views.tcl from $::env(BUDGET_VIEW): the arcs of the budgeted ports hold the port budgets at $corner. */"
puts $out [join $out_lines \n]
close $out
puts "budget_views: $corner [dict size $changed] pins given their budget in $::env(BUDGET_OUT)"
exit 0
