# ============================================================================
# scan_trace.tcl: scan chain lengths and inversions from netlists
# ============================================================================

# Usage: tclsh scripts/scan_trace.tcl TOP CHAINS OUT_FILE NETLIST...

source [file join [file dirname [info script]] netlist_lib.tcl]

lassign $argv top chains out_file
set files [lrange $argv 3 end]

read_netlists netlist $files
if {$top ni $netlist(modules)} {
    error "no module $top in the netlists"
}
foreach module $netlist(modules) {
    index_module netlist $module
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

proc is_scan_out {array_name module net} {
    upvar $array_name netlist
    expr {[string match scan_out* $net] && [info exists netlist($module,port,$net)]
          && $netlist($module,port,$net) eq "output"}
}

# The loads of a net that carry the chain on: an SI pin, a partition's
# scan_in pin, or a buffer or inverter that leads to one within depth cells.
# A flop output also feeds logic, sometimes through its own buffers.
proc scan_loads {array_name module net depth} {
    upvar $array_name netlist
    set loads {}
    if {![info exists netlist($module,sinks,$net)]} {
        return {}
    }
    foreach sink $netlist($module,sinks,$net) {
        lassign $sink instance master pin item
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads [list flop [item_net netlist $item QN]]
        } elseif {$master in $netlist(modules)} {
            if {[string match scan_in* $pin]} {
                lappend loads [list block $pin $instance $master $item]
            }
        } elseif {$depth > 0 && ($master eq "assign" || ([regexp {^(BUF|HB|INV)} $master] && $pin eq "A"))} {
            set out [item_net netlist $item Y]
            if {$out ne "" && [leads_on netlist $module $out $depth]} {
                lappend loads [list [expr {[string match INV* $master] ? "invert" : "wire"}] $out]
            }
        }
    }
    return $loads
}

# Whether a net reaches the chain's next element through buffers, with the
# answer kept per net because buffer trees share their branches.
proc leads_on {array_name module net depth} {
    upvar $array_name netlist
    if {![info exists netlist($module,leads,$net)]} {
        set netlist($module,leads,$net) [expr {[is_scan_out netlist $module $net]
            || [llength [scan_loads netlist $module $net [expr {$depth - 1}]]] > 0}]
    }
    return $netlist($module,leads,$net)
}

# Follows a net in a module until it reaches an output port of that module.
# Returns {port flops inversions}.
proc follow {array_name module net path} {
    upvar $array_name netlist
    set flops 0
    set inversions 0
    set steps 0
    while {1} {
        if {[incr steps] > 200000} {
            error "$path: chain does not end"
        }
        if {[is_scan_out netlist $module $net]} {
            return [list $net $flops $inversions]
        }
        set next [scan_loads netlist $module $net 64]
        if {[llength $next] != 1} {
            error "$path: chain breaks on net $net in $module after $flops flops ([llength $next] scan loads)"
        }
        set step [lindex $next 0]
        switch [lindex $step 0] {
            wire {
                set net [lindex $step 1]
            }
            invert {
                set net [lindex $step 1]
                incr inversions
            }
            flop {
                set net [lindex $step 1]
                incr flops
                incr inversions
            }
            block {
                lassign $step kind pin instance master item
                lassign [follow netlist $master $pin "$path/$instance"] out inner_flops inner_inversions
                incr flops $inner_flops
                incr inversions $inner_inversions
                set net [item_net netlist $item $out]
            }
        }
        if {$net eq ""} {
            error "$path: open output in $module after $flops flops"
        }
    }
}

set report [open $out_file w]
for {set index 0} {$index < $chains} {incr index} {
    set start "scan_in\[$index\]"
    if {![info exists netlist($top,port,$start)]} {
        error "$top has no port $start"
    }
    lassign [follow netlist $top $start "chain $index"] out flops inversions
    if {$out ne "scan_out\[$index\]"} {
        error "chain $index ends at $out, not scan_out\[$index\]"
    }
    puts $report "$index $flops $inversions"
    puts "scan_trace: chain $index, $flops flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
}
close $report
