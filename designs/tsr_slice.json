{
  "top": "tsr_slice",
  "files": [
    "rtl/tsr_pkg.sv",
    "rtl/lib/tsr_clock_gate.sv",
    "rtl/lib/tsr_reset_sync.sv",
    "rtl/lib/tsr_sync2.sv",
    "rtl/sram/tsr_sram_column.sv",
    "rtl/sram/tsr_sram_mask.sv",
    "rtl/sram/tsr_sram_syndrome.sv",
    "rtl/sram/tsr_sram_varlist.sv",
    "rtl/sram/tsr_sram_way.sv",
    "rtl/slice/tsr_fold.sv",
    "rtl/slice/tsr_rotator.sv",
    "rtl/slice/tsr_slice.sv",
    "rtl/slice/tsr_slice_anchor.sv",
    "rtl/slice/tsr_slice_issue.sv",
    "rtl/slice/tsr_slice_lookup.sv",
    "rtl/slice/tsr_slice_queue.sv",
    "rtl/slice/tsr_slice_rotate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tsr_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/tsr_intake.sv",
      "rtl/top/tsr_mask_builder.sv",
      "rtl/top/tsr_ranker.sv",
      "rtl/top/tsr_reg_core.sv",
      "rtl/top/tsr_reg_front.sv",
      "rtl/top/tsr_sequencer.sv",
      "rtl/top/tsr_top.sv",
      "rtl/top/tsr_write_bus.sv",
      "model/tsr_model_pkg.sv",
      "tb/tsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/column_table.hex",
      "tests/cases/windows.hex"
    ],
    "seconds": null,
    "plusargs": [
      "+test=smoke",
      "+test=dictionary",
      "+test=throughput",
      "+test=backpressure +seed=2",
      "+test=register_traffic +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=gaps +seed=6",
      "+test=limits +seed=7",
      "+test=anchor_tree +seed=8",
      "+test=workload",
      "+test=register_map"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsr_slice_func.sdc"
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
