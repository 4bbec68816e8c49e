# ==============================================================================
# detail_place.tcl  Electrical repair and legal placement
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 2_scan
read_constraints func

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
