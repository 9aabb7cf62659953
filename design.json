{
  "top": "rawson_aec",
  "files": [
    "rtl/aec_sync.sv",
    "rtl/aec_reset_sync.sv",
    "rtl/aec_clock_gate.sv",
    "rtl/aec_sram_512x64.sv",
    "rtl/aec_sram_256x32.sv",
    "rtl/aec_samples.sv",
    "rtl/aec_basis.sv",
    "rtl/aec_fft.sv",
    "rtl/aec_delay.sv",
    "rtl/aec_lane.sv",
    "rtl/aec_coef.sv",
    "rtl/aec_seq.sv",
    "rtl/aec_apb.sv",
    "rtl/aec_regs.sv",
    "rtl/aec_tap.sv",
    "rtl/aec_mbist.sv",
    "rtl/rawson_aec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rawson_aec_tb",
    "files": [
      "tb/rawson_aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+1",
      "+test=first_blocks +verilator+rand+reset+2",
      "+test=access",
      "+test=mbist",
      "+test=reset_alone",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=clear",
      "+test=late"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
