# ==============================================================================
# hold_shift.tcl  Hold repair of the scan chains in shift mode
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 4_cts
set_wire_rc -clock -layer M5

# In functional mode scan_en is held low and the chain paths are not timed
set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

save_stage 4_hold
