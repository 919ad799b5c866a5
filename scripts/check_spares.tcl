# ============================================================================
# check_spares.tcl: spare clusters of one routed level
# ============================================================================

source flow/common/kit.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
source flow/common/spares.tcl

set routed_def $::env(CHECK_DEF)
set placed_def $::env(CHECK_PLACE_DEF)
set faults {}

proc fault {name text} {
    global faults
    lappend faults [list $name $text]
}

# Ten lines of each fault, then the verdict that the make target reads
proc verdict {} {
    global faults level
    set counts {}
    foreach item $faults {
        lassign $item name text
        dict incr counts $name
        if {[dict get $counts $name] <= 10} {
            puts "check_spares: FAIL $level $name: $text"
        }
    }
    if {[llength $faults]} {
        set names {}
        dict for {name count} $counts {
            lappend names "$name $count"
        }
        puts "check_spares: verdict $level FAIL [join $names {, }]"
        exit 1
    }
    puts "check_spares: verdict $level PASS"
    exit 0
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

set inputs [list $routed_def $placed_def]
if {$level eq "precoder"} {
    lappend inputs $::env(CHECK_PARTITION_LEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        fault "no layout" "$file cannot be read"
    }
}
if {[llength $faults]} verdict

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
if {$level eq "precoder"} {
    read_lef $::env(CHECK_PARTITION_LEF)
}
if {[catch {read_def $routed_def} message] || [ord::get_db_block] eq "NULL"} {
    fault "no layout" "$routed_def does not read ($message)"
    verdict
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Mix table: kind to master and tie kind
set kinds {}
foreach {kind cell tie} $spare_mix {
    lappend kinds $kind
    dict set masters $kind $cell
    dict set ties $kind $tie
}

# Spares of the routed layout by cluster and kind
set routed {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![spare_is $name]} continue
    dict set routed $name $inst
    if {[regexp {^(spare_c\d+)_(.+)$} $name -> cluster kind] && [dict exists $masters $kind]} {
        dict set clusters $cluster $kind $inst
    } else {
        fault "unknown kind" "$name is no kind of the mix table"
    }
}
if {![dict size $routed]} {
    fault "no spares" "no cell named $spare_pattern in $routed_def"
    verdict
}

# ----------------------------------------------------------------------------
# Placement stage
# ----------------------------------------------------------------------------

# Spare components of the placement-stage DEF by name, with master,
# location and orientation. The DEF is read as text, so that the session
# holds the routed layout alone.
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set placed {}
set def_units 0
set channel [open $placed_def]
set section ""
set text ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} continue
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set section components
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} break
    if {$section ne "components"} continue
    append text " " $line
    if {[string first ";" $line] < 0} continue
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $text -> name cell rest] && [spare_is $name]} {
        if {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} $rest -> x y orient]} {
            set scale [expr {$def_units ? double($dbu) / $def_units : 1.0}]
            dict set placed $name [list $cell [expr {round($x * $scale)}] [expr {round($y * $scale)}] \
                [dict get $orients $orient]]
        } else {
            dict set placed $name [list $cell {} {} {}]
        }
    }
    set text ""
}
close $channel
if {!$def_units} {
    fault "no layout" "$placed_def has no DEF units"
}
if {![dict size $placed]} {
    fault "no spares" "no spare component in $placed_def"
}

# ----------------------------------------------------------------------------
# Clusters, kinds and masters
# ----------------------------------------------------------------------------

set placed_clusters {}
dict for {name item} $placed {
    if {[regexp {^(spare_c\d+)_} $name -> cluster]} {
        dict incr placed_clusters $cluster
    }
}
dict for {cluster count} $placed_clusters {
    if {![dict exists $clusters $cluster]} {
        fault "cluster missing" "$cluster, $count cells at placement, has no cell left"
    }
}

set counts {}
set areas {}
foreach kind $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
dict for {cluster members} $clusters {
    foreach kind $kinds {
        if {![dict exists $members $kind]} {
            fault "kind missing" "$cluster has no $kind"
            continue
        }
        set master [[dict get $members $kind] getMaster]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] ne [dict get $masters $kind]} {
            fault "wrong master" "${cluster}_$kind is [$master getName], not [dict get $masters $kind]"
        }
    }
}

# ----------------------------------------------------------------------------
# Ties, outputs and the clock
# ----------------------------------------------------------------------------

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc terminal_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return $names
}

# Buffers and inverters: one signal input and one signal output
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# The clock net is followed up through buffers and inverters alone, and
# must end at the spare clock port. Returns the fault, or "".
proc clock_fault {net} {
    set start [$net getName]
    if {[$net getSigType] ne "CLOCK"} {
        return "on $start, which is no clock net"
    }
    set first 1
    for {set depth 0} {$depth < 100} {incr depth} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] == 0} {
            set ports {}
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            if {$first} {
                return "on $start, driven by [expr {[llength $ports] ? "the port $ports" : "nothing"}] and no clock buffer"
            }
            if {$::spare_clock_port in $ports} {
                return ""
            }
            return "on $start, which comes from [expr {[llength $ports] ? $ports : "nothing"}], not $::spare_clock_port"
        }
        if {[llength $drivers] > 1} {
            return "on $start, with [llength $drivers] drivers on [$net getName]"
        }
        set driver [lindex $drivers 0]
        if {![is_repeater $driver]} {
            return "on $start, which comes from [$driver getName] ([[$driver getMaster] getName]),\
                not from $::spare_clock_port through clock buffers"
        }
        set net ""
        foreach iterm [signal_iterms $driver] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return "on $start, behind [$driver getName], whose input is open"
        }
        set first 0
    }
    return "on $start, over 100 cells from any port"
}

dict for {cluster members} $clusters {
    dict for {kind inst} $members {
        set name [$inst getName]
        set tie [dict get $ties $kind]
        foreach iterm [signal_iterms $inst] {
            set pin  [[$iterm getMTerm] getName]
            set net  [$iterm getNet]
            set open [expr {$net eq "NULL"}]

            # Tie cell: its net holds only spares of its own cluster
            if {$tie eq ""} {
                if {$open} {
                    fault "floating output" "$name/$pin has no net"
                    continue
                }
                if {[$net getName] ne "${cluster}_${kind}_lo"} {
                    fault "tie net" "$name/$pin on [$net getName], not ${cluster}_${kind}_lo"
                }
                foreach other [terminal_names $net] {
                    if {$other ne "$name/$pin" && ![string match ${cluster}_* $other]} {
                        fault "tie net" "[$net getName] also holds $other"
                    }
                }
                continue
            }

            # Output: the spare alone on its own net
            if {[$iterm isOutputSignal]} {
                if {$open} {
                    fault "floating output" "$name/$pin has no net"
                    continue
                }
                set others [lsearch -all -inline -not -exact [terminal_names $net] $name/$pin]
                if {[llength $others]} {
                    fault "loaded output" "$name/$pin drives [join [lrange $others 0 2] {, }]"
                }
                if {[$net getName] ne "${cluster}_${kind}_y"} {
                    fault "output net" "$name/$pin on [$net getName], not ${cluster}_${kind}_y"
                }
                continue
            }

            # Flop clock: on the clock tree
            if {$pin eq "CLK"} {
                if {$open} {
                    fault "floating input" "$name/$pin has no net"
                    continue
                }
                set reason [clock_fault $net]
                if {$reason ne ""} {
                    fault "clock" "$name/$pin $reason"
                }
                continue
            }

            # Input: straight on the cluster's tie of its kind
            if {$open} {
                fault "floating input" "$name/$pin has no net"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend drivers [$bterm getName]
            }
            if {$drivers ne [list ${cluster}_$tie]} {
                fault "input not on tie" "$name/$pin on [$net getName], driven by\
                    [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not ${cluster}_$tie"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Against the placement stage
# ----------------------------------------------------------------------------

dict for {name item} $placed {
    lassign $item cell x y orient
    regexp {^(spare_c\d+)_} $name -> cluster
    if {![dict exists $routed $name]} {
        if {[dict exists $clusters $cluster]} {
            fault "removed" "$name ($cell) is in $placed_def but not in the routed layout"
        }
        continue
    }
    set inst [dict get $routed $name]
    if {[[$inst getMaster] getName] ne $cell} {
        fault "resized" "$name is [[$inst getMaster] getName], $cell at placement"
    }
    lassign [$inst getLocation] routed_x routed_y
    if {$x ne "" && ($routed_x != $x || $routed_y != $y || [$inst getOrient] ne $orient)} {
        fault "moved" "$name at ([um $routed_x], [um $routed_y]) [$inst getOrient],\
            ([um $x], [um $y]) $orient at placement"
    } elseif {$x eq ""} {
        fault "moved" "$name was not placed in $placed_def"
    }
}
dict for {name inst} $routed {
    if {![dict exists $placed $name]} {
        fault "new spare" "$name ([[$inst getMaster] getName]) is not in $placed_def"
    }
}

# ----------------------------------------------------------------------------
# Reach from the logic cells
# ----------------------------------------------------------------------------

# Every cluster's members lie within its radius of its centre, so a cluster
# whose centre is farther than the best so far plus that radius cannot hold
# a nearer cell of any kind. The search goes by cluster, nearest first.
set centres {}
set points {}
set radius 0.0
dict for {cluster members} $clusters {
    set x0 1e18; set x1 -1e18; set y0 1e18; set y1 -1e18
    dict for {kind inst} $members {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        dict set points $cluster $kind [list $x $y]
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lappend centres [list $cluster $cx $cy]
    dict for {kind point} [dict get $points $cluster] {
        set radius [expr {max($radius, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
    }
}

# Logic cells are taken by the rule of spare_logic_points, at their true
# centres. The flow's points lift cells below spare_y_min up to it, to keep
# clusters above the top's trunk rows, which would hide their distance. A
# count other than the flow's means that the rule has changed.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    if {[spare_is $name] || [string match TIE* $cell]} continue
    if {![regexp {^_\d+_$|[/.]|^remap\d+$} $name] && ![regexp {^(SDFH|DFF|ICG)} $cell]} continue
    set box [$inst getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set flow_logic [llength [spare_logic_points $block]]
if {![llength $logic]} {
    fault "no logic cells" "no logic cell to measure the reach from"
} elseif {[llength $logic] != $flow_logic} {
    fault "logic rule" "[expr {[llength $logic] / 2}] logic cells here, [expr {$flow_logic / 2}] by spare_logic_points"
}
foreach kind $kinds {
    dict set reach $kind {}
    dict set far $kind {0 0 0}
}
foreach {x y} $logic {
    set order {}
    foreach centre $centres {
        lassign $centre cluster cx cy
        lappend order [list $cluster [expr {hypot($x - $cx, $y - $cy)}]]
    }
    set order [lsort -real -index 1 $order]
    foreach kind $kinds {
        set best 1e18
        foreach item $order {
            lassign $item cluster distance
            if {$distance - $radius > $best} break
            if {![dict exists $points $cluster $kind]} continue
            lassign [dict get $points $cluster $kind] sx sy
            set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
        }
        dict lappend reach $kind $best
        if {$best > [lindex [dict get $far $kind] 0]} {
            dict set far $kind [list $best $x $y]
        }
    }
}

set limit [expr {$spare_reach * $dbu}]
set level_worst 0.0
set level_worst_kind ""
set level_p95 0.0
set summary {}
foreach kind $kinds {
    set sorted [lsort -real [dict get $reach $kind]]
    set count [llength $sorted]
    if {!$count || [lindex $sorted end] >= 1e17} {
        dict set summary $kind {{} {}}
        if {[llength $logic]} {
            fault "reach" "no $kind to measure the reach to"
        }
        continue
    }
    set worst [lindex $sorted end]
    set p95 [lindex $sorted [expr {max(0, int(ceil(0.95 * $count)) - 1)}]]
    dict set summary $kind [list $worst $p95]
    if {$worst > $level_worst} {
        set level_worst $worst
        set level_worst_kind $kind
    }
    set level_p95 [expr {max($level_p95, $p95)}]
    if {$worst > $limit} {
        lassign [dict get $far $kind] distance x y
        fault "reach" "the logic cell at ([um $x], [um $y]) is [um $worst] um from the nearest $kind, over [format %.1f $spare_reach] um"
    }
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# Cells farther than the margin from every cluster are taken out of this
# session's copy first. They cannot touch a spare pin's access, and on the
# whole partition the router spent eight minutes on them. Clusters are
# looked up by bands of 5 um in y.
set access_margin [expr {round(0.5 * $dbu)}]
set bin [expr {5 * $dbu}]
set extents {}
dict for {name inst} $routed {
    regexp {^(spare_c\d+)} $name -> cluster
    set box [$inst getBBox]
    if {[dict exists $extents $cluster]} {
        lassign [dict get $extents $cluster] x0 y0 x1 y1
    } else {
        lassign {1e18 1e18 -1e18 -1e18} x0 y0 x1 y1
    }
    dict set extents $cluster [list [expr {min($x0, [$box xMin] - $access_margin)}] [expr {min($y0, [$box yMin] - $access_margin)}] \
        [expr {max($x1, [$box xMax] + $access_margin)}] [expr {max($y1, [$box yMax] + $access_margin)}]]
}
set bins {}
dict for {cluster extent} $extents {
    lassign $extent x0 y0 x1 y1
    for {set row [expr {int(floor($y0 / $bin))}]} {$row <= int(floor($y1 / $bin))} {incr row} {
        dict lappend bins $row $extent
    }
}
set cut 0
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]]} continue
    set box [$inst getBBox]
    set near 0
    for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin && !$near} {incr row} {
        if {![dict exists $bins $row]} continue
        foreach extent [dict get $bins $row] {
            lassign $extent x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        odb::dbInst_destroy $inst
        incr cut
    }
}
puts "check_spares: pin access on [expr {[llength [$block getInsts]]}] cells, $cut far from every spare taken out"

set_routing_layers -signal $signal_layers
pin_access
set pins 0
set reached 0
dict for {name inst} $routed {
    foreach iterm [signal_iterms $inst] {
        incr pins
        if {[llength [$iterm getPrefAccessPoints]]} {
            incr reached
        } else {
            fault "no access point" "$name/[[$iterm getMTerm] getName] has no preferred access point"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "check_spares: $level kinds"
puts [format "check_spares:   %-10s %-22s %6s %10s %10s %10s" kind master cells "area um2" "worst um" "95% um"]
set total_cells 0
set total_area 0.0
foreach kind $kinds {
    lassign [dict get $summary $kind] worst p95
    if {$worst eq ""} {
        set worst -
        set p95 -
    } else {
        set worst [um $worst]
        set p95   [um $p95]
    }
    puts [format "check_spares:   %-10s %-22s %6d %10.2f %10s %10s" $kind [dict get $masters $kind] \
        [dict get $counts $kind] [dict get $areas $kind] $worst $p95]
    incr total_cells [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "check_spares: %s %d clusters, %d cells, %.1f um2, reach worst %s um (%s) and 95%% %s um against %.1f um,\
    %d logic cells, %d of %d pins with access, %d faults" \
    $level [dict size $clusters] $total_cells $total_area [um $level_worst] $level_worst_kind [um $level_p95] \
    $spare_reach [expr {[llength $logic] / 2}] $reached $pins [llength $faults]]
verdict
