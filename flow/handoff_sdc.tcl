# ==============================================================================
# handoff_sdc.tcl  Hand-off constraints of one mode and corner
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/port_budgets.tcl

set stage  $::env(STAGE)
set source $::env(SDC)
set output $::env(SDC_OUT)

# The router's database is read from its DEF, which this timer's database
# schema can read
read_physical_views
read_def $build/$stage.def
read_spef $build/$stage.spef

# ------------------------------------------------------------------------------
# Constraints as the sign-off reads them
# ------------------------------------------------------------------------------

# One corner a session, as in the sign-off, since the constraints choose the
# reference register of the port budgets at each corner on its own
set ::clock_tree_built 1
read_sdc $source

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

write_sdc -no_timestamp -digits 4 $output.body
set file [open $output.body]
set body [read $file]
close $file
file delete $output.body

set file [open $output w]
puts $file "# [string repeat = 78]"
puts $file "# [file tail $output]  $design after the clock tree, $corner corner"
puts $file "# [string repeat = 78]"
puts $file ""
puts $file "# The timer wrote this file after reading $source"
puts $file "# on the routed layout ($stage) with its SPEF and the clock tree built."
puts $file "# Port budgets count from the register clock pin that the constraints chose"
puts $file "# at this corner. The reasons for each exception stand in the source."
puts -nonewline $file $body
close $file

write_port_budgets $::env(BUDGETS_OUT)
