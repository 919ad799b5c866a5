# ============================================================================
# image.tcl: picture of a placed or routed level
# ============================================================================

source flow/common/kit.tcl
set level   $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
if {$level eq "precoder"} {
    read_lef [file dirname $out_dir]/antenna_partition/views/antenna_partition.lef
}
set layout_def $out_dir/3_place.def
if {[info exists ::env(FLOW_IMAGE_DEF)]} {
    set layout_def $::env(FLOW_IMAGE_DEF)
}
read_def $layout_def

# The supply nets cover the top's M8 and M9 almost whole, so the picture
# leaves them out and shows cells, blocks and signal wires.
if {![info exists ::env(FLOW_IMAGE_SPARES)]} {
    save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $out_dir/$level.png
    exit
}

# Spare clusters
# A cluster is about 7 um long, a dot at the top's scale, so each gets a
# square marker of the given half width; only blocks and spares are drawn.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set half [expr {int($::env(FLOW_IMAGE_SPARES) * $dbu)}]
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_c\d+)_} $name -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
dict for {cluster edges} $clusters {
    set xs {}
    set ys {}
    foreach {x0 x1 y0 y1} $edges {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
puts "image: [dict size $clusters] spare clusters marked"
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $out_dir/${level}_spares.png
