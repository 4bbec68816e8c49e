# ==============================================================================
# cdu_func.sdc  Functional mode constraints of the collision unit
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 909

create_clock -name clk -period $core_period [get_ports clk]

# The register block's clock is created on the divider wrapper's output cell,
# not on the divider flop, so that the tree builder can buffer behind it
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_divider.u_clk_mux/Y]

# Forwarded to the AXI4-Lite master, which runs on this pin
create_generated_clock -name s_axi_aclk -source [get_pins u_clock_divider.u_clk_mux/Y] \
    -divide_by 1 [get_ports s_axi_aclk]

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

# Functional mode: clock gates and the divider's clock choice follow their
# enables, and no scan flop shifts
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival s_axi_aclk]

# ------------------------------------------------------------------------------
# clk: sphere input and result stream, south
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {sph_valid sph_data* res_ready}]
set stream_outputs [get_ports {sph_ready res_valid res_data*}]

set_input_delay  {*}$core_clock -max 364 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 364 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ------------------------------------------------------------------------------
# clk: node load, north
# ------------------------------------------------------------------------------

set load_inputs  [get_ports {load_valid load_data*}]
set load_outputs [get_ports load_ready]

set_input_delay  {*}$core_clock -max 455 $load_inputs
set_input_delay  {*}$core_clock -min 0   $load_inputs
set_output_delay {*}$core_clock -max 455 $load_outputs
set_output_delay {*}$core_clock -min 0   $load_outputs

# ------------------------------------------------------------------------------
# clk: pass-through, west to east
# ------------------------------------------------------------------------------

set pass_inputs  [get_ports {pt_w_data* pt_w_side* pt_w_valid pt_e_credit*}]
set pass_outputs [get_ports {pt_e_data* pt_e_side* pt_e_valid pt_w_credit*}]

set_input_delay  {*}$core_clock -max 500 $pass_inputs
set_input_delay  {*}$core_clock -min 0   $pass_inputs
set_output_delay {*}$core_clock -max 500 $pass_outputs
set_output_delay {*}$core_clock -min 0   $pass_outputs

# ------------------------------------------------------------------------------
# clk: test ports, north
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

set_input_delay  {*}$core_clock -max 364 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 364 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs

# ------------------------------------------------------------------------------
# s_axi_aclk: AXI4-Lite register port, north
# ------------------------------------------------------------------------------

set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr*
    s_axi_wvalid  s_axi_wdata* s_axi_wstrb*
    s_axi_bready
    s_axi_arvalid s_axi_araddr*
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp*
    s_axi_arready
    s_axi_rvalid  s_axi_rdata* s_axi_rresp*
}]

set_input_delay  {*}$axi_clock -max 818 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 818 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n s_axi_aresetn}]

# rst_n and s_axi_aresetn are asynchronous at the pins and reach only the
# clear pins of their synchronizers' first two flops. Assertion must reach
# them within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Release is resampled by the synchronizers, so hold is not timed
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Scan chains in functional mode
# ------------------------------------------------------------------------------

# With scan_en held at 0 no scan input reaches a register, which the
# equivalence proof of the final netlist against the RTL (scan_en at 0,
# chains absent from the RTL) shows. The chains are timed in shift mode.
set_false_path -to [get_pins -hierarchical */SI]
set_false_path -to [get_pins {u_cluster*/scan_in*}]
