# ==============================================================================
# cdu_cluster_shift.sdc  Scan shift mode constraints of one cluster
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock pins stay within the sign-off slew limit at every corner
set_max_transition 60 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: test_mode holds every clock gate open, scan_en turns every scan
# flop to its chain
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# clk: every port
# ------------------------------------------------------------------------------

set shift_inputs  [all_inputs -no_clocks]
set shift_outputs [all_outputs]

set_input_delay  {*}$core_clock -max 4000 $shift_inputs
set_input_delay  {*}$core_clock -min 0    $shift_inputs
set_output_delay {*}$core_clock -max 4000 $shift_outputs
set_output_delay {*}$core_clock -min 0    $shift_outputs
