# ============================================================================
# flat_load.tcl: both levels linked flat with their parasitics
# ============================================================================

source flow/common/kit.tcl
set mode     $::env(CHECK_MODE)
set out_dir  $::env(CHECK_OUT)
set corners  {SS TT FF}
if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
}
set partitions {}
for {set index 0} {$index < 8} {incr index} {
    lappend partitions u_partition_$index
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit_memory_lib
}

read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier precoder

# A file name may hold CORNER, for parasitics extracted at each corner.
proc read_parasitics {file args} {
    global corners
    if {[string first CORNER $file] < 0} {
        read_spef {*}$args $file
        return
    }
    foreach corner $corners {
        read_spef -corner $corner {*}$args [string map [list CORNER $corner] $file]
    }
}
read_parasitics $::env(CHECK_TOP_PARASITICS)
foreach instance $partitions {
    read_parasitics $::env(CHECK_PARTITION_PARASITICS) -path $instance
}

# ----------------------------------------------------------------------------
# Reference register of the port delays
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival of the top's registers. The
# top's flow and sign-off take the partitions as macros, whose registers
# join no mean. Linked flat, the partitions' registers outnumber the
# top's and move the mean to a clock arrival that no port
# budget names: on the layouts of R16, 650.6, 518.4 and 442.0 ps at SS, TT
# and FF, against 643.1, 503.1 and 422.5 ps for the top's own registers.
# ports.sdc calls this procedure where it exists: the top register nearest
# the mean of the top's registers, with clock gates and macros left out.
# Each register counts midway between its earliest and latest arrival over
# the corners of the session, which is exact in a session of one corner, as
# sign-off runs them.
proc flat_port_reference {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    foreach other [all_clocks] {
        set_propagated_clock $other
    }
    set latency {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_partition_* $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "flat_port_reference: no arrival of $clock at $name"
        }
        dict set latency $name [expr {($early + $late) / 2}]
    }
    if {![dict size $latency]} {
        error "flat_port_reference: $clock reaches no register of the top"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
    set best ""
    dict for {name time} $latency {
        set off [expr {abs($time - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $name
            set best_off $off
        }
    }
    puts [format "flat_port_reference: %s from %s, %.1f ps from the mean of %d top registers (%.1f ps, %s)" \
        $clock $best $best_off [dict size $latency] $mean [join $::corners " "]]
    set ::port_reference($clock) [get_pins $best]
    return [list -clock $clock -reference_pin [get_pins $best]]
}

# ----------------------------------------------------------------------------
# Port delays as sign-off times them
# ----------------------------------------------------------------------------

# Early and late clock arrival at a register, from its own checks at one
# corner: a setup check captures on the early arrival and a hold check on
# the late one.
proc register_arrivals {cell clock scene} {
    set times {}
    foreach delay {max min} {
        set time ""
        foreach path [find_timing_paths -to $cell -path_delay $delay -scenes $scene -group_path_count 1] {
            if {[get_name [$path target_clk]] eq $clock && ![$path is_output_delay]} {
                set time [sta::time_sta_ui [$path target_clk_delay]]
            }
        }
        if {$time eq ""} {
            error "register_arrivals: no $delay check of $clock at [get_full_name $cell], $scene"
        }
        lappend times $time
    }
    return $times
}

# Sign-off's timer times an output delay with a reference pin against that
# pin's late arrival in a setup check and its early arrival in a hold check,
# the sides of the data path. The flat timer takes the other side, as for a
# register, so its slack at such an output is short by the spread between
# the reference's late and early arrival at that corner. No clock path is
# shared, because the top's tree and the partitions' trunk part at the
# core_clk port, so reconvergence credits nothing here.
proc reference_spread {clock scene} {
    global reference_spreads
    if {![info exists reference_spreads($clock,$scene)]} {
        lassign [register_arrivals [get_cells -of_objects $::port_reference($clock)] $clock $scene] early late
        set reference_spreads($clock,$scene) [expr {$late - $early}]
        puts [format "flat_port_reference: %s at %s, early %.1f ps, late %.1f ps, spread %.1f ps" \
            $clock $scene $early $late $reference_spreads($clock,$scene)]
    }
    return $reference_spreads($clock,$scene)
}

# Slack of a path end as sign-off reads it
proc signoff_slack {path scene} {
    set slack [get_property $path slack]
    if {![$path is_output_delay]} {
        return $slack
    }
    set clock [get_name [$path target_clk]]
    if {![info exists ::port_reference($clock)]} {
        return $slack
    }
    return [expr {$slack + [reference_spread $clock $scene]}]
}

# Port delays count from the registers' mean clock arrival once both
# levels have their trees, as in the flow after clock tree synthesis.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
set constraints constraints/precoder/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
read_sdc $constraints
if {$::env(CHECK_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Memory derate
# ----------------------------------------------------------------------------

# The memory has a typical view only, so the partition's constraints derate
# its arcs beyond the global derate. The top's constraints hold no memory
# and leave them at the global derate, so the partition's memory lines are
# applied here as they stand in its file. A file without them stops the
# session, as does a memory that is missing from a corner's libraries.
set memory_sdc constraints/antenna_partition/ports.sdc
if {[info exists ::env(CHECK_MEMORY_SDC)]} {
    set memory_sdc $::env(CHECK_MEMORY_SDC)
}
set memory_cells [get_lib_cells */fakeram_256x64]
if {[llength $memory_cells] != [llength $corners]} {
    error "flat_load: FAIL the memory fakeram_256x64 is in [llength $memory_cells] libraries, not in each of [llength $corners] corners"
}
set memory_derates {}
set file [open $memory_sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s+\[get_lib_cells \*/fakeram_256x64\]\s*$} $line \
            -> side factor]} {
        set_timing_derate -$side -cell_delay $factor $memory_cells
        dict set memory_derates $side $factor
    }
}
close $file
if {![dict exists $memory_derates early] || ![dict exists $memory_derates late]} {
    error "flat_load: FAIL no early and late memory derate in $memory_sdc"
}
puts [format "flat_load: memory derate early %s, late %s on fakeram_256x64 in %d libraries, from %s" \
    [dict get $memory_derates early] [dict get $memory_derates late] [llength $memory_cells] $memory_sdc]
