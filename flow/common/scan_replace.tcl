# ============================================================================
# scan_replace.tcl: replace every flop by its scan twin
# ============================================================================

# DFFHQNx<n> and SDFHx<n> share D, CLK, QN and the function with SE low. The
# twin takes the flop's name, region and nets; SE goes to scan_en, and SI is
# left for the stitch after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    $inst rename ${name}__old
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr replaced
}
puts "scan_replace: $replaced flops replaced, [llength $kept] left without scan"
foreach name $kept {
    puts "scan_replace: no scan twin for $name"
}
