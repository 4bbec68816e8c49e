{
  "top": "cdu_cluster",
  "files": [
    "rtl/common/cdu_clock_gate.sv",
    "rtl/common/cdu_sram_hot.sv",
    "rtl/common/cdu_sram_queue.sv",
    "rtl/cluster/cdu_child_tester.sv",
    "rtl/cluster/cdu_cluster.sv",
    "rtl/cluster/cdu_context_stack.sv",
    "rtl/cluster/cdu_hot_store.sv",
    "rtl/cluster/cdu_hot_xbar.sv",
    "rtl/cluster/cdu_lane.sv",
    "rtl/cluster/cdu_miss_port.sv",
    "rtl/cluster/cdu_result_arbiter.sv",
    "rtl/cluster/cdu_sphere_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdu_tb",
    "instance": "dut.u_cluster0",
    "files": [
      "rtl/common/cdu_clock_divider.sv",
      "rtl/common/cdu_reset_sync.sv",
      "rtl/common/cdu_sram_node.sv",
      "rtl/top/cdu.sv",
      "rtl/top/cdu_counters.sv",
      "rtl/top/cdu_dispatcher.sv",
      "rtl/top/cdu_event_counter.sv",
      "rtl/top/cdu_load_handler.sv",
      "rtl/top/cdu_node_bank.sv",
      "rtl/top/cdu_node_gather.sv",
      "rtl/top/cdu_node_xbar.sv",
      "rtl/top/cdu_passthrough.sv",
      "rtl/top/cdu_regs.sv",
      "rtl/top/cdu_result_merge.sv",
      "rtl/top/cdu_secded_dec.sv",
      "rtl/top/cdu_secded_enc.sv",
      "tb/cdu_tb_pkg.sv",
      "tb/cdu_tb_axi_master.sv",
      "tb/cdu_tb_port_checks.sv",
      "tb/cdu_tb_pt_east.sv",
      "tb/cdu_tb_pt_west.sv",
      "tb/cdu_tb_scoreboard.sv",
      "tb/cdu_tb_stream_driver.sv",
      "tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random_miss +seed=2",
      "+test=miss_bank",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=passthrough",
      "+test=regs",
      "+test=load_arb",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/cdu_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
