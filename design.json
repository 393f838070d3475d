{
  "top": "pfe",
  "files": [
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_clock_mux.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sram_256x256.sv",
    "rtl/pfe_sram_256x128.sv",
    "rtl/pfe_intake.sv",
    "rtl/pfe_fill.sv",
    "rtl/pfe_funnel.sv",
    "rtl/pfe_trailer.sv",
    "rtl/pfe_slot.sv",
    "rtl/pfe_parity.sv",
    "rtl/pfe_extent.sv",
    "rtl/pfe_flush.sv",
    "rtl/pfe_crc32c.sv",
    "rtl/pfe_gather.sv",
    "rtl/pfe_egress_fifo.sv",
    "rtl/pfe_egress.sv",
    "rtl/pfe_passthru.sv",
    "rtl/pfe_csr.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714286,
      "target_ns": 0.714286
    },
    {
      "port": "clk_csr",
      "period_ns": 1.428572,
      "target_ns": 1.428572
    },
    {
      "port": "clk_fab",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_model.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=frames",
      "+test=stalls",
      "+test=eos",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_csr",
      "+test=reset_all",
      "+test=passthru",
      "+test=rebuild"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pfe_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "intake_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
