# ==============================================================================
# eco_skew.tcl  Early port register clocks delayed on the routed top
# ==============================================================================

# Port budgets count from the mean clock arrival at the port registers, and
# each register must stand within 30 ps of that mean. After routing, a few
# registers on short leaves of the top's tree came in up to 32 ps early at
# SS. Each register more than 22 ps early gets a clock buffer ahead of its
# clock pin, and the timing repair on the routed wires then runs again.
set ::env(CORNERS) {SS FF}
source [file dirname [info script]]/common.tcl
load_design 5_eco
set ::clock_tree_built 1
read_constraints func
extraction_rules $platform/rcx_patterns.rules
extract_for_timing $platform/rcx_patterns.rules

set early_limit  22.0
set delay_buffer BUFx4_ASAP7_75t_R
set quiet_ports  {clk rst_n s_axi_aresetn scan_en test_mode}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Clock pins of the registers at both ends of the worst path to each endpoint
proc path_registers {args} {
    set clock_pins {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $pin is_port]} {
                continue
            }
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
                dict set clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return $clock_pins
}

proc port_register_arrivals {} {
    set inputs  {}
    set outputs {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $::quiet_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set clock_pins [dict merge [path_registers -from $inputs] [path_registers -to $outputs]]
    set ::pin_of $clock_pins

    # Arrivals at SS, grouped by clock
    set arrivals {}
    dict for {name pin} $clock_pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [get_name [lindex $clocks 0]] $name $arrival
        }
    }
    return $arrivals
}

proc early_registers {arrivals} {
    set early {}
    dict for {clock times} $arrivals {
        set values [dict values $times]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low    [tcl::mathfunc::min {*}$values]
        set high   [tcl::mathfunc::max {*}$values]
        puts [format "eco_skew: %s, %d port registers, %.1f to %.1f ps, mean %.1f ps" \
                  $clock [llength $values] $low $high $mean]
        dict for {name time} $times {
            if {$time < $mean - $::early_limit} {
                puts [format "eco_skew: %s at %.1f ps, %.1f ps before the mean" $name $time [expr {$mean - $time}]]
                lappend early $name
            }
        }
    }
    return $early
}

# ------------------------------------------------------------------------------
# Clock buffers on the routed database
# ------------------------------------------------------------------------------

set early [early_registers [port_register_arrivals]]
puts "eco_skew: [llength $early] registers to delay"

if {[llength $early] > 0} {
    # Only the new buffers move in legalization
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
        }
    }

    global_route -start_incremental
    set index 0
    foreach name $early {
        set pin [dict get $::pin_of $name]
        insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
            -buffer_name eco_skew_$index -net_name eco_skew_clock_$index
        incr index
    }
    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    $top_layer \
        {*}[route_time_limit 1800]

    extract_for_timing $platform/rcx_patterns.rules
    early_registers [port_register_arrivals]

    # The delayed clocks cost hold on the paths into those registers
    repair_on_routes $platform/rcx_patterns.rules 2 20 10
}

set faults [wiring_faults]
puts "eco_skew: wiring faults $faults"
if {$faults > 0} {
    error "eco_skew: $faults nets are open or not fully routed"
}

extract_for_timing $platform/rcx_patterns.rules
early_registers [port_register_arrivals]
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_eco_skew
