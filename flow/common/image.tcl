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
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/$level.png
