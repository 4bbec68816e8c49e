# ==============================================================================
# report_place.tcl  Placed timing, area and congestion of one mode
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design $::env(STAGE)

set mode $::env(MODE)
read_constraints $mode
estimate_parasitics -placement

set block     [ord::get_db_block]
set cells     0
set cell_area 0.0
set all_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

puts "report: level $level, stage $::env(STAGE), mode $mode, corner $corner"
puts [format "report: die %.2f x %.2f um, core %.2f x %.2f um" \
    [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "report: placed cells %d, cell area %.0f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $all_area / $core_area}]]
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$mode eq "func"} {
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
}
