# ==============================================================================
# cdu_cluster_func.sdc  Functional mode constraints of one cluster
# ==============================================================================

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
#
# Every cluster port is registered on both sides of the boundary. A port path
# is the top's register and wire to the pin, then the cluster's wire to its
# own register (or the reverse). Each side takes its estimate at the slow
# corner and half of what remains of the cycle less uncertainty (882 ps). The
# port delay is the top's part, rounded up to half or 0.6 of the period.
#
#   ports                          top side   cluster side   top part   delay
#   north in  (mrsp hld cfg ctl)     150          130           451       455
#   north out (mreq sts)             120          130           436       455
#   south in  (sph res_ready spare)  310          130           531       545
#   south out (sph_ready res)        280          130           516       545
#
# North: the top's registers stand in the middle strip right above the
# cluster, within 40 um of its pins (clock to output 60, wire and one buffer
# 40, skew between the two levels' registers 50; setup 30 in place of the
# clock to output for outputs). South: the dispatcher and result merge sit in
# the south strip, and their buses run up to 450 um to the farthest cluster
# (buffered wire 45 ps per 100 um, 200 ps). The cluster side is a port
# buffer, up to 30 um of wire and the setup of the entry register, or the
# clock to output of the exit register and its wire out. The cluster's
# sign-off configuration holds the same delays as its port limits.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]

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

# Functional mode holds test_mode and scan_en low, so clock gates follow
# their enables and no scan flop shifts
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# clk: north ports
# ------------------------------------------------------------------------------

set north_inputs [get_ports {
    rst_n test_mode scan_en scan_in*
    mrsp_valid mrsp_data* mrsp_err mrsp_tag*
    hld_valid hld_addr* hld_data*
    cfg_parity_flip
}]
set north_outputs [get_ports {
    mreq_valid mreq_addr* mreq_tag*
    sts_visits* sts_conflicts* sts_waits* sts_empties* sts_parity* sts_overflow
}]

set_input_delay  {*}$core_clock -max 455 $north_inputs
set_input_delay  {*}$core_clock -min 0   $north_inputs
set_output_delay {*}$core_clock -max 455 $north_outputs
set_output_delay {*}$core_clock -min 0   $north_outputs

# Each chain leaves through a lockup latch that opens on the falling edge, so
# scan_out starts half a cycle late. Its only load is the first flop of the
# top's chain segment, which the flow places beside the pin: 20 um of wire and
# that flop's setup, 150 ps at most.
set_output_delay {*}$core_clock -max 150 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# clk: south ports
# ------------------------------------------------------------------------------

set south_inputs  [get_ports {sph_valid sph_data* res_ready spare_in*}]
set south_outputs [get_ports {sph_ready res_valid res_data*}]

set_input_delay  {*}$core_clock -max 545 $south_inputs
set_input_delay  {*}$core_clock -min 0   $south_inputs
set_output_delay {*}$core_clock -max 545 $south_outputs
set_output_delay {*}$core_clock -min 0   $south_outputs
