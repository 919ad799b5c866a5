# ============================================================================
# netlist_lib.tcl: gate-level Verilog reader for the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Net names lose the escape and its closing space, so that \a.b[3] and a
# port bit a.b[3] compare equal.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Reads every module of the files into the array netlist:
#   netlist(modules)             module names
#   netlist(M,ports)             {name direction msb lsb} of each port
#   netlist(M,instances)         {master name {pin nets ...}} of each instance
#   netlist(M,assigns)           {left right} pairs
proc read_netlists {array_name files} {
    upvar $array_name netlist
    set netlist(modules) {}
    foreach file $files {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        set at 0
        while {[regexp -start $at -indices {\mmodule\s+} $text found]} {
            set header_end [string first ";" $text [lindex $found 1]]
            set body_end [string first "endmodule" $text $header_end]
            if {$header_end < 0 || $body_end < 0} {
                error "$file: module without end"
            }
            regexp {^\s*(\S+?)\s*\(} [string range $text [lindex $found 1]+1 $header_end] -> name
            read_module netlist $name [string range $text $header_end+1 $body_end-1]
            set at [expr {$body_end + 9}]
        }
    }
    if {![llength $netlist(modules)]} {
        error "no module in [join $files {, }]"
    }
}

proc read_module {array_name module body} {
    upvar $array_name netlist
    lappend netlist(modules) $module
    set netlist($module,ports) {}
    set netlist($module,instances) {}
    set netlist($module,assigns) {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction msb lsb names]} {
            foreach port [split $names ","] {
                lappend netlist($module,ports) [list [net_name $port] $direction $msb $lsb]
            }
        } elseif {[regexp {^(wire|reg|tri|supply0|supply1)\M} $statement]} {
            continue
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            lappend netlist($module,assigns) [list [net_name $left] [net_name $right]]
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
            set pins {}
            foreach {whole pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
                if {[string index $value 0] eq "\{"} {
                    set nets [lmap part [split [string range $value 1 end-1] ","] {net_name $part}]
                } else {
                    set nets [list [net_name $value]]
                }
                lappend pins $pin $nets
            }
            lappend netlist($module,instances) [list $master [net_name $instance] $pins]
        } else {
            error "$module: unparsed statement '[string range $statement 0 80]'"
        }
    }
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# The bits of a pin of a submodule instance, MSB first as written
proc pin_bits {array_name master pin count} {
    upvar $array_name netlist
    foreach port $netlist($master,ports) {
        lassign $port name direction msb lsb
        if {$name ne $pin} continue
        if {$msb eq ""} {
            return [list $pin]
        }
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$pin\[$bit\]"
        }
        if {[llength $bits] != $count} {
            error "$master.$pin has [llength $bits] bits, connected to $count nets"
        }
        return $bits
    }
    error "$master has no port $pin"
}

# Builds sinks(M,net), a list of {instance master pin output-nets}, where the
# output nets of a cell are those of its other pins, and port(M,net).
proc index_module {array_name module} {
    upvar $array_name netlist
    foreach port $netlist($module,ports) {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            set netlist($module,port,$name) $direction
        } else {
            foreach bit [pin_bits netlist $module $name [expr {abs($msb - $lsb) + 1}]] {
                set netlist($module,port,$bit) $direction
            }
        }
    }
    foreach item $netlist($module,instances) {
        lassign $item master instance pins
        set hierarchical [expr {$master in $netlist(modules)}]
        dict for {pin nets} $pins {
            if {$hierarchical} {
                foreach bit [pin_bits netlist $master $pin [llength $nets]] net $nets {
                    lappend netlist($module,sinks,$net) [list $instance $master $bit $item]
                }
            } else {
                foreach net $nets {
                    lappend netlist($module,sinks,$net) [list $instance $master $pin $item]
                }
            }
        }
    }
    foreach pair $netlist($module,assigns) {
        lassign $pair left right
        lappend netlist($module,sinks,$right) [list "" assign "" [list assign "" [list Y [list $left]]]]
    }
}

# The nets on one pin of an instance item, or on one bit of a bus pin
proc item_net {array_name item pin} {
    upvar $array_name netlist
    lassign $item master instance pins
    if {[dict exists $pins $pin]} {
        return [lindex [dict get $pins $pin] 0]
    }
    if {[regexp {^(\w+)\[\d+\]$} $pin -> bus] && [dict exists $pins $bus]} {
        set nets [dict get $pins $bus]
        set bits [pin_bits netlist $master $bus [llength $nets]]
        return [lindex $nets [lsearch -exact $bits $pin]]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Master names of the leaf cells, counted by name
proc count_masters {array_name module} {
    upvar $array_name netlist
    set counts {}
    foreach item $netlist($module,instances) {
        dict incr counts [lindex $item 0]
    }
    return $counts
}
