{
  "top": "cleobury_rla",
  "files": [
    "rtl/rla_sync.sv",
    "rtl/rla_reset_sync.sv",
    "rtl/rla_link_reset.sv",
    "rtl/rla_clock_gate.sv",
    "rtl/rla_sram_512x32.sv",
    "rtl/rla_sram_512x64.sv",
    "rtl/rla_sram_256x32.sv",
    "rtl/rla_async_fifo.sv",
    "rtl/rla_averager.sv",
    "rtl/rla_butterfly.sv",
    "rtl/rla_fit_generator.sv",
    "rtl/rla_fit_moments.sv",
    "rtl/rla_fit_residual.sv",
    "rtl/rla_fit_rms.sv",
    "rtl/rla_fit_serial.sv",
    "rtl/rla_fit_solver.sv",
    "rtl/rla_fit_store.sv",
    "rtl/rla_fitter.sv",
    "rtl/rla_frontend.sv",
    "rtl/rla_host_axis_in.sv",
    "rtl/rla_host_axis_out.sv",
    "rtl/rla_host_decoder.sv",
    "rtl/rla_host_packetizer.sv",
    "rtl/rla_host_port.sv",
    "rtl/rla_phase_buffer.sv",
    "rtl/rla_ramp_detect.sv",
    "rtl/rla_spec_power.sv",
    "rtl/rla_spectrum.sv",
    "rtl/cleobury_rla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cleobury_rla_tb",
    "files": [
      "tb/rla_model_pkg.sv",
      "tb/cleobury_rla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=reset",
      "+test=length",
      "+test=wrap",
      "+test=window",
      "+test=spectrum",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rla_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
