{
  "top": "rmu_slice",
  "files": [
    "rtl/common/rmu_pkg.sv",
    "rtl/common/rmu_sram_256x128.sv",
    "rtl/slice/rmu_slice_queue.sv",
    "rtl/slice/rmu_slice_table.sv",
    "rtl/slice/rmu_slice_init.sv",
    "rtl/slice/rmu_slice_tag_compare.sv",
    "rtl/slice/rmu_slice_set_merge.sv",
    "rtl/slice/rmu_slice_result.sv",
    "rtl/slice/rmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmu_tb",
    "files": [
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/rmu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmu_slice/config.mk",
    "sdc": [
      "constraints/rmu_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
