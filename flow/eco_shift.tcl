# ==============================================================================
# eco_shift.tcl  Shift-mode hold repair on the routed database with extraction
# ==============================================================================

# In functional mode scan_en is held low and the chain paths are not timed,
# so the repair on the routed wires in eco_route.tcl leaves them as the
# placement-based repair of hold_shift.tcl left them. At 100 MHz only hold is
# at stake; the slow and the fast corner are loaded as in the other repairs.
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
# The top's port register clocks were evened out after the functional repair
load_design [expr {$level eq "top" ? "5_eco_skew" : "5_eco"}]
set ::clock_tree_built 1
read_constraints shift

# The repair aims only at the chains. Functional inputs and data pins keep
# the hold that the functional repair gave them, since buffers added there
# for this mode's budgets cost functional setup (80 ps at the top in a trial).
set functional_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend functional_pins $pin
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cdu_cluster"] -filter "direction == input"] {
    if {![string match scan_* [get_property $pin lib_pin_name]]} {
        lappend functional_pins $pin
    }
}
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend functional_outputs $port
    }
}
set_false_path -hold -to $functional_pins
set_false_path -hold -to $functional_outputs
puts "eco_shift: [llength $functional_pins] data pins and [llength $functional_outputs] outputs left out of the repair"

if {$level eq "top"} {
    set hold_margin 20
} else {
    set hold_margin 5
}
extraction_rules $platform/rcx_patterns.rules
repair_on_routes $platform/rcx_patterns.rules 2 "" $hold_margin

set faults [wiring_faults]
puts "eco_shift: wiring faults $faults"
if {$faults > 0} {
    error "eco_shift: $faults nets are open or not fully routed"
}

extract_for_timing $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

save_stage 5_eco_shift
