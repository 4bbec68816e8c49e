# ==============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 2_scan
read_constraints func

# Every switching port is driven or received by a cell of its own
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
