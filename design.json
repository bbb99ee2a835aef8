{
  "top": "bosham_ppu",
  "files": [
    "rtl/bosham_ppu.v",
    "rtl/ppu_apb_bridge.v",
    "rtl/ppu_challenges.v",
    "rtl/ppu_clock_gate.v",
    "rtl/ppu_coef_store.v",
    "rtl/ppu_gate_eval.v",
    "rtl/ppu_mac_lane.v",
    "rtl/ppu_macro_clock_gate.v",
    "rtl/ppu_regs.v",
    "rtl/ppu_res_egress.v",
    "rtl/ppu_reset_sync.v",
    "rtl/ppu_revision.v",
    "rtl/ppu_row_buffer.v",
    "rtl/ppu_row_ingress.v",
    "rtl/ppu_scheduler.v",
    "rtl/ppu_sram_256x64.v",
    "rtl/ppu_sync.v",
    "rtl/ppu_tree.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bosham_ppu_tb",
    "files": [
      "tb/bosham_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=case",
      "+test=errors",
      "+test=resets_core",
      "+test=resets_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_interval",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
