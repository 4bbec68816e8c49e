# ==============================================================================
# eco_hooks.tcl  Router commands of the late-change scripts
# ==============================================================================

# The base options come first. The late changes keep their own procedures
# in this file, so that the base stages, whose stamps cover pnr_hooks.tcl,
# are not rebuilt for them.
source [file dirname [info script]]/pnr_hooks.tcl


# The routed design takes the changed netlist and keeps every cell whose
# signal is still needed, buffers and clock tree included
proc eco_take_netlist {netlist} {
    return [update_netlist -top $::design $netlist]
}

# Repair on extracted wires, for a change that broke timing. Limits and
# hold come first. The second call has -all_gains because without it the
# repair judged a setup miss of 435 ps at the top out of reach and stopped,
# where three rounds of resizing met it.
proc eco_repair_routed {rules setup_margin hold_margin} {
    set extract [list -ext_model_file $rules]
    set route   [list -droute_time_limit 1800]
    repair_routed_timing \
        -rounds       2 \
        -hold_args    $::hold_repair_options \
        -extract_args $extract \
        -route_args   $route
    repair_routed_timing \
        -rounds       4 \
        -all_gains \
        -skip_design \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -hold_args    $::hold_repair_options \
        -extract_args $extract \
        -route_args   $route
}

# Hold repair alone, for the shift-mode stage: the chains' and new flops'
# hold is all that stage judges. Design repair there had buffered 35 nets of
# the base that no sign-off limit asked for (ECO B, 42 buffers).
proc eco_repair_hold_routed {rules hold_margin} {
    repair_routed_timing \
        -rounds       4 \
        -skip_design \
        -hold_margin  $hold_margin \
        -hold_args    $::hold_repair_options \
        -extract_args [list -ext_model_file $rules] \
        -route_args   [list -droute_time_limit 1800]
}
