{
  "top": "mcfe_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcfe_tb",
    "files": [
      "model/mcfe_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=ordering",
      "+test=disable",
      "+test=qos",
      "+test=deadlock",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcfe_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "mcfe_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcfe_top/config.mk",
    "sdc": [
      "constraints/mcfe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "In-depth Understanding of QoS Systems in SoC Chips",
      "Isolation QoS Setups to Control Memory Contention on MPSoCs",
      "Runtime QoS Support for MPSoC"
    ]
  }
}
