{
  "top": "turda_dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buf.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/dsc_clkrst.sv",
    "rtl/dsc_capture.sv",
    "rtl/dsc_eq.sv",
    "rtl/dsc_target.sv",
    "rtl/dsc_error.sv",
    "rtl/dsc_lms.sv",
    "rtl/dsc_class.sv",
    "rtl/dsc_corr.sv",
    "rtl/dsc_event.sv",
    "rtl/dsc_stats.sv",
    "rtl/dsc_dmap.sv",
    "rtl/dsc_sram_port.sv",
    "rtl/dsc_access.sv",
    "rtl/dsc_shadow.sv",
    "rtl/dsc_ahb.sv",
    "rtl/turda_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "hresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_turda_dsc",
    "files": [
      "tb/adc_feed_pkg.sv",
      "tb/dsc_ref_pkg.sv",
      "tb/dsc_check_pkg.sv",
      "tb/tb_turda_dsc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=adapt",
      "+test=classify",
      "+test=records",
      "+test=wreset",
      "+test=handshake",
      "+test=hreset",
      "+test=disable",
      "+test=update_reset",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dsc_ref_pkg.sv",
  "macros": [
    "turda_adc",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
