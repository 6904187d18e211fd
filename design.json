{
  "top": "snc_router",
  "files": [
    "rtl/snc_pkg.sv",
    "rtl/snc_clock_gate.sv",
    "rtl/snc_sync2.sv",
    "rtl/snc_reset_sync.sv",
    "rtl/snc_sram_256x64.sv",
    "rtl/snc_sram_256x32.sv",
    "rtl/snc_secded_encode.sv",
    "rtl/snc_secded_decode.sv",
    "rtl/snc_ingress.sv",
    "rtl/snc_map_unit.sv",
    "rtl/snc_delay_line.sv",
    "rtl/snc_egress.sv",
    "rtl/snc_sched.sv",
    "rtl/snc_shadow_bank.sv",
    "rtl/snc_recall.sv",
    "rtl/snc_monitor.sv",
    "rtl/snc_config.sv",
    "rtl/snc_ahb_slave.sv",
    "rtl/snc_bridge.sv",
    "rtl/snc_router.sv"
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
      "tb/snc_tb_pkg.sv",
      "tb/snc_router_tb.sv"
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
