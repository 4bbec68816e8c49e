# ==============================================================================
# check_flat_timing.tcl  Setup and hold of the flat design, one corner and mode
# ==============================================================================

# The cluster level reads every cell and memory library of the flat design,
# and no view of the cluster, whose netlist stands in its place here
set ::env(LEVEL) cluster
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/check_common.tcl

set stage      $::env(STAGE)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
set label      "$corner $mode"
if {$parasitics eq "estimate"} {
    set label "$label, estimate from placement"
}

load_flat_design check_flat_timing

# ------------------------------------------------------------------------------
# Parasitics of every loaded net
# ------------------------------------------------------------------------------

# Tie cells aside, whose nets hold constants and which the placement's
# estimates leave out
set listing $::env(CHECK_DIR)/flat_unannotated_${corner}_$mode.txt
sta::redirect_file_begin $listing
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

set file    [open $listing]
set missing {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    set pin  [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    } else {
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
close $file
if {[llength $missing] > 0} {
    unreadable flat_parasitics_${corner}_$mode "[llength $missing] drivers with loads have no parasitics, as [lindex $missing 0] (list in $listing)"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

set key_suffix ${corner}_$mode
if {[is_number $setup_wns] && [is_number $setup_tns]} {
    judge flat_setup_$key_suffix [expr {$setup_wns >= 0}] \
        [format "setup WNS %.1f ps, TNS %.1f ps (%s)" $setup_wns $setup_tns $label]
} else {
    unreadable flat_setup_$key_suffix "no setup slack (WNS $setup_wns, TNS $setup_tns)"
}
if {[is_number $hold_wns]} {
    judge flat_hold_$key_suffix [expr {$hold_wns >= 0}] \
        [format "hold WNS %.1f ps (%s)" $hold_wns $label]
} else {
    unreadable flat_hold_$key_suffix "no hold slack ($hold_wns)"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

# ------------------------------------------------------------------------------
# Slew and capacitance limits
# ------------------------------------------------------------------------------

# The Liberty's pin limits and the constraints' max transition, on every
# pin of both levels; the list of pins over a limit goes to a file
set limits_report $::env(CHECK_DIR)/flat_limits_$key_suffix.txt
sta::redirect_file_begin $limits_report
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set slew_over     [sta::max_slew_violation_count]
set capacity_over [sta::max_capacitance_violation_count]
if {[is_number $slew_over]} {
    judge flat_slew_$key_suffix [expr {$slew_over == 0}] \
        "$slew_over pins over their slew limit ($label, list in $limits_report)"
} else {
    unreadable flat_slew_$key_suffix "no count of slew limit misses ($slew_over)"
}
if {[is_number $capacity_over]} {
    judge flat_capacitance_$key_suffix [expr {$capacity_over == 0}] \
        "$capacity_over pins over their capacitance limit ($label, list in $limits_report)"
} else {
    unreadable flat_capacitance_$key_suffix "no count of capacitance limit misses ($capacity_over)"
}

# ------------------------------------------------------------------------------
# Reset pin to the AXI4-Lite readies and valids
# ------------------------------------------------------------------------------

# The reset hold takes these outputs low through the asynchronous clear of a
# capture flop, whose preset and clear arcs path search leaves out unless they
# are turned on. They are turned on only after the figures above, because the
# SDC's bound from the reset pins would then also take these paths, against
# the port budget. Each output must fall within one cycle of the port's
# clock; RESET_HOLD_BOUND replaces that bound (in ps).
set sta_preset_clear_arcs_enabled 1

set held_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}
set hold_bound   [get_property [get_clocks s_axi_aclk] period]
if {[info exists ::env(RESET_HOLD_BOUND)]} {
    set hold_bound $::env(RESET_HOLD_BOUND)
}

set hold_worst  {}
set hold_report $::env(CHECK_DIR)/flat_reset_hold_$key_suffix.txt
set file [open $hold_report w]
puts $file [format "Data arrival from s_axi_aresetn, judged against %.0f ps (%s)." $hold_bound $label]
puts $file "The slack below is against the SDC's bound from the reset pins less the output delay, which takes these paths only with the arcs on.\n"
close $file
foreach port $held_outputs {
    set path_ends [find_timing_paths -from [get_ports s_axi_aresetn] -to [get_ports $port] -path_delay max -unconstrained]
    if {[llength $path_ends] == 0} {
        unreadable flat_reset_hold_$key_suffix "no path from s_axi_aresetn to $port"
        continue
    }
    set delay [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
    figure reset_${port}_$key_suffix [format "%.1f ps from s_axi_aresetn (%s)" $delay $label]
    if {$hold_worst eq "" || $delay > $hold_worst} {
        set hold_worst $delay
        set hold_port  $port
    }
    sta::redirect_file_append_begin $hold_report
    report_checks -from [get_ports s_axi_aresetn] -to [get_ports $port] -path_delay max -unconstrained \
        -format full -fields {slew capacitance fanout} -digits 1
    sta::redirect_file_end
}
if {[is_number $hold_worst]} {
    judge flat_reset_hold_$key_suffix [expr {$hold_worst <= $hold_bound}] \
        [format "reset to AXI4-Lite hold %.1f ps at %s, bound %.0f ps (%s)" $hold_worst $hold_port $hold_bound $label]
}

verdict check_flat_timing
