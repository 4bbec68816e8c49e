# ==============================================================================
# eco_picture.tcl  Layout picture of a late change, its changed cells marked
# ==============================================================================
#
# Reads the change's final DEF and its change report. Cells that the change
# added, resized or moved get a highlight and a label, since a single cell is
# smaller than one pixel of the whole level's picture.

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

# Changed cells from the change report: 'cell added|resized|moved NAME MASTER'
set block   [ord::get_db_block]
set changed {}
set verdict {}
set report  [open $::env(CHANGE)]
while {[gets $report line] >= 0} {
    regexp {^\S+: (PASS|FAIL)$} $line -> verdict
    if {[regexp {^cell (added|resized|moved)\s+(\S+)} $line -> kind name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_picture: changed cell $name is not in the final DEF"
        }
        lappend changed [list $kind $inst]
    }
}
close $report
if {$verdict eq ""} {
    error "eco_picture: $::env(CHANGE) has no verdict line, so it is not a whole report"
}
if {[llength $changed] == 0} {
    error "eco_picture: no changed cell in $::env(CHANGE)"
}
puts "eco_picture: [llength $changed] changed cells marked"

set view {
    gui::fit
    gui::set_display_controls "*"                     visible false
    gui::set_display_controls "Layers/*"              visible true
    gui::set_display_controls "Instances/*"           visible true
    gui::set_display_controls "Instances/StdCells/*"  visible false
    gui::set_display_controls "Instances/Physical/*"  visible false
    gui::set_display_controls "Nets/*"                visible false
    gui::set_display_controls "Misc/Scale bar"        visible true
    gui::set_display_controls "Misc/Labels"           visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    set groups {added 0 resized 1 moved 2}
    foreach entry $changed {
        lassign $entry kind inst
        gui::highlight_inst [$inst getName] [dict get $groups $kind]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        gui::add_label [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [string index $kind 0] center \
            [dict get {added yellow resized cyan moved magenta} $kind] 14
    }
    set die [$block getDieArea]
    gui::add_label [expr {[$die xMin] / 1000.0 + 5}] [expr {[$die yMin] / 1000.0 + 5}] \
        "a added   r resized   m moved   ([llength $changed] cells)" "bottom left" white 14
    save_image -width 1600 $::env(PNG)
}
gui::show $view false
