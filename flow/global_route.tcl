# ==============================================================================
# global_route.tcl  Global routing and repair on routed estimates
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 4_hold
set ::clock_tree_built 1
read_constraints func

# M2 and M3 carry the cells' pin access, and the memories block M1 to M4
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$top_layer 0.20

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_global_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# At the top, the global routes of the placed design miss no limit of slew,
# load or fanout on data nets (six clock pins read over 60 ps on estimated
# clock wires), but the repair still put 7,743 buffers on 7,129 nets for
# aims of its own on long wires and wires over the clusters. They cost 335 ps
# of setup, which timing repair won back by resizing 13,757 cells. The limits
# are held at placement and reported again on the final extraction.
if {$level ne "top"} {
    repair_design
}
repair_timing -setup -setup_margin 5
set scan_pins [scan_data_pins]
set_false_path -hold -to $scan_pins
repair_hold 10
unset_path_exceptions -hold -to $scan_pins

# Chains alone, as in hold_shift.tcl. Their checks are timed in both modes.
set data_pins [functional_data_pins]
set outputs   [functional_outputs]
set_false_path -hold -to $data_pins
set_false_path -hold -to $outputs
repair_hold 5
unset_path_exceptions -hold -to $data_pins
unset_path_exceptions -hold -to $outputs

# Repair moved and added cells: legalize, then update the routes they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_global_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_antennas -iterations 3
check_placement -verbose

save_stage 5_global_route
