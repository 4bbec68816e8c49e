# ==============================================================================
# cdu_shift.sdc  Scan shift mode constraints of the collision unit
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

# In shift the divider wrapper passes clk itself to the register block and on
# to the forwarded clock pin
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 1 \
    [get_ports s_axi_aclk]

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

# Shift mode: test_mode holds every clock gate open and selects clk for the
# register block, scan_en turns every scan flop to its chain
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# clk: every synchronous port
# ------------------------------------------------------------------------------

set reset_inputs  [get_ports {rst_n s_axi_aresetn}]
set shift_inputs  [delete_from_list [all_inputs -no_clocks] $reset_inputs]
set shift_outputs [delete_from_list [all_outputs] [get_ports s_axi_aclk]]

set_input_delay  {*}$core_clock -max 4000 $shift_inputs
set_input_delay  {*}$core_clock -min 0    $shift_inputs
set_output_delay {*}$core_clock -max 4000 $shift_outputs
set_output_delay {*}$core_clock -min 0    $shift_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and s_axi_aresetn stay asynchronous in shift and reach only the clear
# pins of their synchronizers' first two flops, which are no scan flops. The
# bound is the shift port budget.
set_max_delay 4000 -ignore_clock_latency -from $reset_inputs
# Release is resampled by the synchronizers, so hold is not timed
set_false_path -hold -from $reset_inputs
