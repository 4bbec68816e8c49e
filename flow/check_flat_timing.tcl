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

verdict check_flat_timing
