{
  "top": "snc_router",
  "files": [
    "build/snc_router_r14/src/rtl/snc_pkg.sv",
    "build/snc_router_r14/src/rtl/snc_clock_gate.sv",
    "build/snc_router_r14/src/rtl/snc_sync2.sv",
    "build/snc_router_r14/src/rtl/snc_reset_sync.sv",
    "build/snc_router_r14/src/rtl/snc_sram_256x64.sv",
    "build/snc_router_r14/src/rtl/snc_sram_256x32.sv",
    "build/snc_router_r14/src/rtl/snc_secded_encode.sv",
    "build/snc_router_r14/src/rtl/snc_secded_decode.sv",
    "build/snc_router_r14/src/rtl/snc_ingress.sv",
    "build/snc_router_r14/src/rtl/snc_map_unit.sv",
    "build/snc_router_r14/src/rtl/snc_delay_line.sv",
    "build/snc_router_r14/src/rtl/snc_egress.sv",
    "build/snc_router_r14/src/rtl/snc_sched.sv",
    "build/snc_router_r14/src/rtl/snc_shadow_bank.sv",
    "build/snc_router_r14/src/rtl/snc_recall.sv",
    "build/snc_router_r14/src/rtl/snc_monitor.sv",
    "build/snc_router_r14/src/rtl/snc_config.sv",
    "build/snc_router_r14/src/rtl/snc_ahb_slave.sv",
    "build/snc_router_r14/src/rtl/snc_bridge.sv",
    "build/snc_router_r14/src/rtl/snc_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "snc_router_tb",
    "files": [
      "build/snc_router_r14/src/tb/snc_tb_pkg.sv",
      "build/snc_router_r14/src/tb/snc_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=quarter",
      "+test=hazards",
      "+test=maps",
      "+test=walks",
      "+test=fallback",
      "+test=backpressure",
      "+test=ecc",
      "+test=resets",
      "+test=models"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "refmodel/snc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
