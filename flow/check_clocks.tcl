# ==============================================================================
# check_clocks.tcl  Clock slew, port register skew and insertion, flat
# ==============================================================================

# The cluster level reads every cell and memory library of the flat design,
# and no view of the cluster, whose netlist stands in its place here
set ::env(LEVEL) cluster
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl

set stage      $::env(STAGE)
set mode       $::env(MODE)
set key_suffix ${corner}_$mode
set label      "$corner $mode"
if {$::env(PARASITICS) eq "estimate"} {
    set label "$label, estimate from placement"
}

# Port registers stand within the lesser of this share of the period and
# this time of their group's mean arrival, as sign-off holds its own
set skew_share 0.05
set skew_limit 30.0

load_flat_design check_clocks

# ------------------------------------------------------------------------------
# Clock-path slew limit of the constraints
# ------------------------------------------------------------------------------

# The limit is read back as the timer holds it, whatever form the SDC used
set written $::env(CHECK_DIR)/clocks_${key_suffix}.sdc
write_sdc $written
set slew_limit ""
set file [open $written]
foreach line [split [read $file] \n] {
    if {[regexp {^set_max_transition\s+(?:-clock_path\s+([0-9.]+)|([0-9.]+)\s+-clock_path)} $line -> first second]} {
        set value [expr {$first ne "" ? $first : $second}]
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
close $file

if {$slew_limit eq ""} {
    judge clock_slew_limit 0 "the $mode constraints set no clock-path slew limit (set_max_transition -clock_path)"
} else {
    judge clock_slew_limit 1 [format "the %s constraints hold clock paths to %.1f ps" $mode $slew_limit]
}

if {!$::clock_tree_built} {
    judge clock_tree 0 "no clock tree at $stage, whose clocks are ideal ($label)"
    verdict check_clocks
}

# ------------------------------------------------------------------------------
# Slew at every pin of the clock tree
# ------------------------------------------------------------------------------

set tree_pins 0
set over      0
set worst     0.0
set worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![is_number $slew]} {
        continue
    }
    incr tree_pins
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
    }
}

if {$tree_pins == 0} {
    unreadable clock_slew_$key_suffix "no pin of a clock tree has a slew"
} elseif {$slew_limit eq ""} {
    figure clock_slew_$key_suffix [format "worst %.1f ps of %d clock pins at %s, with no limit (%s)" $worst $tree_pins $worst_pin $label]
} else {
    judge clock_slew_$key_suffix [expr {$over == 0}] \
        [format "%d of %d clock pins over %.1f ps, worst %.1f ps at %s (%s)" $over $tree_pins $slew_limit $worst $worst_pin $label]
}

# ------------------------------------------------------------------------------
# Skew and insertion delay at the port registers
# ------------------------------------------------------------------------------

# Clock pins of the registers at both ends of the worst path to each
# endpoint; the clock, the resets and the static test inputs have none
proc port_registers {args} {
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
    return [dict values $clock_pins]
}

set quiet_ports {clk rst_n s_axi_aresetn scan_en test_mode}

set top_inputs  {}
set top_outputs {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $quiet_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend top_inputs $port
    } else {
        lappend top_outputs $port
    }
}
set groups [dict create top [concat \
    [port_registers -from $top_inputs] \
    [port_registers -to $top_outputs]]]

foreach cluster $flat_clusters {
    set through {}
    foreach pin [get_pins $cluster/*] {
        if {[lindex [split [get_full_name $pin] /] end] ni $quiet_ports} {
            lappend through $pin
        }
    }
    dict set groups $cluster [port_registers -through $through]
}

# Registers of one group are compared only with those on the same clock
dict for {group clock_pins} $groups {
    set arrivals {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        set clocks  [get_property $pin clocks]
        if {[is_number $arrival] && [llength $clocks] > 0} {
            dict lappend arrivals [get_name [lindex $clocks 0]] $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        unreadable port_skew_${group}_$key_suffix "no port register with a clock arrival"
        continue
    }
    dict for {clock times} $arrivals {
        set key   ${group}_${clock}_$key_suffix
        set sum   0.0
        foreach time $times {
            set sum [expr {$sum + $time}]
        }
        set mean  [expr {$sum / [llength $times]}]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set off   [expr {max($high - $mean, $mean - $low)}]
        set limit [expr {min($skew_share * [get_property [get_clocks $clock] period], $skew_limit)}]
        figure insertion_$key [format "%d port registers, insertion %.1f to %.1f ps, mean %.1f ps (%s)" \
            [llength $times] $low $high $mean $label]
        judge port_skew_$key [expr {$off <= $limit}] \
            [format "port registers within %.1f ps of their mean, at most %.1f ps (%s)" $off $limit $label]
    }
}

verdict check_clocks
