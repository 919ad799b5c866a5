# ============================================================================
# budget_lines.tcl: the partition's port budget lines, read from its SDCs
# ============================================================================

# budget_lines FILES returns {budgets uncertainty}: each budget as {group
# ports direction delay budget clock}, and the setup and hold uncertainty.
# Every port delay line must be read in full, because an option passed by
# would change what the line budgets; a line that cannot be read calls the
# caller's abort, which stops the session.
proc budget_lines {budget_files} {
    set text ""
    foreach file $budget_files {
        if {[catch {open $file} channel]} {
            abort "cannot open $file"
        }
        append text [read $channel] "\n"
        close $channel
    }
    set port_sets {}
    set clock_of {}
    set uncertainty {}
    set budgets {}
    set port_set {\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]|\$(\w+)}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
            dict set clock_of $name $clock
        } elseif {[regexp {^set\s+(\w+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]$} $line -> name ports]} {
            dict set port_sets $name [string trim $ports "{}"]
        } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s} $line -> check value]} {
            dict set uncertainty $check $value
        } elseif {[regexp {^set_(input|output)_delay\M} $line -> direction]} {
            if {![regexp "^set_${direction}_delay\\s+\\{\\*\\}\\\$(\\w+)\\s+-(max|min)\\s+(\\S+)\\s+(?:$port_set)\$" \
                      $line -> reference delay budget ports variable]} {
                abort "cannot read the budget line: $line"
            }
            if {![string is double -strict $budget]} {
                abort "budget $budget is not a number: $line"
            }
            if {![dict exists $clock_of $reference]} {
                abort "\$$reference is set by no at_mean_arrival: $line"
            }
            if {$variable ne ""} {
                if {![dict exists $port_sets $variable]} {
                    abort "\$$variable holds no port set: $line"
                }
                set group \$$variable
                set ports [dict get $port_sets $variable]
            } else {
                set ports [string trim $ports "{}"]
                set group $ports
            }
            lappend budgets [list $group $ports $direction $delay $budget [dict get $clock_of $reference]]
        }
    }
    foreach check {setup hold} {
        if {![dict exists $uncertainty $check] || ![string is double -strict [dict get $uncertainty $check]]} {
            abort "no $check uncertainty in $budget_files"
        }
    }
    if {![llength $budgets]} {
        abort "no budget line in $budget_files"
    }
    return [list $budgets $uncertainty]
}
