# ==============================================================================
# detail_route.tcl  Detailed routing on the global routes
# ==============================================================================

source [file dirname [info script]]/common.tcl
load_design 5_global_route
set ::clock_tree_built 1
read_constraints func

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -output_drc           $build/reports/5_route_drc.rpt \
    {*}[route_time_limit 3600]

set faults [wiring_faults]
puts "detail_route: wiring faults $faults"
if {$faults > 0} {
    error "detail_route: $faults nets are open or not fully routed"
}

save_stage 5_route
