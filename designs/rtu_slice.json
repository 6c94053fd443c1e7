{
  "top": "rtu_slice",
  "files": [
    "rtl/common/rtu_pkg.sv",
    "rtl/common/rtu_clock_mux.sv",
    "rtl/common/rtu_clock_gate.sv",
    "rtl/common/rtu_bist_engine.sv",
    "rtl/common/rtu_sram_256x128.sv",
    "rtl/common/rtu_sram_256x32.sv",
    "rtl/common/rtu_rf_64x64.sv",
    "rtl/common/rtu_rf_128x64.sv",
    "rtl/slice/slice_bin_alloc.sv",
    "rtl/slice/slice_bin_lookup.sv",
    "rtl/slice/slice_find_first.sv",
    "rtl/slice/slice_issue.sv",
    "rtl/slice/slice_ray_store.sv",
    "rtl/slice/slice_ray_table.sv",
    "rtl/slice/slice_retire_queue.sv",
    "rtl/slice/slice_round_robin.sv",
    "rtl/slice/slice_tag_table.sv",
    "rtl/slice/slice_traverse.sv",
    "rtl/slice/rtu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/common/rtu_reset_sync.sv",
      "rtl/common/rtu_sync.sv",
      "rtl/common/rtu_sram_256x256.sv",
      "rtl/common/rtu_sram_256x64.sv",
      "rtl/top/top_bist.sv",
      "rtl/top/top_dealer.sv",
      "rtl/top/top_lane.sv",
      "rtl/top/top_node_cache.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/top_retire.sv",
      "rtl/top/top_ring_node.sv",
      "rtl/top/rtu.sv",
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_l1.sv",
      "tb/rtu_tb_ring.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=age",
      "+test=cache",
      "+test=backpressure",
      "+test=overflow",
      "+test=core_reset",
      "+test=ring",
      "+test=bist",
      "+test=traffic",
      "+test=tags",
      "+test=rounds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_slice/config.mk",
    "sdc": [
      "constraints/rtu_slice/func.sdc"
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
