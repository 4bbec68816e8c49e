// ============================================================================
// bench.f  Files of the top-level testbench and the unit
// ============================================================================

// macro and kit-cell models
tb/models/asap7_cells.sv
tb/models/fakeram7_128x64.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram7_256x34.v

// unit
rtl/cluster/cdu_child_tester.sv
rtl/cluster/cdu_cluster.sv
rtl/cluster/cdu_context_stack.sv
rtl/cluster/cdu_hot_store.sv
rtl/cluster/cdu_hot_xbar.sv
rtl/cluster/cdu_lane.sv
rtl/cluster/cdu_miss_port.sv
rtl/cluster/cdu_result_arbiter.sv
rtl/cluster/cdu_sphere_queue.sv
rtl/common/cdu_clock_divider.sv
rtl/common/cdu_clock_gate.sv
rtl/common/cdu_reset_sync.sv
rtl/common/cdu_sram_hot.sv
rtl/common/cdu_sram_node.sv
rtl/common/cdu_sram_queue.sv
rtl/top/cdu.sv
rtl/top/cdu_counters.sv
rtl/top/cdu_dispatcher.sv
rtl/top/cdu_event_counter.sv
rtl/top/cdu_load_handler.sv
rtl/top/cdu_node_bank.sv
rtl/top/cdu_node_gather.sv
rtl/top/cdu_node_xbar.sv
rtl/top/cdu_passthrough.sv
rtl/top/cdu_regs.sv
rtl/top/cdu_result_merge.sv
rtl/top/cdu_secded_dec.sv
rtl/top/cdu_secded_enc.sv

// testbench
tb/cdu_tb_pkg.sv
tb/cdu_tb_axi_master.sv
tb/cdu_tb_port_checks.sv
tb/cdu_tb_pt_east.sv
tb/cdu_tb_pt_west.sv
tb/cdu_tb_scoreboard.sv
tb/cdu_tb_stream_driver.sv
tb/cdu_tb.sv

// miss latency probe, bound into every cluster, so it stays out of the
// sign-off bench, which reads no port inside the unit
tb/cdu_tb_miss_probe.sv

// rotating priority of the miss port and loads kept apart from lane reads,
// bound into the cluster's units for the same reason
tb/cdu_tb_miss_order.sv
tb/cdu_tb_load_apart.sv

// fill level of every sphere queue, and the stall check of the sphere port
// that reads it, kept out of the sign-off bench for the same reason
tb/cdu_tb_queue_fill.sv
tb/cdu_tb_dispatch_stall.sv
