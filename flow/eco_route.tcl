# ==============================================================================
# eco_route.tcl  Timing repair on the routed database with extraction
# ==============================================================================

# The slow and the fast corner together, as in the earlier repairs
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 5_route
set ::clock_tree_built 1
read_constraints func

# The last misses may take SLVT cells at the top too, since only the cells
# on them change
if {$level eq "top"} {
    unset_dont_use {*_ASAP7_75t_SL}
}

# The repair prices only the nets that can decide timing exactly. At the top,
# sign-off's extraction read 5.7 ps less setup and 6.8 ps less shift-mode
# hold than the repair's own figures of the first full pass, and flat timing
# of both levels read 19 ps less setup on the pass-through outputs, whose
# budgets count there from the mean arrival of all registers, the clusters'
# included. The same earlier reference costs the top's input ports hold in
# flat timing: with hold repaired to 10 ps and no padding, flat timing read
# -6.9 ps at SS on the pass-through inputs. The top therefore aims 20 ps over
# setup and over hold; eco_shift.tcl repairs shift-mode hold after it.
if {$level eq "top"} {
    set setup_margin 20
    set hold_margin  20
} else {
    set setup_margin 3
    set hold_margin  5
}
extraction_rules $platform/rcx_patterns.rules
repair_on_routes $platform/rcx_patterns.rules 4 $setup_margin $hold_margin

set faults [wiring_faults]
puts "eco_route: wiring faults $faults"
if {$faults > 0} {
    error "eco_route: $faults nets are open or not fully routed"
}

extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_eco
