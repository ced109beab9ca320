{
  "top": "iommu",
  "files": [
    "rtl/iommu.sv",
    "rtl/iommu_cfg.sv",
    "rtl/iommu_cfg_core.sv",
    "rtl/iommu_cfg_port.sv",
    "rtl/iommu_clock_gate.sv",
    "rtl/iommu_clock_mux.sv",
    "rtl/iommu_intake.sv",
    "rtl/iommu_inval.sv",
    "rtl/iommu_lookup.sv",
    "rtl/iommu_miss.sv",
    "rtl/iommu_pending.sv",
    "rtl/iommu_pick_first.sv",
    "rtl/iommu_replace.sv",
    "rtl/iommu_respond.sv",
    "rtl/iommu_round_robin.sv",
    "rtl/iommu_sram_128x64.sv",
    "rtl/iommu_sram_256x128.sv",
    "rtl/iommu_sram_256x32.sv",
    "rtl/iommu_walk.sv",
    "rtl/iommu_walk_cache.sv",
    "rtl/iommu_walk_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iommu_tb",
    "files": [
      "tb/iommu_model.sv",
      "tb/iommu_tb_memory.sv",
      "tb/iommu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=streams +seed=2",
      "+test=keys +seed=3",
      "+test=overload +seed=4",
      "+test=tables +seed=5",
      "+test=answers +seed=6",
      "+test=invalidate +seed=7",
      "+test=resets +seed=8",
      "+test=backpressure +seed=9",
      "+test=faults +seed=10",
      "+test=mixed +seed=11",
      "+test=caches +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iommu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iommu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
