{
  "top": "cfr",
  "files": [
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_sram_sp256x32.sv",
    "rtl/cfr_sram_tp128x64.sv",
    "rtl/cfr_sram_tp64x64.sv",
    "rtl/cfr_ingress.sv",
    "rtl/cfr_coarse_detect.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_weight.sv",
    "rtl/cfr_coarse_assign.sv",
    "rtl/cfr_pulse_alloc.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_combine.sv",
    "rtl/cfr_interp.sv",
    "rtl/cfr_fine_detect.sv",
    "rtl/cfr_fine_assign.sv",
    "rtl/cfr_ahb_slave.sv",
    "rtl/cfr_cdc_handshake.sv",
    "rtl/cfr_regs.sv",
    "rtl/cfr_table_loader.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_adjacent_fine_peaks",
      "+test=dr2_fine_allocators_busy",
      "+test=dr3_full_scale_overlap",
      "+test=dr9_threshold_mid_peak",
      "+test=dr10_bypass_stopped",
      "+test=core_reset_mid_pulse",
      "+test=fabric_reset_table_read",
      "+test=core_reset_short_access",
      "+test=registers",
      "+test=reset_sweep",
      "+test=reset_handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": [
        "macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
