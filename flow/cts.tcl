# ==============================================================================
# cts.tcl  Clock trees and timing repair against the built trees
# ==============================================================================

# Hold is repaired and reported at the fast corner as well as the slow
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 3_place
read_constraints func

# Clock wires go on M5 and M6, whose resistance is well under the platform's
# average estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The port registers must arrive within 30 ps of the mean, and clock pins
# need a slew under 60 ps at the typical corner
clock_tree_synthesis \
    -max_skew  20 \
    -max_slew  50 \
    -root_buf  BUFx24_ASAP7_75t_R \
    -buf_list  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# The top's registers were balanced against the clusters' insertion delay
# but spread over 200 ps among themselves, so that port paths lost up to
# 100 ps against the mean arrival that their budgets count from
if {$level eq "top"} {
    repair_clock_tree -max_skew 25 -rounds 4
}

report_clock_skew
report_clock_latency

# ------------------------------------------------------------------------------
# Repair against the propagated clocks
# ------------------------------------------------------------------------------

# The constraints are read again so that port budgets count from the mean
# arrival at the registers of the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 10

# Chain paths are left to the shift-mode repair of hold_shift.tcl
set scan_pins [scan_data_pins]
set_false_path -hold -to $scan_pins
repair_hold 12
unset_path_exceptions -hold -to $scan_pins
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
