{
  "top": "kildare_tlb",
  "files": [
    "rtl/kildare_tlb_pkg.sv",
    "rtl/kildare_tlb.sv",
    "rtl/tlb_cfg_front.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_fill.sv",
    "rtl/tlb_l0.sv",
    "rtl/tlb_l1_issue.sv",
    "rtl/tlb_l1_resolve.sv",
    "rtl/tlb_l1_select.sv",
    "rtl/tlb_l1_way4k.sv",
    "rtl/tlb_l1_way_large.sv",
    "rtl/tlb_miss_queue.sv",
    "rtl/tlb_port.sv",
    "rtl/tlb_regs.sv",
    "rtl/tlb_reset_sync.sv",
    "rtl/tlb_sram_128x64.sv",
    "rtl/tlb_sram_256x32.sv",
    "rtl/tlb_sram_256x34.sv",
    "rtl/tlb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kildare_tlb_tb",
    "files": [
      "tb/kildare_tlb_tb_pkg.sv",
      "tb/kildare_tlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=inval_race +seed=3",
      "+test=merge_storm,retry_fairness +seed=4",
      "+test=large_pages +seed=5",
      "+test=fault_fill +seed=6",
      "+test=parity +seed=7",
      "+test=registers",
      "+test=core_reset,cfg_core_reset +seed=8",
      "+test=cfg_reset +seed=9",
      "+test=scenarios"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tlb_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kildare_tlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
