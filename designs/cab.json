{
  "top": "cab",
  "files": [
    "rtl/cab_clock_gate.sv",
    "rtl/cab_sync.sv",
    "rtl/cab_sram_256x128.sv",
    "rtl/cab_sram_256x64.sv",
    "rtl/cab_sram_arbiter.sv",
    "rtl/cab_sram_256x256.sv",
    "rtl/cab_lane_recip_table.sv",
    "rtl/cab_lane_recip.sv",
    "rtl/cab_lane.sv",
    "rtl/cab_working_set.sv",
    "rtl/cab_issue.sv",
    "rtl/cab_convergence.sv",
    "rtl/cab_engine.sv",
    "rtl/cab_slice_pins.sv",
    "rtl/cab_ingress.sv",
    "rtl/cab_entry_state.sv",
    "rtl/cab_scheduler.sv",
    "rtl/cab_gather.sv",
    "rtl/cab_scatter.sv",
    "rtl/cab_slice_rehome.sv",
    "rtl/cab_result_mux.sv",
    "rtl/cab_slice.sv",
    "rtl/cab_reset_pipe.sv",
    "rtl/cab_force_stage.sv",
    "rtl/cab_int_in_stage.sv",
    "rtl/cab_int_out_stage.sv",
    "rtl/cab_bond_table.sv",
    "rtl/cab_dispatcher.sv",
    "rtl/cab_result_merge.sv",
    "rtl/cab_ring_node.sv",
    "rtl/cab_regs.sv",
    "rtl/cab_slice_link.sv",
    "rtl/cab_reservation.sv",
    "rtl/cab_crossbar.sv",
    "rtl/cab_router_link.sv",
    "rtl/cab_transit_buffer.sv",
    "rtl/cab_rehome_top.sv",
    "rtl/cab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cab_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/cab_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stress",
      "+test=rehome",
      "+test=full",
      "+test=router",
      "+test=resets",
      "+test=ring_resets",
      "+test=overlap",
      "+test=nodes",
      "+test=node_resets",
      "+test=node_races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cab_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "cab_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cab_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clusters_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
