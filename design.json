{
  "top": "ecs",
  "files": [
    "rtl/ecs_pkg.sv",
    "rtl/ecs.sv",
    "rtl/ecs_axi_slave.sv",
    "rtl/ecs_credit_egress.sv",
    "rtl/ecs_credit_port.sv",
    "rtl/ecs_flow_state.sv",
    "rtl/ecs_flow_table.sv",
    "rtl/ecs_global_ctrl.sv",
    "rtl/ecs_heap.sv",
    "rtl/ecs_heap_first.sv",
    "rtl/ecs_heap_least.sv",
    "rtl/ecs_heap_node.sv",
    "rtl/ecs_heap_reorder.sv",
    "rtl/ecs_pipe_regs.sv",
    "rtl/ecs_pipeline.sv",
    "rtl/ecs_reset_sync.sv",
    "rtl/ecs_slot_ctrl.sv",
    "rtl/ecs_sram_256x128.sv",
    "rtl/ecs_sram_256x64.sv",
    "rtl/ecs_sram_32x46.sv",
    "rtl/ecs_sram_64x256.sv",
    "rtl/ecs_status_ingress.sv",
    "rtl/ecs_strobe_port.sv",
    "rtl/ecs_sync_cell.sv",
    "rtl/ecs_tag_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "aclk",
      "period_ns": 1.702,
      "target_ns": 1.702
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecs_tb",
    "files": [
      "model/ecs_model.sv",
      "tb/ecs_access_frame.sv",
      "tb/ecs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full_heaps +seed=1",
      "+test=review",
      "+test=resets",
      "+test=reset_crossing",
      "+test=regs",
      "+test=parity_empty",
      "+test=model_check",
      "+test=meetings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecs_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_credit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
