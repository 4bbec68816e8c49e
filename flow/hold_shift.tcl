# ==============================================================================
# hold_shift.tcl  Hold repair of the scan chains in shift mode
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 4_cts
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement
report_worst_slack -min

# This mode's budgets at the ports and memories first, with the functional
# margin, then the chains alone with the margin that the routed repair
# keeps. A chain path is a short wire between neighbours, whose estimate
# differs little from extraction, so a wider margin here only buffers
# chains that meet hold at sign-off.
set scan_pins [scan_data_pins]
set_false_path -hold -to $scan_pins
repair_hold 12
unset_path_exceptions -hold -to $scan_pins

set data_pins [functional_data_pins]
set outputs   [functional_outputs]
set_false_path -hold -to $data_pins
set_false_path -hold -to $outputs
repair_hold 5
unset_path_exceptions -hold -to $data_pins
unset_path_exceptions -hold -to $outputs
detailed_placement

check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

save_stage 4_hold
