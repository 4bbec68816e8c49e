# ==============================================================================
# check_handoff_sdc.tcl  A hand-off SDC read in a plain timer session
# ==============================================================================

source [file dirname [info script]]/port_budgets.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set design   $::env(DESIGN)
set folder   $::env(FOLDER)

# ------------------------------------------------------------------------------
# Kit libraries and the hand-off views
# ------------------------------------------------------------------------------

# The session reads nothing of the flow's own: the kit's Liberty of one
# corner, and the netlist, SPEF and cluster views of the hand-off folder
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {[info exists ::env(CLUSTER_LIB)]} {
    read_liberty $::env(CLUSTER_LIB)
}

read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every file that the constraints source is noted, and every message of the
# read is kept for the verdict
set sourced {}
proc note_source {command operation} {
    lappend ::sourced [lindex $command end]
}

trace add execution source enter note_source
sta::redirect_string_begin
set failed   [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
trace remove execution source enter note_source

# ------------------------------------------------------------------------------
# Budgets and what the read left behind
# ------------------------------------------------------------------------------

set output $::env(BUDGETS_OUT)
write_port_budgets $output

set file [open $output a]
if {$failed} {
    puts $file "read error [string map {\n " "} $message]"
}
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        puts $file "read message $line"
    }
}
foreach path $sourced {
    puts $file "read source $path"
}
if {[info exists ::clock_tree_built]} {
    puts $file "read variable ::clock_tree_built"
}
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        puts $file "read command $command"
    }
}
close $file
