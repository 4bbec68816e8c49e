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

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 10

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
