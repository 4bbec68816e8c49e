# ==============================================================================
# picture.tcl  Layout picture of a placed level from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram7_2048x39} {
    read_lef $platform/lef/$memory.lef
}
if {[info exists ::env(CLUSTER_LEF)]} {
    read_lef $::env(CLUSTER_LEF)
}
read_def $::env(DEF)

# Cells, memories and pins without the supply grid, which would hide them.
# The display settings work only inside the viewer, which runs off screen.
set view {
    gui::fit
    gui::set_display_controls "*"                     visible false
    gui::set_display_controls "Layers/*"              visible true
    gui::set_display_controls "Instances/*"           visible true
    gui::set_display_controls "Instances/Physical/*"  visible false
    gui::set_display_controls "Nets/*"                visible true
    gui::set_display_controls "Nets/Power"            visible false
    gui::set_display_controls "Nets/Ground"           visible false
    gui::set_display_controls "Shape Types/*"         visible true
    gui::set_display_controls "Misc/Instances/Pins"   visible true
    gui::set_display_controls "Misc/Scale bar"        visible true
    gui::set_display_controls "Misc/Detailed view"    visible true
    save_image -width 1600 $::env(PNG)
}
gui::show $view false
