# ==============================================================================
# pnr_hooks.tcl  Options of the router's own for the layout scripts
# ==============================================================================

# Hold repair pads no end that already meets the margin. Without it every
# call added up to 1% of the area in buffers on ends that met, against
# crosstalk that the sign-off does not time.
set ::hold_repair_options {-hold_missed_only}

# ------------------------------------------------------------------------------
# Routing, extraction and repair on routed wires
# ------------------------------------------------------------------------------

# Options of detailed_route that bound its run time
proc route_time_limit {seconds} {
    return [list -droute_time_limit $seconds]
}

# The router's own check of a routed database, with its markers in a report
proc route_check {report} {
    detailed_route -check_only -output_drc $report
}

# Nets that are open or not fully routed
proc wiring_faults {} {
    return [check_wiring]
}

proc extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extraction of the routed wires for timing, with the rules' model file
# where one is given
proc extract_for_timing {{rules ""}} {
    if {$rules eq ""} {
        extract_parasitics -for_timing
    } else {
        extract_parasitics -for_timing -ext_model_file $rules
    }
}

# Repair on extracted wires, which reroutes what it changes. An empty
# setup margin leaves setup to the default.
proc repair_on_routes {rules rounds setup_margin hold_margin} {
    set margins [list -hold_margin $hold_margin]
    if {$setup_margin ne ""} {
        lappend margins -setup_margin $setup_margin
    }
    repair_routed_timing \
        -rounds       $rounds \
        {*}$margins \
        -hold_args    $::hold_repair_options \
        -extract_args [list -ext_model_file $rules] \
        -route_args   [route_time_limit 1800]
}
