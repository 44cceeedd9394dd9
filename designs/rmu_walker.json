{
  "top": "rmu_walker",
  "files": [
    "rtl/common/rmu_pkg.sv",
    "rtl/common/rmu_sram_256x64.sv",
    "rtl/common/rmu_clock_gate.sv",
    "rtl/walker/rmu_walker_arbiter.sv",
    "rtl/walker/rmu_walker_context.sv",
    "rtl/walker/rmu_walker_join.sv",
    "rtl/walker/rmu_walker_cache_port.sv",
    "rtl/walker/rmu_walker_cache.sv",
    "rtl/walker/rmu_walker_cluster.sv",
    "rtl/walker/rmu_walker_response.sv",
    "rtl/walker/rmu_walker_sequencer.sv",
    "rtl/walker/rmu_walker_read.sv",
    "rtl/walker/rmu_walker_fill.sv",
    "rtl/walker/rmu_walker_report.sv",
    "rtl/walker/rmu_walker.sv"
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
      "rtl/common/rmu_sram_256x128.sv",
      "rtl/common/rmu_rf_64x64.sv",
      "rtl/common/rmu_clock_div.sv",
      "rtl/common/rmu_reset_sync.sv",
      "rtl/slice/rmu_slice_queue.sv",
      "rtl/slice/rmu_slice_table.sv",
      "rtl/slice/rmu_slice_init.sv",
      "rtl/slice/rmu_slice_tag_compare.sv",
      "rtl/slice/rmu_slice_set_merge.sv",
      "rtl/slice/rmu_slice_result.sv",
      "rtl/slice/rmu_slice.sv",
      "rtl/top/rmu_axi_regs.sv",
      "rtl/top/rmu_first_one.sv",
      "rtl/top/rmu_rotate_pick.sv",
      "rtl/top/rmu_ingress.sv",
      "rtl/top/rmu_steer.sv",
      "rtl/top/rmu_lane_queue.sv",
      "rtl/top/rmu_egress.sv",
      "rtl/top/rmu_staging.sv",
      "rtl/top/rmu_report_queue.sv",
      "rtl/top/rmu_replay.sv",
      "rtl/top/rmu_fill_router.sv",
      "rtl/top/rmu_cpl_decode.sv",
      "rtl/top/rmu_shootdown.sv",
      "rtl/top/rmu_event_collect.sv",
      "rtl/top/rmu_top.sv",
      "tb/rmu_tb_pkg.sv",
      "tb/rmu_tb_seq_pkg.sv",
      "tb/rmu_tb_west.sv",
      "tb/rmu_tb_east.sv",
      "tb/rmu_tb_ptw.sv",
      "tb/rmu_tb_axi.sv",
      "tb/rmu_tb_tests.sv",
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks,invalid_directory",
      "+test=table_full",
      "+test=backpressure,release_credits",
      "+test=miss_burst",
      "+test=shootdown,fill_withdraw",
      "+test=axi",
      "+test=flush",
      "+test=reset",
      "+test=reset_axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_walker"
  },
  "spec": "doc/spec.rst",
  "model": "model/rmu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmu_walker/config.mk",
    "sdc": [
      "constraints/rmu_walker/func.sdc"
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
