# ==============================================================================
# abstract.tcl  Cluster LEF and one corner's timing view
# ==============================================================================

source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
load_design $stage

file mkdir $build/abstract

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# The timing view would count the clock port's driving cell into every arc,
# and the top adds its own drivers: the view's SDC leaves them out.
set source   [open $::env(SDC_FUNC)]
set lines    [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set view_sdc $build/abstract/${design}_view.sdc
set target   [open $view_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $target
# Behind the clock tree the view carries the cluster's insertion delay
set ::clock_tree_built [expr {$stage ni {3_place}}]
read_sdc $view_sdc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
