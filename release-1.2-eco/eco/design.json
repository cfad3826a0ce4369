{
  "top": "mld",
  "files": [
    "build/mld/eco-src/rtl/mld_reset.sv",
    "build/mld/eco-src/rtl/mld_sync.sv",
    "build/mld/eco-src/rtl/mld_clock_gate.sv",
    "build/mld/eco-src/rtl/mld_sram_256x32.sv",
    "build/mld/eco-src/rtl/mld_sram_256x128.sv",
    "build/mld/eco-src/rtl/mld_sram_128x64.sv",
    "build/mld/eco-src/rtl/mld_rf_128x64.sv",
    "build/mld/eco-src/rtl/mld_apb.sv",
    "build/mld/eco-src/rtl/mld_regs.sv",
    "build/mld/eco-src/rtl/mld_stream_in.sv",
    "build/mld/eco-src/rtl/mld_line_buffer.sv",
    "build/mld/eco-src/rtl/mld_weight.sv",
    "build/mld/eco-src/rtl/mld_ifft_stage.sv",
    "build/mld/eco-src/rtl/mld_ifft.sv",
    "build/mld/eco-src/rtl/mld_reorder.sv",
    "build/mld/eco-src/rtl/mld_detect.sv",
    "build/mld/eco-src/rtl/mld_accumulate.sv",
    "build/mld/eco-src/rtl/mld_corner_store.sv",
    "build/mld/eco-src/rtl/mld_resample_coef.sv",
    "build/mld/eco-src/rtl/mld_resample_lane.sv",
    "build/mld/eco-src/rtl/mld_resample.sv",
    "build/mld/eco-src/rtl/mld_stream_out.sv",
    "build/mld/eco-src/rtl/mld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mld_tb",
    "files": [
      "build/mld/eco-src/tb/mld_model_pkg.sv",
      "build/mld/eco-src/tb/mld_bench_if.sv",
      "build/mld/eco-src/tb/mld_bench_pkg.sv",
      "build/mld/eco-src/tb/mld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=core_reset_stream",
      "+test=core_reset_apb",
      "+test=apb_reset",
      "+test=framing,saturation",
      "+test=backpressure",
      "+test=swath_change",
      "+test=step_bounds",
      "+test=paced",
      "+test=registers,reset_mid_line,twiddle_saturation,swath_handover",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/mld_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
