# ==============================================================================
# lane_pair.ys  Frozen and mutated lane as one pair of netlists
# ==============================================================================

# ------------------------------------------------------------------------------
# Frozen lane
# ------------------------------------------------------------------------------

read_slang --top lane_reset frozen/rtl/cluster/cdu_lane.sv frozen/rtl/cluster/cdu_child_tester.sv frozen/rtl/cluster/cdu_context_stack.sv frozen/rtl/common/cdu_clock_gate.sv frozen/tb/models/asap7_cells.sv reset_length.sv lane_reset.sv
hierarchy -top lane_reset
proc
flatten
opt_clean

# The stack's latch clock gates become clock enables, which is exact while
# test_mode is 0 and the enables come from flops of the same clock
formalff -declockgate
memory_map
opt_clean
select -assert-none t:$dlatch t:$mem_v2 %u
select -assert-none t:$dff t:$dffe %u w:clk %co1:+[CLK] %d
rename lane_reset lane_frozen
design -stash frozen

# ------------------------------------------------------------------------------
# Mutated lane
# ------------------------------------------------------------------------------

read_slang --top lane_reset mutated/rtl/cluster/cdu_lane.sv mutated/rtl/cluster/cdu_child_tester.sv mutated/rtl/cluster/cdu_context_stack.sv mutated/rtl/common/cdu_clock_gate.sv frozen/tb/models/asap7_cells.sv reset_length.sv lane_reset.sv
hierarchy -top lane_reset
proc
flatten
opt_clean
formalff -declockgate
memory_map
opt_clean
select -assert-none t:$dlatch t:$mem_v2 %u
select -assert-none t:$dff t:$dffe %u w:clk %co1:+[CLK] %d
rename lane_reset lane_mutant
design -stash mutant

# ------------------------------------------------------------------------------
# Pair
# ------------------------------------------------------------------------------

design -copy-from frozen -as lane_frozen lane_frozen
design -copy-from mutant -as lane_mutant lane_mutant

# Registers that the miter's relation names
expose -shared w:u_lane.a_ctx w:u_lane.b_ctx w:u_lane.c_ctx w:u_lane.n_ctx w:u_lane.r_ctx w:u_lane.s_ctx
expose -shared w:u_lane.a_child w:u_lane.a_fresh w:u_lane.a_moved w:u_lane.b_err w:u_lane.b_node w:u_lane.b_visit_fill w:u_lane.b_visit_hot w:u_lane.c_err w:u_lane.c_node w:u_lane.c_pop_base w:u_lane.c_pop_entry w:u_lane.c_pop_nodemask w:u_lane.c_pop_pending w:u_lane.c_visit_fill w:u_lane.c_visit_hot w:u_lane.r_fill w:u_lane.r_fill_err w:u_lane.r_fill_word w:u_lane.r_hot_grant w:u_lane.s_err w:u_lane.s_node w:u_lane.s_pop_entry w:u_lane.s_visit_fill w:u_lane.s_visit_hot
expose -shared w:u_lane.n_advance w:u_lane.n_exit w:u_lane.n_hits_next w:u_lane.n_next_addr w:u_lane.n_next_child w:u_lane.n_next_level w:u_lane.n_next_miss w:u_lane.n_result w:u_lane.n_visit_fill w:u_lane.n_visit_hot w:u_lane.n_write_base w:u_lane.n_write_enable w:u_lane.n_write_entry w:u_lane.n_write_nodemask w:u_lane.n_write_pending
expose -shared w:u_lane.ev_conflict w:u_lane.ev_empty w:u_lane.ev_overflow w:u_lane.ev_parity w:u_lane.ev_visit w:u_lane.ev_wait w:u_lane.fill_err w:u_lane.fill_valid w:u_lane.fill_word w:u_lane.head_data w:u_lane.prefetch_center w:u_lane.prefetch_free w:u_lane.prefetch_ident w:u_lane.prefetch_limit w:u_lane.prefetch_pose w:u_lane.prefetch_radius w:u_lane.prefetch_radius_sq w:u_lane.prefetch_raw w:u_lane.prefetch_ready w:u_lane.prefetch_wait w:u_lane.ring w:u_lane.rs_valid w:u_lane.slot w:u_lane.tail_data w:u_lane.tail_valid w:u_reset_length.remaining
expose -shared w:u_lane.u_tester.b_distance* w:u_lane.u_tester.c_touched w:u_lane.u_tester.r_half w:u_lane.u_tester.r_half_low w:u_lane.u_tester.s_square*
expose -shared w:u_lane.u_stack.entry_base w:u_lane.u_stack.entry_nodemask w:u_lane.u_stack.entry_pending

# Every other register, so that the pair's trigger covers the whole state
expose -dff -shared lane_frozen lane_mutant
select -assert-none t:$dff t:$dffe %u o:* %ci1:+[Q] %d

miter -equiv -flatten -make_outputs lane_frozen lane_mutant lane_pair
hierarchy -top lane_pair
write_rtlil lane_pair_plain.il

# Speculative reduction: the mutated lane's logic reads these registers from
# inputs that the miter drives, while their outputs stay for its assertions
expose -cut w:gate.u_lane.a_ctx w:gate.u_lane.r_ctx w:gate.u_lane.b_ctx w:gate.u_lane.s_ctx w:gate.u_lane.c_ctx w:gate.u_lane.n_ctx
expose -cut w:gate.u_lane.a_child w:gate.u_lane.b_node w:gate.u_lane.s_node w:gate.u_lane.s_pop_entry w:gate.u_lane.c_node w:gate.u_lane.c_pop_entry w:gate.u_lane.c_pop_base w:gate.u_lane.c_pop_pending w:gate.u_lane.c_pop_nodemask w:gate.u_lane.a_fresh w:gate.u_lane.a_moved w:gate.u_lane.r_fill_word w:gate.u_lane.r_fill_err w:gate.u_lane.r_hot_grant w:gate.u_lane.r_fill w:gate.u_lane.b_visit_hot w:gate.u_lane.b_visit_fill w:gate.u_lane.b_err w:gate.u_lane.s_visit_hot w:gate.u_lane.s_visit_fill w:gate.u_lane.s_err w:gate.u_lane.c_visit_hot w:gate.u_lane.c_visit_fill w:gate.u_lane.c_err
expose -cut w:gate.u_lane.n_next_addr w:gate.u_lane.n_next_miss w:gate.u_lane.n_next_level w:gate.u_lane.n_next_child w:gate.u_lane.n_hits_next w:gate.u_lane.n_result w:gate.u_lane.n_write_entry w:gate.u_lane.n_write_base w:gate.u_lane.n_write_pending w:gate.u_lane.n_write_nodemask w:gate.u_lane.n_visit_hot w:gate.u_lane.n_visit_fill w:gate.u_lane.n_exit w:gate.u_lane.n_advance w:gate.u_lane.n_write_enable
expose -cut w:gate.u_lane.head_data w:gate.u_lane.slot w:gate.u_lane.prefetch_free w:gate.u_lane.rs_valid w:gate.u_lane.ev_visit w:gate.u_lane.ev_conflict w:gate.u_lane.ev_wait w:gate.u_lane.ev_empty w:gate.u_lane.ev_parity w:gate.u_lane.ev_overflow w:gate.u_lane.ring w:gate.u_reset_length.remaining w:gate.u_lane.prefetch_wait w:gate.u_lane.prefetch_raw w:gate.u_lane.prefetch_center w:gate.u_lane.prefetch_radius w:gate.u_lane.prefetch_radius_sq w:gate.u_lane.prefetch_ident w:gate.u_lane.prefetch_pose w:gate.u_lane.prefetch_limit w:gate.u_lane.fill_valid w:gate.u_lane.fill_err w:gate.u_lane.fill_word w:gate.u_lane.tail_valid w:gate.u_lane.tail_data
expose -cut w:gate.u_lane.u_tester.r_half w:gate.u_lane.u_tester.r_half_low w:gate.u_lane.u_tester.b_distance* w:gate.u_lane.u_tester.s_square* w:gate.u_lane.u_tester.c_touched
expose -cut w:gate.u_lane.u_stack.entry_base w:gate.u_lane.u_stack.entry_pending w:gate.u_lane.u_stack.entry_nodemask

# Cut points of the tester's arithmetic and the stack read in the mutated lane
expose -cut w:gate.u_lane.u_tester.r_distance w:gate.u_lane.u_tester.b_square w:gate.u_lane.u_tester.s_touched
expose -cut w:gate.u_lane.s_pop_base w:gate.u_lane.s_pop_pending w:gate.u_lane.s_pop_nodemask
expose w:gold.u_lane.u_tester.r_distance w:gold.u_lane.u_tester.b_square w:gold.u_lane.u_tester.s_touched
expose w:gold.u_lane.s_pop_base w:gold.u_lane.s_pop_pending w:gold.u_lane.s_pop_nodemask

tee -o lane_pair.stat stat
write_rtlil lane_pair.il
